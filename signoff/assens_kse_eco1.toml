include = ["signoff/assens_kse.limits.toml", "signoff/assens_kse.bumps.toml"]
design = "build/eco1/assens_kse_eco1.json"

[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco1/src/sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/src/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "kse_partition"
lef = "build/flow/kse_partition/kse_partition.lef"
gds = "build/flow/kse_partition/final.gds"
lib = { slow = "build/flow/kse_partition/kse_partition_SS.lib", typical = "build/flow/kse_partition/kse_partition_TT.lib", fast = "build/flow/kse_partition/kse_partition_FF.lib" }
