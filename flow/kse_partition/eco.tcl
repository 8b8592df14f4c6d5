# Partition ECO

source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/eco.tcl

read_db $::env(RESULTS_DIR)/route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
add_mode_scenes shift $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $cts_layer
apply_dont_use $::env(DONT_USE_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# time the routed layout on its extracted wires
set results $::env(RESULTS_DIR)
eco_parasitics $results/eco_route.spef
set before [eco_figures]
set start [eco_snapshot]

# repair, legalize and route the changes again until nothing is open
# The test sets ECO_ROUNDS to 0 to see the stage stop on an open layout.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set figures $before
set rounds 0
set rerouted {}
set violations 0
while {[llength [set open [eco_open_items $figures]]]} {
  if {$rounds == $eco_rounds} {
    error "still open after $rounds ECO rounds: [join $open {, }]"
  }
  incr rounds
  puts "eco: round $rounds repairs [join $open {, }]"
  set round_start [eco_snapshot]
  global_route -start_incremental
  eco_repair $figures $hold_margin
  eco_legalize $round_start
  set round_changes [eco_changes $round_start]
  set violations [eco_reroute [dict get $round_changes nets] $results/eco_drc.rpt]
  lappend rerouted {*}[dict get $round_changes nets]
  eco_parasitics $results/eco.spef
  set figures [eco_figures]
}
set changes [eco_changes $start]
dict set changes nets [lsort -unique $rerouted]
check_stage $untimed_excused {}

write_stage eco
report_stage eco
eco_report $results/eco.rpt $before $figures $changes $violations $rounds
