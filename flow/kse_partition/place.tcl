# Partition placement

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
apply_dont_use $::env(DONT_USE_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# place globally, then repair slew and load
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_stage $untimed_excused {}

write_stage place
report_stage place
