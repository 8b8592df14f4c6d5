# Top routing

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
add_mode_scenes shift $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $cts_layer
apply_dont_use $::env(DONT_USE_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# route globally, with no overflow allowed
global_route -verbose
estimate_parasitics -global_routing
report_stage global_route

# delay the partitions' clock pins where their registers come early
balance_block_clocks $partition_master clk $partition_views clk $broadcast_registers $clock_delay_buffers
estimate_parasitics -global_routing
report_block_clocks $partition_master clk $partition_views clk $broadcast_registers

# repair timing on the global routes
global_route -start_incremental
read_repair_constraints
repair_timing -setup -hold -hold_margin $hold_margin
read_constraints_as_written
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired

# keep the repaired global routes, to judge a change before detailed routing
write_db $::env(RESULTS_DIR)/global_route.odb
write_verilog $::env(RESULTS_DIR)/global_route.v
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/global_route.spef

# check antennas
# The kit's LEF has no antenna rules, so none are found and no diodes are placed; stop if that changes.
if {[check_antennas]} {
  error "antenna violations on the global routes, which this flow does not repair"
}

# route in detail
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -verbose 1
check_stage $untimed_excused -dont_require_terminals

write_stage route
