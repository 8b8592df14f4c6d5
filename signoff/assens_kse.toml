include = "signoff/assens_kse.limits.toml"
design = "designs/assens_kse.json"

[files]
synth = "build/synth/assens_kse/synth.v"
def = "build/flow/assens_kse/final.def"
gds = "build/flow/assens_kse/final.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "kse_partition"
lef = "build/flow/kse_partition/kse_partition.lef"
gds = "build/flow/kse_partition/final.gds"
lib = { slow = "build/flow/kse_partition/kse_partition_SS.lib", typical = "build/flow/kse_partition/kse_partition_TT.lib", fast = "build/flow/kse_partition/kse_partition_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/assens_kse.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/assens_kse.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
