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
sdc = ["constraints/assens_kse.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/assens_kse.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The ECO keeps release 1.1's final top: its ports, pins, outline, every placed cell and the clock tree. The four
# ECC_TEST registers are the clock tree's only change. The patch removes no start cell, since every gate at its cut
# points keeps a load.
[frozen]
start = "build/flow/assens_kse/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_control.ecc_test[2]$_DFFE_PP_", "u_control.ecc_test[3]$_DFFE_PP_", "u_ring.ecc_test[2]$_SDFFE_PP0P_",
  "u_ring.ecc_test[3]$_SDFFE_PP0P_"]
reason = "ECC_TEST bits 2 and 3, added on ring_clk in the ring node and on clk in the core, are new sinks of their clock trees"

# The patch as made: 16 cells added, none removed or moved, and at most twice its 40 changed nets routed again
[[goal]]
figure = "cells_added"
min = 16
max = 16

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

# Power on the sustained workload, release 1.1 target
[[goal]]
figure = "power_mw"
max = 90.0
