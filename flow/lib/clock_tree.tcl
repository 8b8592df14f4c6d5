# Clock trees

# Arrival of a clock's rising edge at a pin in one scene, midway between early and late
proc mid_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  expr {($early + $late) / 2}
}

proc is_clock_gate {inst} {
  expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}
}

proc inst_inputs {inst} {
  lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}
}

proc inst_outputs {inst} {
  lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}
}

# The clock gates that drive the given clock pins of a macro, one for each pin
proc macro_clock_gates {master pins} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach pin $pins {
      set net [[$inst findITerm $pin] getNet]
      set driver NULL
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "NULL" || ![is_clock_gate $driver] || [llength [$net getITerms]] != 2} {
        error "[$inst getName]/$pin is not driven by a clock gate of its own"
      }
      lappend gates $driver
    }
  }
  if {![llength $gates]} {
    error "no instance of $master"
  }
  return $gates
}

# Size the macros' clock gates and keep them from later repairs
proc size_clock_gates {gates cell} {
  foreach gate $gates {
    set name [$gate getName]
    set from [[$gate getMaster] getName]
    replace_cell [get_cells $name] $cell
    $gate setDoNotTouch 1
    puts "clock: $name $from to $cell"
  }
}

# Move each gate onto the macro pin that it drives, for the legalizer to take to the nearest free site
proc place_at_macro_pins {gates} {
  foreach gate $gates {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set box [$load getBBox]
      }
    }
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# Count each clock's sinks by kind and region
# The core is cut into a grid of columns and rows, named by number from the south-west. Every sink counts where
# its instance stands, a macro by its origin.
proc report_clock_sinks {columns rows partition_master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $columns}]
  set height [expr {double([$core dy]) / $rows}]
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {![llength $sources]} {
      continue
    }
    set name [get_name $clock]
    set port [$block findBTerm [get_full_name [lindex $sources 0]]]
    set counts [dict create]
    set todo [list [list [$port getNet] direct]]
    set seen {}
    while {[llength $todo]} {
      set todo [lassign $todo item]
      lassign $item net path
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        set box [$inst getBBox]
        set column [expr {min($columns - 1, int(([$box xMin] - [$core xMin]) / $width))}]
        set row [expr {min($rows - 1, int(([$box yMin] - [$core yMin]) / $height))}]
        set region r${row}c$column
        if {[$master isBlock]} {
          set kind [expr {[$master getName] eq $partition_master ? "block clock ports" : "macro pins"}]
        } elseif {[is_clock_gate $inst]} {
          if {[$term getMTerm] ne [$master findMTerm CLK]} {
            continue
          }
          set kind gates
          lappend todo [list [[$inst findITerm GCLK] getNet] gated]
        } elseif {[$master findMTerm CLK] ne "NULL"} {
          set kind "registers $path"
        } elseif {[llength [inst_inputs $inst]] == 1 && [llength [inst_outputs $inst]] == 1} {
          lappend todo [list [[lindex [inst_outputs $inst] 0] getNet] $path]
          continue
        } else {
          continue
        }
        dict incr counts "$region $kind"
        dict incr counts "all $kind"
      }
    }
    foreach key [lsort [dict keys $counts]] {
      puts [format "sinks: %s %s %d" $name $key [dict get $counts $key]]
    }
  }
  puts [format "sinks: regions of %.1f x %.1f um" [expr {$width / $units}] [expr {$height / $units}]]
}

# Take the gates' clock pins off the clock, so that the tree is built without them; returns {term net} pairs
# The gates are free to be wired until tapped again.
proc detach_clock_pins {gates} {
  set detached {}
  foreach gate $gates {
    $gate setDoNotTouch 0
    set term [$gate findITerm CLK]
    lappend detached $term [$term getNet]
    $term disconnect
  }
  return $detached
}

# The nets of a clock's tree from its root, through buffers and inverters, and never behind a gate
proc clock_tree_nets {root_net} {
  set nets {}
  set seen {}
  set todo [list $root_net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    lappend nets $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
        continue
      }
      set outputs [inst_outputs $inst]
      if {[llength [inst_inputs $inst]] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        lappend todo [[lindex $outputs 0] getNet]
      }
    }
  }
  return $nets
}

# Clock arrival behind a gate, the latest of its sinks, less the registers' mean, in each of the scenes
proc offsets_behind {gate clock scenes means} {
  set sinks [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$load isInputSignal] ? [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] : [continue]}
  }]
  estimate_parasitics -placement
  lmap scene $scenes mean $means {
    expr {[tcl::mathfunc::max {*}[lmap sink $sinks {mid_arrival $sink $clock $scene}]] - $mean}
  }
}

# Tap a gate's clock pin on the tree where the pins behind it come nearest the registers' mean arrival
# Each tree net with a pin within reach of the gate is tried, or the nearest three if none is. A net that clocks
# the gate early is tried again behind a buffer of each of the given cells at the gate, named plainly because
# sign-off's extraction writes a name with brackets that its own timer can't read. The tap with the least
# offset from the mean in its worse scene is kept, so the gate's own delay at its load comes out of the tap.
# Where the settings give clock_tap_max_slew, a tap whose slew at the gate's clock pin is above it is kept only if
# every tap is, and then the one with the least slew.
proc tap_by_arrival {term root_net clock scenes reach delay_cells} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set gate [$term getInst]
  set name [$gate getName]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  set means [lmap scene $scenes {mean_clock_arrival $clock $scene}]

  # rank the tree's nets by the distance from their nearest pin
  set ranked {}
  foreach net [clock_tree_nets $root_net] {
    set distance {}
    foreach pin [$net getITerms] {
      set pin_box [$pin getBBox]
      set pin_distance [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $x) + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - $y)}]
      if {$distance eq "" || $pin_distance < $distance} {
        set distance $pin_distance
      }
    }
    if {$distance ne ""} {
      lappend ranked [list [expr {$distance / double($units)}] $net]
    }
  }
  set ranked [lsort -real -index 0 $ranked]
  set candidates [lmap entry $ranked {expr {[lindex $entry 0] <= $reach ? $entry : [continue]}}]
  if {[llength $candidates] < 3} {
    set candidates [lrange $ranked 0 2]
  }

  # time each net plain, and the early ones behind each delay cell
  set tries {}
  foreach entry $candidates {
    lassign $entry distance net
    $term connect $net
    set offsets [offsets_behind $gate $clock $scenes $means]
    lappend tries [list $offsets $distance $net {} [get_property [get_pins $name/CLK] slew_max]]
    if {[tcl::mathfunc::max {*}$offsets] < 0} {
      foreach cell $delay_cells {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] -location $location \
          -buffer_name clock_tap -net_name clock_tap]
        lappend tries [list [offsets_behind $gate $clock $scenes $means] $distance $net $cell \
          [get_property [get_pins $name/CLK] slew_max]]
        set buffer [$block findInst [get_full_name $buffer]]
        set tap_net [$term getNet]
        $term disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $tap_net
        $term connect $net
      }
    }
    $term disconnect
  }
  if {[info exists ::clock_tap_max_slew]} {
    set within [lmap try $tries {expr {[lindex $try 4] <= $::clock_tap_max_slew ? $try : [continue]}}]
    if {[llength $within]} {
      set tries $within
    } else {
      set tries [lrange [lsort -real -index 4 $tries] 0 0]
    }
  }
  set best {}
  foreach try $tries {
    set worst [tcl::mathfunc::max {*}[lmap offset [lindex $try 0] {expr {abs($offset)}}]]
    if {![llength $best] || $worst < [lindex $best 0]} {
      set best [list $worst {*}$try]
    }
  }

  # tap the best
  lassign $best worst offsets distance net cell slew
  $term connect $net
  if {$cell ne ""} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] -location $location \
      -buffer_name clock_tap -net_name clock_tap
  }
  $gate setDoNotTouch 1
  puts [format "clock: %s/CLK tapped on %s%s, %.1f um away, slew %.1f ps, best of %d taps; behind it %s ps from the registers' mean" \
    $name [$net getName] [expr {$cell eq "" ? "" : " through $cell"}] $distance $slew [llength $tries] \
    [join [lmap scene $scenes offset $offsets {format "%s %+.1f" $scene $offset}] ", "]]
}

# Report a built tree level by level: its buffers and gates by cell, and the sinks that each level drives
proc report_clock_tree {clock} {
  set block [ord::get_db_block]
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set level 0
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    incr level
    set cells [dict create]
    set sinks 0
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set outputs [inst_outputs $inst]
        set cell [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
        if {[is_clock_gate $inst]} {
          if {[$term getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
            dict incr cells $cell
            lappend next [[$inst findITerm GCLK] getNet]
          }
        } elseif {![[$inst getMaster] isBlock] && [llength [inst_inputs $inst]] == 1 && [llength $outputs] == 1
            && [[lindex $outputs 0] getNet] ne "NULL"} {
          dict incr cells $cell
          lappend next [[lindex $outputs 0] getNet]
        } else {
          incr sinks
        }
      }
    }
    set list [lmap {cell count} $cells {format "%d %s" $count $cell}]
    puts [format "tree: %s level %d drives %d sinks and %s" $clock $level $sinks \
      [expr {[llength $list] ? [join $list ", "] : "no buffer"}]]
    set nets $next
  }
}
