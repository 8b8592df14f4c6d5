# Failing path classes and threshold flavours at the grade's period

set level $::env(FIRST_PASS_LEVEL)
set out $::env(FIRST_PASS_OUT)
set netlist $::env(FIRST_PASS_NETLIST)
set spef $::env(FIRST_PASS_SPEF)
set sdc $::env(FIRST_PASS_SDC)
set classes_file $::env(FIRST_PASS_CLASSES)
set platform $::env(PLATFORM_DIR)
set corner SS
set_thread_count $::env(TIMING_THREADS)
source [file normalize [file join [file dirname [info script]] .. flow lib timer_checks.tcl]]

# Stop the session where it cannot go on
proc stop {message} {
  puts "first_pass: $::level FAIL: $message"
  exit 1
}

proc say {message} {
  puts "first_pass: $::level $message"
}

proc picoseconds {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Check the inputs
set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach name [list INVBUF_${flavour}_${corner}_nldm_220122.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                  AO_${flavour}_${corner}_nldm_211120.lib.gz OA_${flavour}_${corner}_nldm_211120.lib.gz \
                  SEQ_${flavour}_${corner}_nldm_220123.lib] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
switch $level {
  kse_partition {
    set macro_lefs [list $platform/lef/fakeregfile_128x64.lef]
    lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
  }
  assens_kse {
    set macro_lefs [list $platform/lef/fakeram7_2048x39.lef $::env(FIRST_PASS_PARTITION_LEF)]
    lappend libraries $platform/lib/NLDM/fakeram7_2048x39.lib $::env(FIRST_PASS_PARTITION_LIB)
  }
  default {
    stop "unknown level $level"
  }
}
foreach file [concat $cell_lefs $macro_lefs $libraries $netlist $spef $sdc $classes_file] {
  if {![file readable $file]} {
    stop "$file not found"
  }
}
file mkdir $out
source $classes_file
if {![info exists classes($level)] || ![llength $classes($level)]} {
  stop "$classes_file gives no classes for $level"
}

# Read the cells, the netlist and its parasitics
say "reading $netlist and $spef at $corner"
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $level
read_spef $spef

# Read the grade's constraints on the built trees
# The port delays count from the mean clock arrival, which needs the parasitics, and the port loads are
# only timed right once the parasitics are read again after them.
say "reading $sdc"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Check the parasitics
if {[catch {annotation_gaps} gaps]} {
  stop $gaps
}
lassign $gaps unannotated partial excused
if {[llength $unannotated] || [llength $partial]} {
  stop "[llength $unannotated] drivers without parasitics and [llength $partial] partly annotated"
}

# Threshold flavour of a cell master
proc flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
    return $tag
  }
  return macro
}

# Regular expression of a name pattern, in which * matches anything and brackets are literal
proc name_regexp {pattern} {
  set escaped [regsub -all {[][$^()+*?{}\\|.]} $pattern {\\&}]
  return "^[string map [list {\*} .*] $escaped]\$"
}

# Objects of a name dict whose names match any pattern
proc matching {names patterns} {
  set expressions [lmap pattern $patterns {name_regexp $pattern}]
  set found [dict create]
  dict for {name object} $names {
    foreach expression $expressions {
      if {[regexp $expression $name]} {
        dict set found $name $object
        break
      }
    }
  }
  return $found
}

# Measure the whole level
set many 1000000
set all_ends [find_timing_paths -path_delay max -group_path_count $many -endpoint_path_count 1 -sort_by_slack]
if {![llength $all_ends]} {
  stop "no setup path is timed"
}
set failing_ends [lmap end $all_ends {expr {[$end slack] < 0 ? $end : [continue]}}]
set figures [dict create \
  wns [picoseconds [sta::worst_slack_cmd max]] \
  tns [picoseconds [sta::total_negative_slack_cmd max]] \
  endpoints [llength $all_ends] \
  failing [llength $failing_ends] \
  period [format %.1f [get_property [get_clocks clk] period]] \
  netlist $netlist spef $spef sdc $sdc]
say "worst slack [dict get $figures wns] ps, total negative [dict get $figures tns] ps,\
  [llength $failing_ends] of [llength $all_ends] endpoints failing"

# Count the cells by flavour, without the physical ones
set level_mix [dict create R 0 L 0 SL 0 macro 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  dict incr level_mix [flavour $master]
}
say "cells R [dict get $level_mix R], L [dict get $level_mix L], SL [dict get $level_mix SL],\
  macros [dict get $level_mix macro]"

# Name every start, macro pin and end that a class may take
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set start_names [dict create]
foreach cell [all_registers] {
  dict set start_names [get_full_name $cell] $cell
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_sources} {
    dict set start_names $name $port
  }
}
set through_names [dict create]
foreach cell [all_registers] {
  if {[flavour [get_property $cell ref_name]] eq "macro"} {
    foreach pin [get_pins -of_objects $cell] {
      dict set through_names [get_full_name $pin] $pin
    }
  }
}
set end_names [dict create]
foreach end $all_ends {
  set pin [$end endpoint]
  dict set end_names [get_full_name $pin] $pin
}

# Filters of one part of a class
proc part_filters {class part} {
  foreach key [dict keys $part] {
    if {$key ni {from from_except through to to_except}} {
      stop "class $class has a part with $key, not from, from_except, through, to or to_except"
    }
  }
  set filters {}
  foreach {side names option} [list from $::start_names -from through $::through_names -through to $::end_names -to] {
    set include [expr {[dict exists $part $side] ? [dict get $part $side] : {}}]
    set exclude [expr {[dict exists $part ${side}_except] ? [dict get $part ${side}_except] : {}}]
    if {![llength $include] && ![llength $exclude]} {
      continue
    }
    set found [expr {[llength $include] ? [matching $names $include] : $names}]
    if {[llength $include] && ![dict size $found]} {
      stop "class $class: $side {$include} matches nothing"
    }
    if {[llength $exclude]} {
      set excluded [matching $found $exclude]
      if {![dict size $excluded]} {
        stop "class $class: ${side}_except {$exclude} matches nothing"
      }
      set found [dict remove $found {*}[dict keys $excluded]]
    }
    if {![dict size $found]} {
      stop "class $class: nothing is left of $side"
    }
    lappend filters $option [dict values $found]
  }
  return $filters
}

# Worst path of each endpoint over a list of filter sets
proc worst_ends {filter_sets} {
  set worst [dict create]
  foreach filters $filter_sets {
    foreach end [find_timing_paths -path_delay max {*}$filters -group_path_count $::many -endpoint_path_count 1] {
      set name [get_full_name [$end endpoint]]
      if {![dict exists $worst $name] || [$end slack] < [[dict get $worst $name] slack]} {
        dict set worst $name $end
      }
    }
  }
  return [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} \
    [dict values $worst]]
}

# Pin or port name of an instance pin
proc pin_owner {pin} {
  if {[$pin is_top_level_port]} {
    return [list [get_full_name $pin] port port]
  }
  set instance [$pin instance]
  set master [get_property $instance ref_name]
  return [list [get_full_name $instance] $master [flavour $master]]
}

# Clock arrival at the register that launches a path
# Paths under a maximum delay that ignores clock latency count from the bare edge.
proc launch_arrival {end pin} {
  if {[$end is_path_delay]} {
    return 0.0
  }
  foreach clock_pin [get_pins -of_objects [$pin instance] -filter "direction == input"] {
    if {[get_property $clock_pin is_register_clock] && [llength [get_timing_edges -from $clock_pin -to $pin]]} {
      return [sta::time_ui_sta [get_property $clock_pin arrival_max_rise]]
    }
  }
  stop "no clock pin launches [get_full_name $pin]"
}

# Cells of a path: kind, instance, master, flavour, wire and cell delay, arrival
proc path_rows {end} {
  set points [$end points]
  set last [expr {[llength $points] - 1}]
  set rows {}
  set previous ""
  set input ""
  for {set index 0} {$index <= $last} {incr index} {
    set point [lindex $points $index]
    set pin [$point pin]
    set arrival [$point arrival]
    set wire [expr {$previous eq "" ? 0 : $arrival - $previous}]
    lassign [pin_owner $pin] instance master tag
    if {$index == 0} {
      if {$tag eq "port"} {
        lappend rows [list input $instance $master $tag 0 $arrival $arrival]
      } else {
        set launch [launch_arrival $end $pin]
        lappend rows [list start $instance $master $tag 0 [expr {$arrival - $launch}] $arrival]
      }
    } elseif {$index == $last} {
      lappend rows [list end $instance $master $tag $wire [$end margin] $arrival]
    } elseif {[get_property $pin direction] eq "input"} {
      set input [list $instance $arrival $wire]
    } else {
      lassign $input input_instance input_arrival input_wire
      if {$input_instance ne $instance} {
        stop "path to [get_full_name [$end endpoint]] leaves $instance without entering it"
      }
      lappend rows [list cell $instance $master $tag $input_wire [expr {$arrival - $input_arrival}] $arrival]
      set input ""
    }
    set previous $arrival
  }
  return $rows
}

# Distinct cells on a list of paths, by instance name
proc path_cells {ends} {
  set cells [dict create]
  foreach end $ends {
    foreach point [$end points] {
      set pin [$point pin]
      if {![$pin is_top_level_port]} {
        set instance [$pin instance]
        dict set cells [get_full_name $instance] $instance
      }
    }
  }
  return $cells
}

# Standard-cell leakage at this corner, in uW
proc cell_leakage {} {
  set power [sta::design_power [sta::cmd_scene]]
  format %.3f [expr {([lindex $power 2] - [lindex $power 18]) * 1e6}]
}

# Time a list of filter sets with every RVT and LVT cell on the given paths at SLVT, then put them back
proc slvt_trial {filter_sets ends} {
  set swapped {}
  dict for {name instance} [path_cells $ends] {
    set master [get_property $instance ref_name]
    if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> stem]} {
      set target [get_lib_cells */${stem}_ASAP7_75t_SL]
      if {![llength $target]} {
        stop "no SLVT cell for $master"
      }
      lappend swapped $instance [get_lib_cells */$master]
      replace_cell $instance $target
    }
  }
  set after [worst_ends $filter_sets]
  set failing 0
  foreach end $after {
    if {[$end slack] < 0} {
      incr failing
    }
  }
  set result [list [expr {[llength $swapped] / 2}] [picoseconds [[lindex $after 0] slack]] $failing [cell_leakage]]
  foreach {instance master} $swapped {
    replace_cell $instance $master
  }
  if {[picoseconds [sta::worst_slack_cmd max]] != [dict get $::figures wns]} {
    stop "the level's worst slack is [picoseconds [sta::worst_slack_cmd max]] ps once the cells are back, not [dict get $::figures wns] ps"
  }
  return $result
}

# Register group of a name: no synthesis suffix, no data pin, any index
proc group_name {name} {
  regsub {\$_[A-Za-z0-9_]+(/[A-Za-z0-9_]+)$} $name {\1} name
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  regsub {/D$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

# Worst setup slack into a list of pins, or none
proc worst_into {pins} {
  if {![llength $pins]} {
    return none
  }
  set slacks [lmap end [find_timing_paths -path_delay max -to $pins -group_path_count $::many -endpoint_path_count 1] \
    {$end slack}]
  if {![llength $slacks]} {
    return none
  }
  return [picoseconds [tcl::mathfunc::min {*}$slacks]]
}

# Failing paths of a class by start group, with the worst setup slack into the group's own inputs
# That slack bounds how much earlier the group's clock may come.
proc write_starts {channel name failing} {
  set pins [lmap end $failing {$end endpoint}]
  set groups [dict create]
  set port_groups {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      set group [group_name [get_full_name $start]]
      dict lappend groups $group $start
      lappend port_groups $group
    } elseif {[get_property $start is_register_clock]} {
      set instance [$start instance]
      dict lappend groups [group_name [get_full_name $instance]] $instance
    }
  }
  dict for {group objects} $groups {
    set ends [find_timing_paths -path_delay max -from $objects -to $pins -group_path_count $::many -endpoint_path_count 1]
    set slacks [lmap end $ends {$end slack}]
    if {![llength $slacks] || [tcl::mathfunc::min {*}$slacks] >= 0} {
      continue
    }
    set count [llength [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]]
    set inputs port
    set scan_inputs port
    if {$group ni $port_groups} {
      set data_pins {}
      set scan_pins {}
      foreach instance $objects {
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
          set pin_name [get_full_name $pin]
          if {[dict exists $::end_names $pin_name]} {
            if {[string match */SI $pin_name]} {
              lappend scan_pins $pin
            } else {
              lappend data_pins $pin
            }
          }
        }
      }
      set inputs [worst_into $data_pins]
      set scan_inputs [worst_into $scan_pins]
    }
    puts $channel [join [list start $name $group [picoseconds [tcl::mathfunc::min {*}$slacks]] $count $inputs \
      $scan_inputs] "\t"]
  }
}

# Write one class or group: its figures, its failing paths and its worst path
proc write_class {channel name title kind filter_sets ends} {
  set failing [lmap end $ends {expr {[$end slack] < 0 ? $end : [continue]}}]
  set worst [lindex $ends 0]
  puts $channel [join [list class $name $title $kind [llength $ends] [llength $failing] [picoseconds [$worst slack]]] "\t"]
  set start [lindex [pin_owner [$worst startpoint]] 0]
  set launch port
  if {![[$worst startpoint] is_top_level_port]} {
    set launch [picoseconds [launch_arrival $worst [$worst startpoint]]]
  }
  puts $channel [join [list worst $name [get_full_name [$worst endpoint]] $start [picoseconds [$worst slack]] \
    [picoseconds [$worst data_arrival_time]] [picoseconds [$worst data_required_time]] $launch \
    [picoseconds [$worst target_clk_delay]] [picoseconds [$worst crpr]]] "\t"]
  set walked [expr {[llength $failing] ? $failing : [list $worst]}]
  foreach end $walked {
    set endpoint [get_full_name [$end endpoint]]
    puts $channel [join [list end $name $endpoint [lindex [pin_owner [$end startpoint]] 0] [picoseconds [$end slack]]] "\t"]
    set position 0
    foreach row [path_rows $end] {
      lassign $row row_kind instance master tag wire delay arrival
      puts $channel [join [list cell $name $endpoint [incr position] $row_kind $instance $master $tag \
        [picoseconds $wire] [picoseconds $delay] [picoseconds $arrival]] "\t"]
    }
  }
  if {[llength $failing]} {
    lassign [slvt_trial $filter_sets $failing] count slack still leakage
    puts $channel [join [list slvt $name $count $slack $still $leakage] "\t"]
    write_starts $channel $name $failing
  }
  set report [open $::out/$::level.paths.rpt a]
  puts $report "$title: worst path, [llength $failing] of [llength $ends] endpoints failing"
  close $report
  with_output_to_variable text {sta::report_path_ends [list $worst]}
  set report [open $::out/$::level.paths.rpt a]
  puts $report $text
  close $report
  say "$name: worst [picoseconds [$worst slack]] ps, [llength $failing] of [llength $ends] endpoints failing"
  return $failing
}

# Write the level's figures
file delete $out/$level.paths.rpt
set channel [open $out/$level.tsv w]
dict for {key value} $figures {
  puts $channel [join [list level $key $value] "\t"]
}
dict for {tag count} $level_mix {
  puts $channel [join [list mix $tag $count] "\t"]
}
puts $channel [join [list level leakage_uw [cell_leakage]] "\t"]

# Time each class
set claimed [dict create]
foreach entry $classes($level) {
  if {[llength $entry] != 3} {
    stop "$classes_file holds a class that is not {name title parts}: $entry"
  }
  lassign $entry name title parts
  set filter_sets [lmap part $parts {part_filters $name $part}]
  set ends [worst_ends $filter_sets]
  if {![llength $ends]} {
    stop "class $name matches no path"
  }
  foreach end [write_class $channel $name $title named $filter_sets $ends] {
    dict set claimed [get_full_name [$end endpoint]] [$end slack]
  }
}

# Group the failing endpoints that no class took, by start and end register
# An endpoint that a class took counts here too where its worst path lies outside the class.
set groups [dict create]
foreach end $failing_ends {
  set endpoint [get_full_name [$end endpoint]]
  if {[dict exists $claimed $endpoint] && [dict get $claimed $endpoint] <= [$end slack]} {
    continue
  }
  set key "[group_name [lindex [pin_owner [$end startpoint]] 0]] to [group_name $endpoint]"
  dict lappend groups $key $end
}
set index 0
dict for {key ends} $groups {
  set pins [lmap end $ends {$end endpoint}]
  write_class $channel other[incr index] $key other [list [list -to $pins]] $ends
}

# Time the level with every cell on its failing paths at SLVT
if {[llength $failing_ends]} {
  lassign [slvt_trial [list {}] $failing_ends] count slack still leakage
  puts $channel [join [list slvt level $count $slack $still $leakage] "\t"]
  say "with the $count RVT and LVT cells on failing paths at SLVT: worst $slack ps, $still endpoints failing"
}
close $channel
say "tables in $out/$level.tsv, worst paths in $out/$level.paths.rpt"
say PASS
