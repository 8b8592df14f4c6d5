# Top fill and final database

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/eco.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
add_mode_scenes shift $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
apply_dont_use $::env(DONT_USE_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill every row around the taps
filler_placement $fill_masters
global_connect
check_placement -verbose
check_stage $untimed_excused -dont_require_terminals

# write the database and netlist
write_stage final
set block [ord::get_db_block]
set fillers [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells $fillers $::env(RESULTS_DIR)/final.v

# time the extracted layout at both corners and in both modes
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
report_stage final
report_macro_clocks $buffer_master $buffer_clock_pin
report_block_clocks $partition_master clk $partition_views clk $broadcast_registers
report_block_clocks $partition_master ring_clk $partition_views ring_clk $ring_registers
