# Partition placement

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
apply_dont_use $::env(DONT_USE_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# size the accumulators' clock gates
set macro_gates [macro_clock_gates $accumulator_master $accumulator_clock_pins]
size_clock_gates $macro_gates $clock_gate_cell

# place globally, then repair slew and load
# Placement pulls the read gates towards their enables, up to 38 um from their pins, so each gate is put back on
# its pin before legalizing.
global_placement -timing_driven -routability_driven -density $place_density
place_at_macro_pins $macro_gates
estimate_parasitics -placement

# insert the spare groups, where the level's settings ask for them
if {[info exists spare_sites]} {
  source $flow_lib/spares.tcl
  insert_spares $spare_sites $spare_max_groups $spare_reach $spare_guard $spare_blocked $spare_path_ports \
    $::env(RESULTS_DIR)/spares.txt
  estimate_parasitics -placement
}
repair_design

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_stage $untimed_excused {}

write_stage place
report_stage place
