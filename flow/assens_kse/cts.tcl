# Top clock tree

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/scan.odb
read_sdc -mode func $::env(SDC_FILE)
add_mode_scenes shift $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
apply_dont_use $::env(DONT_USE_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# price the clock wires on the layer that carries the tree
set_wire_rc -clock -layer $cts_layer

# count the sinks
report_clock_sinks {*}$clock_region_grid $partition_master

# take the input buffers' clock gates off the clock
# The builder gives macros a tree of their own and clocks them early, so the gates join the register tree once it
# stands. The partitions stay on the clock: the builder balances their pins against the clock tree path that
# their views give.
set macro_gates [macro_clock_gates $buffer_master $buffer_clock_pin]
set detached [detach_clock_pins $macro_gates]

# build the tree as designed
set_max_transition $clock_slew_aim -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_trunk_buffers \
  -sink_clustering_buffer $clock_leaf_buffers \
  -buf_list [list $clock_root_buffer {*}$clock_trunk_buffers {*}$clock_leaf_buffers] \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr $clock_ndr \
  -max_slew $clock_slew_aim -max_skew $clock_skew_aim
foreach clock {clk ring_clk} {
  report_clock_tree $clock
}

# tap the input buffers' gates by arrival
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
foreach {term net} $detached {
  tap_by_arrival $term $net [$net getName] {SS FF} $clock_tap_reach $clock_tap_buffers
}

# time the ports against the tree
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
report_macro_clocks $buffer_master $buffer_clock_pin
report_block_clocks $partition_master clk $partition_views clk $broadcast_registers
report_block_clocks $partition_master ring_clk $partition_views ring_clk $ring_registers

# repair setup and hold at both corners and in both modes
read_repair_constraints
repair_timing -setup -hold -hold_margin $hold_margin
read_constraints_as_written

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_macro_clocks $buffer_master $buffer_clock_pin
report_block_clocks $partition_master clk $partition_views clk $broadcast_registers
check_stage $untimed_excused -dont_require_terminals

write_stage cts
report_stage cts
