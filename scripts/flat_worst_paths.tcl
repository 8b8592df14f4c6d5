# Worst paths of the flat design

set check paths
source [file join [file dirname [info script]] flat_timing.tcl]

# Write the worst endpoints of each group with both clock trees in full
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 50}]
set ends {}
if {[info exists ::env(PATH_TO)]} {
  set ends [list -to [get_ports $::env(PATH_TO)]]
}
foreach {side name} {max setup min hold} {
  set report $out/$session.$name.rpt
  puts "$check: $session writing the worst $count $name endpoints of each group to $report"
  report_checks {*}$ends -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin net} -digits 2 > $report
}
puts "$check: $session done"
