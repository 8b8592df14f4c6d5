# Digit broadcast skew at the partitions

set check skew
source [file join [file dirname [info script]] flat_timing.tcl]

# Clock arrival at a register's clock pin, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    stop "report_arrival at [get_full_name $pin] not parsed: $text"
  }
  expr {($early + $late) / 2}
}

proc clock_pin {cell} {
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} {
    stop "[get_full_name $cell] is not a register with one clock pin"
  }
  return $clock_pins
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Find the broadcast ports
set period [get_property [get_clocks clk] period]
set first_copy [lindex $partition_copies 0]
set broadcast {}
foreach pin [get_pins $first_copy/grp_*] {
  if {[get_property $pin direction] eq "input"} {
    lappend broadcast [string range [get_full_name $pin] [string length $first_copy/] end]
  }
}
if {"grp_valid" ni $broadcast || "grp_digit\[0\]" ni $broadcast} {
  stop "$first_copy has no grp_valid or grp_digit\[0\] input: {$broadcast}"
}
puts "$check: $session [llength $broadcast] broadcast inputs on each of $partition_copies"

# Time every broadcast path into every copy
# Each path must be a register-to-register check on clk, captured one period after launch for setup and on
# the launch edge for hold, so that all four copies take the group from the same launch on the same edge.
set paths_file $out/$session.paths.rpt
file delete $paths_file
set missing {}
set launches [dict create]
set launch_cells [dict create]
set bit_late [dict create]
set bit_early [dict create]
set all_clock_arrivals {}
foreach copy $partition_copies {
  set capture_pins {}
  set late_arrivals {}
  set early_arrivals {}
  set setup_slacks {}
  set hold_slacks {}
  set bits_timed 0
  foreach bit $broadcast {
    set pin [get_pins $copy/$bit]
    set timed 1
    foreach {side name required_edge} [list max setup $period min hold 0] {
      set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
      if {![llength $ends]} {
        lappend missing "$name $copy/$bit"
        set timed 0
        continue
      }
      foreach end $ends {
        set start [$end startpoint]
        set endpoint [$end endpoint]
        set description "$name path [get_full_name $start] to [get_full_name $endpoint]"
        if {![$end is_check] || [$end is_path_delay] || [get_property $start is_port]} {
          lappend failures "$description is not a register-to-register check"
          continue
        }
        if {[get_name [$end startpoint_clock]] ne "clk" || [get_name [$end target_clk]] ne "clk"} {
          lappend failures "$description is not timed on clk"
          continue
        }
        set edge [sta::time_sta_ui [$end target_clk_time]]
        if {abs($edge - $required_edge) > 0.01} {
          lappend failures "$description is captured at [format %.1f $edge] ps, not at [format %.1f $required_edge] ps"
        }
        set launch_cell [get_cells -of_objects $start]
        dict lappend launches $bit,$copy [get_full_name $launch_cell]
        dict set launch_cells [get_full_name $launch_cell] $launch_cell
        lappend capture_pins [clock_pin [get_cells -of_objects $endpoint]]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set slack [sta::time_sta_ui [$end slack]]
        if {$name eq "setup"} {
          lappend late_arrivals $arrival
          lappend setup_slacks $slack
          dict lappend bit_late $bit $arrival
        } else {
          lappend early_arrivals $arrival
          lappend hold_slacks $slack
          dict lappend bit_early $bit $arrival
        }
      }
    }
    incr bits_timed $timed
  }
  if {![llength $setup_slacks] || ![llength $hold_slacks]} {
    stop "no broadcast path into $copy is timed"
  }

  # Measure the copy's capture registers
  set capture_pins [lsort -unique $capture_pins]
  set clock_arrivals [lmap capture $capture_pins {clock_arrival $capture}]
  lappend all_clock_arrivals {*}$clock_arrivals
  dict set copy_clock $copy [list [tcl::mathfunc::min {*}$clock_arrivals] [tcl::mathfunc::max {*}$clock_arrivals]]
  set figures [dict create \
    bits "$bits_timed/[llength $broadcast]" \
    setup_paths [llength $setup_slacks] \
    hold_paths [llength $hold_slacks] \
    registers [llength $capture_pins] \
    clock_min [format %.2f [tcl::mathfunc::min {*}$clock_arrivals]] \
    clock_max [format %.2f [tcl::mathfunc::max {*}$clock_arrivals]] \
    late_min [format %.2f [tcl::mathfunc::min {*}$late_arrivals]] \
    late_max [format %.2f [tcl::mathfunc::max {*}$late_arrivals]] \
    early_min [format %.2f [tcl::mathfunc::min {*}$early_arrivals]] \
    early_max [format %.2f [tcl::mathfunc::max {*}$early_arrivals]] \
    setup [format %.2f [tcl::mathfunc::min {*}$setup_slacks]] \
    hold [format %.2f [tcl::mathfunc::min {*}$hold_slacks]]]
  dict set copy_figures $copy $figures
  puts [format "%s: %s %s %d of %d bits timed, %d setup and %d hold paths to %d registers, clock %.1f to %.1f ps,\
    data %.1f to %.1f ps late and %.1f to %.1f ps early, slack %.1f ps setup and %.1f ps hold" $check $session $copy \
    $bits_timed [llength $broadcast] [llength $setup_slacks] [llength $hold_slacks] [llength $capture_pins] \
    {*}[lmap key {clock_min clock_max late_min late_max early_min early_max setup hold} {dict get $figures $key}]]
  foreach {name slacks} [list setup $setup_slacks hold $hold_slacks] {
    if {[tcl::mathfunc::min {*}$slacks] < 0} {
      lappend failures "$name slack [dict get $figures $name] ps into $copy"
    }
  }

  # Keep the copy's worst paths
  foreach {side name} {max setup min hold} {
    set channel [open $paths_file a]
    puts $channel "Worst broadcast $name path into $copy, $session"
    close $channel
    report_checks -through [get_pins [lmap bit $broadcast {string cat $copy/ $bit}]] -path_delay $side \
      -group_path_count 1 -fields {slew capacitance} -digits 2 >> $paths_file
  }
}

# Check that every bit reaches every copy from the same launch registers
foreach entry $missing {
  lappend failures "no timed $entry"
}
set launch_names {}
foreach bit $broadcast {
  set reference {}
  foreach copy $partition_copies {
    if {![dict exists $launches $bit,$copy]} {
      continue
    }
    set names [lsort -unique [dict get $launches $bit,$copy]]
    lappend launch_names {*}$names
    if {$reference eq ""} {
      set reference $names
    } elseif {$names ne $reference} {
      lappend failures "$bit is launched into $copy from {$names}, into the first copy from {$reference}"
    }
  }
}
set launch_names [lsort -unique $launch_names]
puts "$check: $session [llength $launch_names] launch registers: $launch_names"

# Measure the launch registers' clock
set launch_arrivals [lmap name $launch_names {clock_arrival [clock_pin [dict get $launch_cells $name]]}]
set launch_low [tcl::mathfunc::min {*}$launch_arrivals]
set launch_high [tcl::mathfunc::max {*}$launch_arrivals]
set launch_middle [expr {($launch_low + $launch_high) / 2}]
puts [format "%s: %s launch clock %.1f to %.1f ps" $check $session $launch_low $launch_high]

# Measure the spread across the copies
set copy_middles [lmap copy $partition_copies {expr {([tcl::mathop::+ {*}[dict get $copy_clock $copy]]) / 2}}]
puts "$check: $session capture clock middles against the launch middle:\
  [join [lmap copy $partition_copies middle $copy_middles {format "%s %+.1f ps" $copy [expr {$middle - $launch_middle}]}] {, }]"
set clock_window [spread $all_clock_arrivals]
set clock_copies [spread $copy_middles]
set late_spread 0
set early_spread 0
foreach bit $broadcast {
  if {[dict exists $bit_late $bit]} {
    set late_spread [expr {max($late_spread, [spread [dict get $bit_late $bit]])}]
  }
  if {[dict exists $bit_early $bit]} {
    set early_spread [expr {max($early_spread, [spread [dict get $bit_early $bit]])}]
  }
}
puts [format "%s: %s clock arrival at the capture registers spreads %.1f ps over the four copies, their\
  middles %.1f ps" $check $session $clock_window $clock_copies]
puts [format "%s: %s data arrival of one bit spreads at most %.1f ps late and %.1f ps early over the four copies" \
  $check $session $late_spread $early_spread]
puts "$check: $session no bound: neither the plan nor the interface specification limits this spread"

# Write the figures and the verdict
set channel [open $out/$session.figures w]
foreach copy $partition_copies {
  dict for {key value} [dict get $copy_figures $copy] {
    puts $channel "${copy}_$key $value"
  }
}
puts $channel [format "launch_min %.2f" $launch_low]
puts $channel [format "launch_max %.2f" $launch_high]
puts $channel [format "clock_spread %.2f" $clock_window]
puts $channel [format "clock_copy_spread %.2f" $clock_copies]
puts $channel [format "late_spread %.2f" $late_spread]
puts $channel [format "early_spread %.2f" $early_spread]
puts $channel "bits [llength $broadcast]"
puts $channel "missing [llength $missing]"
close $channel
if {[llength $failures]} {
  foreach failure $failures {
    puts "$check: $session FAIL: $failure"
  }
  exit 1
}
puts "$check: $session PASS"
