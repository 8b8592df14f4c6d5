# Hand-off read-back session

set task $::env(HANDOFF_TASK)
set session $::env(HANDOFF_SESSION)
set platform $::env(PLATFORM_DIR)

# Stop the session where it cannot go on
proc stop {message} {
  puts "handoff check: $::session FAIL: $message"
  exit 1
}

proc require {files} {
  foreach file $files {
    if {![file readable $file]} {
      stop "$file not found"
    }
  }
}

# Load one abstract on the technology, and find its macro
if {$task eq "lef"} {
  set file $::env(HANDOFF_FILE)
  set tech_lef $platform/lef/asap7_tech_1x_201209.lef
  require [list $tech_lef $file]
  read_lef $tech_lef
  if {[catch {read_lef $file} message]} {
    stop "read_lef: $message"
  }
  set name [file rootname [file tail $file]]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    stop "$file defines no macro $name"
  }
  puts [format "handoff check: %s %s is %.3f x %.3f um with %d pins" $session $name \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]]]
  puts "handoff check: $session PASS"
  exit 0
}

# Load one timing view, and find its cell
if {$task eq "liberty"} {
  set file $::env(HANDOFF_FILE)
  require [list $file]
  if {[catch {read_liberty $file} message]} {
    stop "read_liberty: $message"
  }
  set name [regsub {_(SS|TT|FF)$} [file rootname [file tail $file]] ""]
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] != 1} {
    stop "$file defines [llength $cells] cells named $name"
  }
  puts "handoff check: $session $name has [llength [get_lib_pins -quiet */$name/*]] pins"
  puts "handoff check: $session PASS"
  exit 0
}

if {$task ne "timing"} {
  stop "unknown task $task"
}

# Check the inputs of one level, mode and corner
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_DIR)
set out $::env(HANDOFF_OUT)
set sequential $::env(HANDOFF_LIBERTY_DIR)
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach name [list INVBUF_${flavour}_${corner}_nldm_220122.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                  AO_${flavour}_${corner}_nldm_211120.lib.gz OA_${flavour}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
  }
  lappend libraries $sequential/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
if {$level eq "kse_partition"} {
  lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
} else {
  lappend libraries $platform/lib/NLDM/fakeram7_2048x39.lib $dir/kse_partition/kse_partition_$corner.lib
}
set netlist $dir/$level/$level.v
set spef $dir/$level/${level}_$corner.spef
set sdc $dir/$level/$level.$mode.sdc
require [concat $libraries $netlist $spef $sdc]

# Read the views, the netlist and its parasitics
puts "handoff check: $session reading the cells at $corner"
foreach library $libraries {
  read_liberty $library
}
puts "handoff check: $session reading $netlist and $spef"
read_verilog $netlist
link_design $level
read_spef $spef

# Stop where the constraints leave gaps
proc require_clean {args} {
  with_output_to_variable report {check_setup -verbose {*}$args}
  if {[string trim $report] ne ""} {
    puts $report
    stop "check_setup $args is not clean: [lindex [split [string trim $report] "\n"] 0]"
  }
}

# Read the standalone constraints, which must give every port its delays
puts "handoff check: $session reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  stop "read_sdc: $message"
}
require_clean -no_input_delay -no_output_delay

# Measure the worst setup and hold
proc measure {label} {
  set figures {}
  foreach {side name} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    if {![string is double -strict $worst] || abs($worst) > 1e-6} {
      stop "no $name path is timed $label (worst slack $worst)"
    }
    set slack [format %.2f [sta::time_sta_ui $worst]]
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    lappend figures $name $slack
    puts "handoff check: $::session $name worst slack $slack ps $label,\
      [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
  return $figures
}

# Measure with the constraints as written, as sign-off does
# In shift the constraints hold scan_en and scan_mode at 1, so the scan paths are timed. The clock gates then
# pass the clock only with the sequential libraries of HANDOFF_LIBERTY_DIR (scripts/handoff_liberty.py).
set channel [open $out w]
foreach {name slack} [measure "as written"] {
  puts $channel "$name $slack"
}

# Keep each clock's period as the timer read it, by the port that the clock is created on
foreach clock [all_clocks] {
  set period [format %.4f [get_property $clock period]]
  foreach source [get_property $clock sources] {
    puts $channel "period_[get_full_name $source] $period"
  }
  puts "handoff check: $session clock [get_full_name $clock] of $period ps on [get_full_name [get_property $clock sources]]"
}

# Count the registers without a clock
# A clock pin counts as clocked only where both edges arrive, because a gate whose rising arc is disabled still
# passes the falling edge, and the timer still lists the clock on every pin behind it. A spare flop's clock is
# tied low on its group's tie net, which keeps it off the tree, so it is counted apart.
set registers [llength [all_registers]]
set unclocked {}
set tied 0
foreach pin [all_registers -clock_pins] {
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      set name [get_full_name $pin]
      set net [get_nets -quiet -of_objects $pin]
      if {[regexp {(^|/)spare_g[0-9]+_sdfh[0-9]/CLK$} $name] && $net ni {{} NULL}
          && [regexp {^spare_g[0-9]+_lo$} [file tail [get_full_name $net]]]} {
        incr tied
      } else {
        lappend unclocked $name
      }
      break
    }
  }
}
puts $channel "registers $registers"
puts $channel "unclocked [llength $unclocked]"
puts "handoff check: $session $registers registers, [llength $unclocked] clock pins of them without a clock\
  [join [lrange $unclocked 0 4] " "]"
if {$tied} {
  puts "handoff check: $session $tied spare flop clock pins are tied low, off the trees"
}

# Count the timed endpoints, which must cover every register
set failures {}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] registers have no clock"
}
foreach {side name} {max setup min hold} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
  set timed [dict size $endpoints]
  puts $channel "${name}_endpoints $timed"
  puts "handoff check: $session $timed $name endpoints timed"
  if {$timed < $registers} {
    lappend failures "$timed $name endpoints timed, fewer than the $registers registers"
  }
}

# Stop on any other gap in the constraints
require_clean

# Keep the worst paths that neither start nor end at a port, which flat timing sees alike
foreach {side name} {max setup min hold} {
  set internal ""
  foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
    if {![[get_property $path startpoint] is_top_level_port] && ![[get_property $path endpoint] is_top_level_port]} {
      set internal [format %.2f [get_property $path slack]]
      break
    }
  }
  if {$internal eq ""} {
    stop "no $name path of the 2000 worst lies between registers"
  }
  puts $channel "${name}_internal $internal"
  puts "handoff check: $session $name worst slack $internal ps between registers"
}
close $channel
report_checks -path_delay max -fields {slew capacitance} -digits 2 > [file rootname $out].paths.rpt
report_checks -path_delay min -fields {slew capacitance} -digits 2 >> [file rootname $out].paths.rpt
foreach failure $failures {
  puts "handoff check: $session FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "handoff check: $session PASS"
