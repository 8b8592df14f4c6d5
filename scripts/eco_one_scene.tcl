# ECO parasitics on one scene only

source [file join [file dirname [info script]] .. flow kse_partition setup.tcl]
source $flow_lib/eco.tcl

read_db $::env(ECO_TEST_SOURCE)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
add_mode_scenes shift $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# pass the read of the first scene only, so the others keep no wires
rename read_spef read_spef_all
proc read_spef {args} {
  if {[lindex $args 1] eq [get_name [lindex [get_scenes] 0]]} {
    read_spef_all {*}$args
  }
}
eco_parasitics $::env(RESULTS_DIR)/one_scene.spef
