# Stage results

proc write_stage {stage} {
  set out_dir $::env(RESULTS_DIR)
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
  puts "wrote $out_dir/$stage.odb and $stage.def"
}

# The router's own hold repair option where the level's settings pad only the ends that miss the margin
# The option comes from the tools' make include, and a stage that needs it stops where it is not given.
proc hold_repair_options {} {
  if {![info exists ::hold_missed_only] || !$::hold_missed_only} {
    return {}
  }
  return $::env(PNR_HOLD_MISSED_ONLY)
}

proc report_stage {stage} {
  set report $::env(RESULTS_DIR)/$stage.rpt
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # sum cell and macro areas, fill aside
  set cell_area 0.0
  set macro_area 0.0
  set fill_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fill_count
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

  set channel [open $report w]
  puts $channel "stage $stage"
  puts $channel [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}] \
    [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]]
  puts $channel [format "instances %d and %d fillers, cell area %.1f um2, macro area %.1f um2, utilization %.2f %%" \
    [expr {[llength [$block getInsts]] - $fill_count}] $fill_count $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $channel [format "worst slack %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $channel [format "worst hold slack %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  if {[get_property [lindex [all_clocks] 0] is_propagated]} {
    set slews [lmap pin [get_pins -hierarchical * -filter "is_clock == 1"] {list [get_property $pin slew_max] [get_full_name $pin]}]
    set worst [lindex [lsort -real -decreasing -index 0 $slews] 0]
    puts $channel [format "worst clock pin slew %.1f ps at %s, over %d clock pins" {*}$worst [llength $slews]]
  }
  close $channel

  # report the worst paths over all groups
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(RESULTS_DIR)/$stage.paths.rpt
  report_design_area >> $report
  set channel [open $report]
  puts [read $channel]
  close $channel
}

# Report the clock arrival at macro clock pins against the registers' mean, scene by scene
# A scene in which no edge reaches the pin shows none, rather than stopping the report.
proc report_macro_clocks {master pins} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach name $pins {
      set pin [get_pins [$inst getName]/$name]
      set figures {}
      foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [catch {mid_arrival $pin [get_name [lindex $clocks 0]] $scene} arrival]} {
          lappend figures "$scene none"
          continue
        }
        set mean [mean_clock_arrival [get_name [lindex $clocks 0]] $scene]
        lappend figures [format "%s %.1f (%+.1f)" $scene $arrival [expr {$arrival - $mean}]]
      }
      puts "clock: [get_full_name $pin] at [join $figures {, }] ps, against the registers' mean"
    }
  }
}

# Stop on an untimed endpoint, but for those the level excuses, or on a supply that is not joined to its grid.
proc check_stage {excused supply_options} {
  with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
  set untimed {}
  set excused_count 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      continue
    }
    set known 0
    foreach pattern $excused {
      if {[string match $pattern $pin]} {
        set known 1
      }
    }
    if {$known} {
      incr excused_count
    } else {
      lappend untimed $pin
    }
  }
  puts "check: $excused_count untimed endpoints excused ($excused), [llength $untimed] others"
  if {[llength $untimed]} {
    error "untimed endpoints, such as [lrange $untimed 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$supply_options
  }
}
