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

# take the input buffers off the clock
# The tree builder gives macros a tree of their own and clocks them early, so the buffers' clock pins are
# hung on the register tree once it stands. The partitions stay on the clock: the builder balances their
# pins against the clock tree path that their views give.
set block [ord::get_db_block]
set buffer_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_master} {
    set term [$inst findITerm $buffer_clock_pin]
    lappend buffer_clock_pins $term [$term getNet]
    $term disconnect
  }
}

# build the tree
set_max_transition $cts_max_slew -clock_path [all_clocks]
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew

# hang the input buffers on the register tree
foreach {term net} $buffer_clock_pins {
  hang_on_leaf $term $net
}

# time the ports against the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
report_macro_clocks $buffer_master $buffer_clock_pin
report_block_clocks $partition_master clk $partition_views clk $broadcast_registers
report_block_clocks $partition_master ring_clk $partition_views ring_clk $ring_registers

# repair setup and hold at both corners and in both modes
repair_timing -setup -hold -hold_margin $hold_margin

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_block_clocks $partition_master clk $partition_views clk $broadcast_registers
check_stage $untimed_excused -dont_require_terminals

write_stage cts
report_stage cts
