# 1.2 GHz grade of the top: release 1.2's function (ECO 1's patched copy), laid out at 833 ps
include = ["signoff/assens_kse_1200.limits.toml", "signoff/assens_kse.bumps.toml"]
design = "build/grade_1200/assens_kse.json"

[files]
synth = "build/synth_1200/assens_kse/synth.v"
def = "build/flow_1200/assens_kse/final.def"
gds = "build/flow_1200/assens_kse/final.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco1/src/sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/src/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "kse_partition"
lef = "build/flow_1200/kse_partition/kse_partition.lef"
gds = "build/flow_1200/kse_partition/final.gds"
lib = { slow = "build/flow_1200/kse_partition/kse_partition_SS.lib", typical = "build/flow_1200/kse_partition/kse_partition_TT.lib", fast = "build/flow_1200/kse_partition/kse_partition_FF.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_control.status_request", "u_control.status_valid", "u_ring.enable", "u_ring.status_ack"]
reason = "status request and the core's out-of-reset flag to the ring, the top's enable and the status acknowledge to the core, each through kse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control.status_bus"]
to = ["u_ring.status_copy"]
gated_by = ["u_ring.u_request_sync.stage[1]"]
reason = "the status bus is held while the request is high, and is captured after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ecc_test", "u_ring.levels", "u_ring.n_high", "u_ring.n_low"]
to = ["u_control.ecc_test", "u_control.captured_good", "u_control.levels", "u_control.coeff_count"]
gated_by = ["u_control.u_enable_sync.stage[1]"]
reason = "n, l and ECC_TEST are held while the top's EN is set, and are captured after its synchronized edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each asynchronous port reset reaches only its reset synchronizer"

[[mode]]
name = "func"
sdc = ["constraints/assens_kse_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/assens_kse_1200.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The ECO and fill keep the routed layout's ports, pins, outline, logic and clock tree. Netlist and placement are
# left out because a repair adds, resizes, moves and removes cells, which logic still bounds, and base_layers
# because fill adds cells to every row.
[frozen]
start = "build/flow_1200/assens_kse/route.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# Power on the sustained workload at 833 ps: 28 mW fixed in the banks and buffers, and 62.0 mW scaled by 943/833
# with 5% for the faster cells, 101.7 mW, rounded up
[[goal]]
figure = "power_mw"
max = 102.0
