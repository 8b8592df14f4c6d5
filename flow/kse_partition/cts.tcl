# Partition clock tree

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/scan.odb
read_sdc -mode func $::env(SDC_FILE)
add_mode_scenes shift $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
apply_dont_use $::env(DONT_USE_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# price the clock wires on the layer that carries the trunk
set_wire_rc -clock -layer $cts_layer

# count the sinks
report_clock_sinks {*}$clock_region_grid {}

# take the accumulators' clock gates off the clock
# The builder would tap each gate on a branch of its own at the root, far ahead of the registers, so the gates
# join the tree once it stands.
set macro_gates [macro_clock_gates $accumulator_master $accumulator_clock_pins]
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

# tap the accumulators' gates by arrival
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
foreach {term net} $detached {
  tap_by_arrival $term $net [$net getName] {SS FF} $clock_tap_reach $clock_tap_buffers
}
if {$accumulator_gates_fixed} {
  foreach gate $macro_gates {
    $gate setPlacementStatus FIRM
  }
}

# time the ports against the tree
# With the tree built, the constraints take each port budget from the register nearest the mean arrival.
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_macro_clocks $accumulator_master $accumulator_clock_pins

# repair setup and hold at both corners and in both modes
repair_timing -setup -hold -hold_margin $hold_margin {*}[hold_repair_options]

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_macro_clocks $accumulator_master $accumulator_clock_pins
check_stage $untimed_excused {}

write_stage cts
report_stage cts
