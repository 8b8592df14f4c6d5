# ECO 2 on the 1.2 GHz grade's top: STATUS.ECC_ERR and ID 0x4C, a metal-only change of the base's final top
include = ["signoff/assens_kse_1200.limits.toml", "signoff/assens_kse.bumps.toml"]
design = "build/eco2/assens_kse_1200_eco2.json"

[files]
synth = "build/eco2/synth/synth.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco2/src/sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco2/src/sim/fakeregfile_128x64.sv"]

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

# The base's final filled top, of which ECO 2 changes the wiring below M7 only
[frozen]
start = "build/flow_1200/assens_kse/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on the base's spare cells: its nets are routed on M1 to M6, where their old wires lie, and every other net is held"

# The patch names 44 nets (21 cut points, the four data bits' old next states and 19 new nets); the ties of the
# spares that it takes come on top, so twice the 44 bounds what may be routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 88

[[goal]]
figure = "power_mw"
max = 102.0
