# Spare cells

source [file join [file dirname [info script]] spare_group.tcl]

proc spare_kind_master {kind} {
  foreach entry $::spare_group {
    if {[lindex $entry 0] eq $kind} {
      return [lindex $entry 1]
    }
  }
  error "spares: no kind $kind in the group"
}

proc spare_kind_tie {kind} {
  foreach entry $::spare_group {
    if {[lindex $entry 0] eq $kind} {
      return [lindex $entry 2]
    }
  }
  error "spares: no kind $kind in the group"
}

# Registers of the block as {name x y}, names without escapes, centres in database units, spares left out
proc spare_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [string match ICG* [$master getName]]
        || [$master findMTerm CLK] eq "NULL" || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    lappend registers [list [string map {\\ {}} [$inst getName]] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $registers
}

# Bounding box of the cells on the worst path from each port, grown by a margin in database units
proc spare_path_regions {ports margin} {
  set regions {}
  foreach port $ports {
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
    if {![llength $ends]} {
      error "spares: no timed path from $port"
    }
    set xs {}
    set ys {}
    foreach pin [[[lindex $ends 0] path] pins] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} {
      error "spares: the worst path from $port holds no placed cell"
    }
    set region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    puts [format "spares: worst path from %s kept clear, %.2f %.2f to %.2f %.2f um, slack %.1f ps" $port \
      {*}[lmap value $region {expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}}] \
      [sta::time_sta_ui [[lindex $ends 0] slack]]]
    lappend regions $region
  }
  return $regions
}

proc spare_overlaps {box1 box2} {
  lassign $box1 x1 y1 x2 y2
  lassign $box2 u1 v1 u2 v2
  expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}
}

# Free span of the given width in a row at x, or an empty list
proc spare_row_span {row x width blocked} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return {}
  }
  set span [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
  foreach other $blocked {
    if {[spare_overlaps $span $other]} {
      return {}
    }
  }
  return $span
}

# Insert one group on a pair of rows, its left edge at x
proc spare_place_group {block index rows x} {
  set tie_nets {}
  foreach kind {hi lo} {
    dict set tie_nets $kind [odb::dbNet_create $block [format spare_g%02d_%s $index $kind]]
  }
  set cells {}
  foreach kinds $::spare_rows offset {0 1} {
    set row [lindex $rows $offset]
    set cursor $x
    foreach kind $kinds {
      set master [[ord::get_db] findMaster [spare_kind_master $kind]]
      if {$master eq "NULL"} {
        error "spares: no master [spare_kind_master $kind]"
      }
      set inst [odb::dbInst_create $block $master [format spare_g%02d_%s $index $kind]]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr cursor [$master getWidth]
      lappend cells $inst
    }
  }

  # tie every input, leave every output open
  foreach inst $cells {
    set kind [regsub {^spare_g[0-9]+_} [$inst getName] {}]
    switch $kind {
      tiehi { [$inst findITerm H] connect [dict get $tie_nets hi] }
      tielo { [$inst findITerm L] connect [dict get $tie_nets lo] }
      default {
        foreach term [$inst getITerms] {
          if {[$term isInputSignal] || [[$term getMTerm] getName] eq "CLK"} {
            $term connect [dict get $tie_nets [spare_kind_tie $kind]]
          }
        }
        if {![string match sdfh* $kind]} {
          $inst setDoNotTouch 1
        }
      }
    }
  }
  foreach kind {hi lo} {
    [dict get $tie_nets $kind] setDoNotTouch 1
  }
  foreach kind {tiehi tielo} {
    [$block findInst [format spare_g%02d_%s $index $kind]] setDoNotTouch 1
  }
  return $cells
}

# Place spare groups beside the named sites and wherever a register is left beyond reach
# sites holds {name patterns} pairs; a group goes near the centre of the registers whose names match. Groups are then
# added at the register that leaves the most registers uncovered, until every register has a group within reach (in
# um, less a guard for the group's own size and the legalizer's moves) or max_groups is reached. Blocked holds boxes
# in um to keep clear, such as a macro's channel. Spares are fixed, so the legalizer places the logic round them.
proc insert_spares {sites max_groups reach guard blocked_um path_ports results_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cover [expr {round(($reach - $guard) * $dbu)}]
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]

  # keep clear of fixed cells, the given boxes and the worst paths from the ports
  set blocked [lmap box $blocked_um {lmap value $box {expr {round($value * $dbu)}}}]
  lappend blocked {*}[spare_path_regions $path_ports [expr {round(2 * $dbu)}]]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # widths of the group's two rows
  set widths {}
  foreach kinds $::spare_rows {
    set width 0
    foreach kind $kinds {
      incr width [[[ord::get_db] findMaster [spare_kind_master $kind]] getWidth]
    }
    lappend widths $width
  }
  set group_width [tcl::mathfunc::max {*}$widths]

  # aim points: the sites first
  set registers [spare_registers]
  set aims {}
  foreach site $sites {
    lassign $site name patterns
    set members {}
    foreach pattern $patterns {
      set matched [lsearch -all -inline -glob -index 0 $registers $pattern]
      if {![llength $matched]} {
        error "spares: site $name matches no register with $pattern"
      }
      lappend members {*}$matched
    }
    set x [expr {round([::tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / double([llength $members]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / double([llength $members]))}]
    lappend aims [list $name $x $y]
  }

  set channel [open $results_file w]
  puts $channel "# Spare groups of [$block getName]: group, site, aim and lower left corner in um; written by flow/lib/spares.tcl"
  set groups {}
  set index 0
  while {1} {
    if {$index < [llength $aims]} {
      lassign [lindex $aims $index] name aim_x aim_y
    } else {
      # the register that brings the most uncovered registers within reach
      set uncovered {}
      foreach register $registers {
        lassign $register - x y
        set near 0
        foreach group $groups {
          lassign $group gx gy
          if {abs($x - $gx) + abs($y - $gy) <= $cover} {
            set near 1
            break
          }
        }
        if {!$near} {
          lappend uncovered $register
        }
      }
      if {![llength $uncovered]} {
        break
      }
      if {$index >= $max_groups} {
        close $channel
        error "spares: [llength $uncovered] registers are beyond reach of $max_groups groups, [lindex $uncovered 0 0] first"
      }
      set best {}
      set best_count -1
      foreach candidate $uncovered {
        lassign $candidate - cx cy
        set count 0
        foreach register $uncovered {
          if {abs([lindex $register 1] - $cx) + abs([lindex $register 2] - $cy) <= $cover} {
            incr count
          }
        }
        if {$count > $best_count} {
          set best_count $count
          set best $candidate
        }
      }
      lassign $best name aim_x aim_y
      set name "reach of $name"
    }
    if {$index >= $max_groups} {
      close $channel
      error "spares: more sites than $max_groups groups"
    }

    # nearest free pair of abutting rows to the aim, left edge on the site grid
    set found {}
    set found_distance {}
    foreach row $rows {
      set row_box [$row getBBox]
      set dy [expr {abs([$row_box yMax] - $aim_y)}]
      if {$found_distance ne "" && $dy >= $found_distance} {
        continue
      }
      foreach upper $rows {
        if {[[$upper getBBox] yMin] != [$row_box yMax]} {
          continue
        }
        set low [$row_box yMin]
        set high [[$upper getBBox] yMax]
        set near {}
        foreach box $blocked {
          if {[lindex $box 1] < $high && [lindex $box 3] > $low} {
            lappend near $box
          }
        }
        set origin [$row_box xMin]
        set start [expr {$origin + (($aim_x - $group_width / 2 - $origin) / $site_width) * $site_width}]
        for {set step 0} {$step < 400} {incr step} {
          foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
            set distance [expr {$dy + abs($x + $group_width / 2 - $aim_x)}]
            if {$found_distance ne "" && $distance >= $found_distance} {
              continue
            }
            if {[llength [spare_row_span $row $x [lindex $widths 0] $near]]
                && [llength [spare_row_span $upper $x [lindex $widths 1] $near]]} {
              set found [list $row $upper $x]
              set found_distance $distance
            }
          }
        }
      }
    }
    if {![llength $found]} {
      close $channel
      error "spares: no room for a group near $name"
    }
    lassign $found row upper x
    set cells [spare_place_group $block $index [list $row $upper] $x]
    foreach inst $cells {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set row_box [$row getBBox]
    lappend groups [list [expr {$x + $group_width / 2}] [$row_box yMax]]
    puts $channel [format "group %02d site {%s} aim %.3f %.3f at %.3f %.3f" $index $name \
      [expr {$aim_x / double($dbu)}] [expr {$aim_y / double($dbu)}] [expr {$x / double($dbu)}] \
      [expr {[$row_box yMin] / double($dbu)}]]
    puts [format "spares: group %02d for %s at %.2f %.2f um, %.2f um from its aim" $index $name \
      [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}] [expr {$found_distance / double($dbu)}]]
    incr index
  }
  close $channel

  # fix the groups and give them supplies
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  global_connect
  puts "spares: [llength $groups] groups, [expr {[llength $groups] * [llength $::spare_group]}] cells"
  return [llength $groups]
}
