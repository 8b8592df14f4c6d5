# Two-row derivative of the partition: release 1.4's newest function at GROUP_ROWS = 2, laid out at 943 ps
include = "signoff/kse_partition_rows2.limits.toml"
design = "build/rows2/kse_partition.json"

[files]
synth = "build/synth_rows2/kse_partition/synth.v"
def = "build/flow_rows2/kse_partition/final.def"
gds = "build/flow_rows2/kse_partition/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/rows2/src/sim/fakeregfile_128x64.sv"]

# The partition is tested where it stands, in the top's bench
[[macro]]
name = "fakeram7_2048x39"
model = ["build/rows2/src/sim/fakeram7_2048x39.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.group_ready", "u_ctrl.loaded", "u_ring.enable", "u_ring.node_up"]
reason = "status to the ring node, and the node's enable and out-of-reset flag to the core, each through kse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_config[*].value"]
to = ["g_coeff[*].u_expander.iv_held", "g_coeff[*].u_expander.key_held", "g_coeff[*].u_expander.state"]
gated_by = ["u_enable_sync.stage[1]", "u_ring_up_sync.stage[1]"]
reason = "key and IVs are held while the node's enable is set and for one ring cycle after its out-of-reset flag falls, and a load begins only from both synchronized flags"

[[mode]]
name = "func"
sdc = ["constraints/kse_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kse_partition.shift.sdc"]

# Port budgets from the top's floorplan, derived in the functional SDC
[[timing.port]]
name = "grp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in[9]"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in[10]"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out[9]"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out[10]"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The ECO and fill keep the routed layout's ports, pins, outline, logic and clock tree. Netlist and placement are
# left out because a repair adds, resizes, moves and removes cells, which logic still bounds, and base_layers
# because fill adds cells to every row.
[frozen]
start = "build/flow_rows2/kse_partition/route.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# Power on the sustained workload: the product's goal, which the derivative's four lanes stay under
[[goal]]
figure = "power_mw"
max = 20.0

# views that the repository holds, against the ones just built
[[rebuilt]]
committed = "derivatives/rows2/views/kse_partition.lef"
built = "build/rows2/views/kse_partition.lef"

[[rebuilt]]
committed = "derivatives/rows2/views/kse_partition_*.lib"
built = "build/rows2/views/kse_partition_*.lib"

# throughput as the design claims it: one two-row group per 96 cycles a partition
[[goal]]
figure = "bench_group_cycles"
max = 96.0
