# 1.2 GHz grade of the partition: release 1.2's RTL, laid out at 833 ps
include = "signoff/kse_partition_1200.limits.toml"
design = "build/grade_1200/kse_partition.json"

[files]
synth = "build/synth_1200/kse_partition/synth.v"
def = "build/flow_1200/kse_partition/final.def"
gds = "build/flow_1200/kse_partition/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The partition is tested where it stands, in the top's bench
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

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
sdc = ["constraints/kse_partition_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kse_partition_1200.shift.sdc"]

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
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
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
start = "build/flow_1200/kse_partition/route.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# Power on the sustained workload at 833 ps: 6 mW fixed in the banks, and 14.0 mW scaled by 943/833 with 5% for
# the faster cells, 22.6 mW, rounded up
[[goal]]
figure = "power_mw"
max = 23.0
