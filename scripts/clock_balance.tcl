# Clock arrival by register group

set check balance
source [file join [file dirname [info script]] flat_timing.tcl]

proc picoseconds_at {time} {
  format %.2f $time
}

# Core clock ports by group, with the side that their paths start or end on
set port_groups {
  s_ct_tready to s_ct_tready
  s_body_tready to s_body_tready
  m_res to {m_res_tdata* m_res_tvalid m_res_tlast m_res_tuser}
  s_ct from {s_ct_tdata* s_ct_tvalid s_ct_tlast}
  s_body from {s_body_tdata* s_body_tvalid s_body_tlast}
  m_res_tready from m_res_tready
}

# Measure every rising-edge register of clk
# The sinks are the registers that the constraints' mean-arrival reference ranks, so the flat mean here is the one
# that flat timing counts the port delays from.
set found [::clock_arrival::sinks clk]
if {[dict size $found] != 1} {
  stop "clk arrival measured at [dict size $found] corners, not one: [dict keys $found]"
}
set arrivals [lindex $found 1]
if {[dict size $arrivals] < 1000} {
  stop "clk reaches only [dict size $arrivals] registers"
}

# Sort the registers into groups
# A top register's instance has no hierarchy separator in the flat netlist, and its unit is the name's first part.
set groups [dict create]
dict for {pin time} $arrivals {
  set name [get_full_name [$pin instance]]
  set slash [string first / $name]
  if {$slash >= 0} {
    dict lappend groups [string range $name 0 $slash-1] $time
    continue
  }
  dict lappend groups top $time
  if {[string match {u_issue.grp_*} $name]} {
    dict lappend groups issue $time
  } else {
    dict lappend groups top_other $time
  }
  set unit [lindex [split $name .] 0]
  if {![string match u_* $unit]} {
    set unit other
  }
  dict lappend groups unit_$unit $time
}
dict set groups all [dict values $arrivals]
foreach group [concat all top issue $partition_copies] {
  if {![dict exists $groups $group]} {
    stop "no clk register in group $group"
  }
}

# Give each group's count, mean, spread and standard deviation
proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {sqrt($square / $count)}]
}

set channel [open $out/$session.figures w]
foreach group [lsort [dict keys $groups]] {
  lassign [statistics [dict get $groups $group]] count mean low high deviation
  puts [format "%s: %s %-16s %6d registers, mean %7.2f ps, %7.2f to %7.2f ps, deviation %5.2f ps" \
    $check $session $group $count $mean $low $high $deviation]
  foreach key {count mean low high deviation} {
    puts $channel "${group}_$key [expr {$key eq "count" ? [set $key] : [picoseconds_at [set $key]]}]"
  }
  set means($group) $mean
}

# Name the register nearest each mean
# Flat timing ranks over all registers, and the top on the partitions' views sees only the top's own.
foreach {group label} {all flat top views} {
  set best {}
  dict for {pin time} $arrivals {
    if {$group eq "top" && [string first / [get_full_name [$pin instance]]] >= 0} {
      continue
    }
    set off [expr {abs($time - $means($group))}]
    if {![llength $best] || $off < [lindex $best 0]} {
      set best [list $off [get_full_name $pin] $time]
    }
  }
  lassign $best off name time
  puts [format "%s: %s %s reference %s at %.2f ps" $check $session $label $name $time]
  puts $channel "reference_${label} $name"
  puts $channel "reference_${label}_arrival [picoseconds_at $time]"
}
puts $channel "gap [picoseconds_at [expr {$means(top) - $means(all)}]]"

# Give the worst setup slack of each group of core clock ports
# The port delays count from the flat reference above, as in flat timing.
foreach {group side ports} $port_groups {
  set pins [get_ports -quiet $ports]
  if {![llength $pins]} {
    stop "no port matches $ports"
  }
  set path [lindex [find_timing_paths -$side $pins -path_delay max -sort_by_slack] 0]
  if {$path eq ""} {
    stop "no setup path $side $ports"
  }
  set slack [format %.2f [get_property $path slack]]
  puts "$check: $session $group worst setup slack $slack ps"
  puts $channel "port_$group $slack"
}
puts [format "%s: %s top registers' mean is %.2f ps after the flat mean" $check $session [expr {$means(top) - $means(all)}]]
close $channel
puts "$check: $session PASS"
