# Partition clock tree

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/scan.odb
read_sdc -mode func $::env(SDC_FILE)
add_mode_scenes shift $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
apply_dont_use $::env(DONT_USE_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# price the clock wires on the layer that carries the tree
set_wire_rc -clock -layer $cts_layer

# build the tree
# The accumulators' clock pins stay on the clock, so the builder gives them leaves of the register tree at
# the registers' depth. The slew aim of the builder binds at register pins only, and the clock gates' inputs
# came to 66 ps at the slow corner, so every clock pin is held to it as well.
set_max_transition $cts_max_slew -clock_path [all_clocks]
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew

# time the ports against the tree
# With the tree built, the constraints take each port budget from the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_macro_clocks $accumulator_master $accumulator_clock_pins

# repair setup and hold at both corners and in both modes
repair_timing -setup -hold -hold_margin $hold_margin

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_stage $untimed_excused {}

write_stage cts
report_stage cts
