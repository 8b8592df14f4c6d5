# Partition routing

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

# repair timing on the global routes
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin {*}[hold_repair_options]
source $flow_lib/power.tcl
trim_hold_buffers hold* $hold_margin 8 [hold_repair_options]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired

# check antennas
# The kit's LEF has no antenna rules, so none are found and no diodes are placed; stop if that changes.
if {[check_antennas]} {
  error "antenna violations on the global routes, which this flow does not repair"
}

# route in detail
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -verbose 1
check_stage $untimed_excused {}

write_stage route
