# ECO rounds on a routed database

source [file join [file dirname [info script]] timer_checks.tcl]

# Extract the routed wires and hand them to every scene
# A read with -corner reaches one scene only, so each scene of each mode reads the file by its own name.
proc eco_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $spef
  }
  lassign [annotation_gaps] unannotated partial excused
  if {[llength $unannotated] || [llength $partial]} {
    error "parasitics do not cover every driver: [llength $unannotated] unannotated, such as\
      [lrange $unannotated 0 4], and [llength $partial] partially annotated, such as [lrange $partial 0 4]"
  }
  if {[llength $excused]} {
    puts "eco: [llength $excused] open spare outputs have no parasitics"
  }

  # check the longest routed nets for wire capacitance in every scene
  # The annotation count above looks at the first scene only.
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      lappend lengths [list [$wire getLength] [$net getName]]
    }
  }
  set longest [lrange [lsort -integer -decreasing -index 0 $lengths] 0 19]
  if {![llength $longest]} {
    error "no routed signal net to check the parasitics on"
  }
  foreach scene [get_scenes] {
    foreach entry $longest {
      set name [lindex $entry 1]
      with_output_to_variable text {report_net -scene [get_name $scene] [get_nets $name]}
      if {![regexp {Wire capacitance: ([0-9.]+)} $text -> capacitance] || $capacitance == 0} {
        error "scene [get_name $scene] has no wire capacitance on $name"
      }
    }
  }
  puts "eco: every scene carries extracted wires, $spef"
}

# Find the worst setup and hold slack of every mode and corner, and count the limit violations
proc eco_figures {} {
  set figures {}
  foreach mode [lsort [lmap mode [get_modes] {get_name $mode}]] {
    set names [lmap scene [get_scenes -modes $mode] {get_name $scene}]
    foreach corner $::env(CORNER) {
      set name [lsearch -inline -regexp $names "^(${mode}_)?$corner\$"]
      if {$name eq {}} {
        error "mode $mode has no scene at $corner"
      }
      foreach {check delay} {setup max hold min} {
        set worst {}
        foreach end [find_timing_paths -path_delay $delay -scenes $name -group_path_count 1 -sort_by_slack] {
          set slack [get_property $end slack]
          if {$worst eq {} || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq {}} {
          error "no $check path in scene $name"
        }
        dict set figures slack "$mode $corner" $check $worst
      }
    }
  }
  dict set figures limits slew [sta::max_slew_violation_count]
  dict set figures limits capacitance [sta::max_capacitance_violation_count]
  dict set figures limits fanout [sta::max_fanout_violation_count]
  return $figures
}

# List what is left to repair: checks below zero and broken limits
proc eco_open_items {figures} {
  set items {}
  dict for {scene checks} [dict get $figures slack] {
    dict for {check slack} $checks {
      if {$slack < 0} {
        lappend items "$check [join $scene { at }] [format %.1f $slack] ps"
      }
    }
  }
  dict for {limit count} [dict get $figures limits] {
    if {$count} {
      lappend items "$count max $limit violations"
    }
  }
  return $items
}

# Record every cell's master and place and every net's pins
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap term [$net getITerms] {format %s/%s [[$term getInst] getName] [[$term getMTerm] getName]}]
    lappend pins {*}[lmap term [$net getBTerms] {$term getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return [dict create cells $cells nets $nets]
}

# Compare the database with a snapshot: cells added, removed, resized and moved, and the nets to route again
proc eco_changes {start} {
  set now [eco_snapshot]
  set start_cells [dict get $start cells]
  set changes [dict create added {} removed {} resized {} moved {} nets {}]
  set touched {}
  dict for {name cell} [dict get $now cells] {
    if {![dict exists $start_cells $name]} {
      dict lappend changes added $name
      lappend touched $name
      continue
    }
    set old [dict get $start_cells $name]
    if {[lindex $old 0] ne [lindex $cell 0]} {
      dict lappend changes resized $name
      lappend touched $name
    } elseif {[lrange $old 1 end] ne [lrange $cell 1 end]} {
      dict lappend changes moved $name
      lappend touched $name
    }
  }
  dict for {name cell} $start_cells {
    if {![dict exists [dict get $now cells] $name]} {
      dict lappend changes removed $name
    }
  }

  # collect nets with new pins and nets on touched cells
  set start_nets [dict get $start nets]
  set nets {}
  dict for {name pins} [dict get $now nets] {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
      dict set nets $name 1
    }
  }
  set block [ord::get_db_block]
  foreach name $touched {
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  dict set changes nets [lsort [dict keys $nets]]
  return $changes
}

# Legalize new and resized cells around the others, which are held in place
proc eco_legalize {start} {
  set start_cells [dict get $start cells]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} {
      continue
    }
    set old [dict get $start_cells $name]
    if {[lindex $old 0] eq [[$inst getMaster] getName] && [lrange $old 1 end] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "eco: [llength $held] unchanged cells locked for legalization"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route the changed nets again and stop on any violation the router leaves
proc eco_reroute {nets drc_report} {
  set block [ord::get_db_block]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: [llength $nets] nets routed again, $violations router violations"
  if {$violations} {
    error "$violations router violations left after the ECO, listed in $drc_report"
  }
  return $violations
}

# Repair what the figures show, one kind at a time, hold with the level's own options and setup margin if it gives them
proc eco_repair {figures hold_margin} {
  set limits [dict get $figures limits]
  if {[dict get $limits slew] || [dict get $limits capacitance] || [dict get $limits fanout]} {
    repair_design
  }
  set setup_open 0
  set hold_open 0
  dict for {scene checks} [dict get $figures slack] {
    if {[dict get $checks setup] < 0} {
      set setup_open 1
    }
    if {[dict get $checks hold] < 0} {
      set hold_open 1
    }
  }
  if {$setup_open} {
    repair_timing -setup
  }
  if {$hold_open} {
    set options [hold_repair_options]
    if {[info exists ::eco_setup_margin]} {
      lappend options -setup_margin $::eco_setup_margin
    }
    repair_timing -hold -hold_margin $hold_margin {*}$options
  }
}

# Write the ECO's part of the stage report
proc eco_report {report before after changes violations rounds} {
  if {$rounds == 0} {
    set text "eco: nothing to repair\n"
    set violations "not run"
  } else {
    set text "eco: repaired in $rounds ECO round(s)\n"
  }
  foreach kind {added resized moved removed} {
    set names [dict get $changes $kind]
    append text [format "cells %s: %d %s\n" $kind [llength $names] [lrange $names 0 19]]
  }
  set nets [dict get $changes nets]
  append text [format "nets rerouted: %d %s\n" [llength $nets] [lrange $nets 0 19]]
  append text "router violations: $violations\n\n"

  # tabulate slack before and after, in ps
  append text [format "%-6s %-6s %13s %13s %13s %13s\n" mode corner "setup before" "setup after" "hold before" "hold after"]
  dict for {scene checks} [dict get $before slack] {
    set later [dict get $after slack $scene]
    append text [format "%-6s %-6s %13.1f %13.1f %13.1f %13.1f\n" {*}$scene [dict get $checks setup] \
      [dict get $later setup] [dict get $checks hold] [dict get $later hold]]
  }
  append text [format "\n%-12s %7s %7s\n" limit before after]
  dict for {limit count} [dict get $before limits] {
    append text [format "%-12s %7d %7d\n" $limit $count [dict get $after limits $limit]]
  }

  set channel [open $report a]
  puts $channel "\n$text"
  close $channel
  puts $text
}
