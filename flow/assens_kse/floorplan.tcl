# Top floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST_FILE)
link_design $design
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
apply_dont_use $::env(DONT_USE_FILE)

set block [ord::get_db_block]
set tech [$block getTech]
set units [$block getDbUnitsPerMicron]

# keep the reset bypass cells as synthesis wrote them
# Holding scan_mode low cuts each port reset off only while its bypass is one AND-OR cell.
set bypass_cells {}
foreach inst [$block getInsts] {
  if {[string match {u_*_reset_sync.u_*} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend bypass_cells [$inst getName]
  }
}
if {[llength $bypass_cells] != 4} {
  error "expected 4 reset bypass cells, found [llength $bypass_cells]: $bypass_cells"
}

# find the partitions and input buffers
set partitions {}
set buffers {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    lappend partitions $inst
  } elseif {[$master getName] eq $buffer_master} {
    lappend buffers $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
set by_name {apply {{x y} {string compare [$x getName] [$y getName]}}}
set partitions [lsort -command $by_name $partitions]
set buffers [lsort -command $by_name $buffers]
if {[llength $partitions] != 4 || [llength $buffers] != [llength $buffer_sides]} {
  error "expected 4 $partition_master and [llength $buffer_sides] $buffer_master, found [llength $partitions] and [llength $buffers]"
}
set partition_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($units)}]
set partition_height [expr {[[[lindex $partitions 0] getMaster] getHeight] / double($units)}]
set buffer_width [expr {[[[lindex $buffers 0] getMaster] getWidth] / double($units)}]
set buffer_height [expr {[[[lindex $buffers 0] getMaster] getHeight] / double($units)}]
puts [format "netlist: cell area %.1f um2, partition %.3f x %.3f um, buffer %.3f x %.3f um" \
  $cell_area $partition_width $partition_height $buffer_width $buffer_height]

foreach lib [[ord::get_db] getLibs] {
  if {[set site_object [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site_object getWidth] / double($units)}]
set row_height [expr {[$site_object getHeight] / double($units)}]

# check the frozen outline against the netlist
# The upper partitions stand a whole number of alignment steps above the lower ones, a step being the least
# length that holds whole rows and whole M4 pitches.
set row_units [$site_object getHeight]
set pitch_units [[$tech findLayer M4] getPitch]
set step_units $row_units
while {$step_units % $pitch_units} {
  incr step_units $row_units
}
set m $die_margin
set upper_offset [expr {$partition_height + $channel}]
set core_height [expr {$die_height - 2 * $m}]
set east [expr {$m + $partition_width + $spine_width}]
set expected [list [list $m $m R0] [list $m [expr {$m + $upper_offset}] R0] \
  [list $east [expr {$m + $upper_offset}] MY] [list $east $m MY]]
set buffer_span [expr {$buffer_height + 2 * $macro_halo_y}]
set spine_fixed [expr {2 * $buffer_gap + [llength $buffers] * ($buffer_width + 2 * $macro_halo_x)}]
set faults {}
if {abs($die_width - (2 * $m + 2 * $partition_width + $spine_width)) > 1e-6} {
  lappend faults "die width $die_width um is not the margins, two partitions and the spine"
}
if {abs($die_height - (2 * $m + 2 * $partition_height + $channel)) > 1e-6} {
  lappend faults "die height $die_height um is not the margins, two partitions and the channel"
}
if {$channel < 0 || $channel > $channel_limit} {
  lappend faults "channel $channel um is outside 0 to $channel_limit um"
}
if {round($upper_offset * $units) % $step_units} {
  lappend faults "upper partitions' offset $upper_offset um is off the [expr {$step_units / double($units)}] um step"
}
if {round($spine_width * $units) % (2 * [$site_object getWidth])} {
  lappend faults "spine width $spine_width um is not an even number of sites"
}
if {$core_height < $buffer_span} {
  lappend faults "core height $core_height um does not hold the buffers, which span $buffer_span um with their halos"
}
if {$spine_width < $spine_fixed + $row_least} {
  lappend faults "spine width $spine_width um does not hold the buffers and the logic column"
}
if {$spine_width >= $spine_fixed + $row_least + 2 * $site_width} {
  lappend faults "spine width $spine_width um is wider than the least even number of sites that holds the buffers and the logic column"
}
foreach place $partition_places want $expected {
  lassign $place x y orientation
  lassign $want want_x want_y want_orientation
  if {abs($x - $want_x) > 1e-6 || abs($y - $want_y) > 1e-6 || $orientation ne $want_orientation} {
    lappend faults "partition place $place is not $want"
  }
}
if {[llength $faults]} {
  error "the frozen outline does not fit: [join $faults {; }]"
}
set core_area [expr {($die_width - 2 * $m) * $core_height}]
set macro_area [expr {4 * $partition_width * $partition_height + [llength $buffers] * $buffer_width * $buffer_height}]
puts [format "outline: die %.3f x %.3f um, spine %.3f um, channel %.3f um" $die_width $die_height $spine_width $channel]
puts [format "outline: netlist utilization %.2f %% of the core, spine rows %.2f %% (planned %.0f %%)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * $cell_area / ($spine_width * $core_height - $spine_fixed * $buffer_span)}] [expr {100 * $spine_utilization}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# place the partitions with their ports towards the spine
# In name order they go south-west, north-west, north-east and south-east, and the east ones are mirrored.
foreach inst $partitions place $partition_places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# stand the buffers in the spine with their pins towards the logic column
# They take the settings' sides in name order, and a west buffer is mirrored.
set spine_left [expr {$m + $partition_width}]
set spine_right [expr {$spine_left + $spine_width}]
set buffer_bottom [expr {$m + $row_height * round(($core_height - $buffer_height) / 2 / $row_height)}]

# put the buffers' pins on their layer's tracks
# The pins run east-west on M4, and the router reaches only those that lie on a track: at a whole row the
# buffers' pins stood half a pitch off. The halo keeps the rows clear, so the buffers need not start on a row.
set offsets {}
foreach mterm [[[lindex $buffers 0] getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set pin_layer [$shape getTechLayer]
      lappend offsets [expr {([$shape yMin] + [$shape yMax]) / 2}]
    }
  }
}
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_pitch
set bottom [expr {round($buffer_bottom * $units)}]
set shift [expr {($bottom + [lindex $offsets 0] - $track_origin) % $track_pitch}]
set bottom [expr {$shift > $track_pitch / 2 ? $bottom + $track_pitch - $shift : $bottom - $shift}]
foreach offset $offsets {
  if {($bottom + $offset - $track_origin) % $track_pitch} {
    error "the buffers have a pin off the [$pin_layer getName] tracks at [expr {$bottom + $offset}]"
  }
}
set buffer_bottom [expr {$bottom / double($units)}]

set side_places [dict create \
  west [list [expr {$site_width * round(($spine_left + $buffer_gap) / $site_width)}] MY] \
  east [list [expr {$site_width * round(($spine_right - $buffer_gap - $buffer_width) / $site_width)}] R0]]
foreach inst $buffers side $buffer_sides {
  if {![dict exists $side_places $side]} {
    error "buffer side $side is neither west nor east"
  }
  lassign [dict get $side_places $side] x orientation
  place_macro -macro_name [$inst getName] -location [list $x $buffer_bottom] -orientation $orientation -exact
}
foreach inst $buffers {
  $inst setPlacementStatus FIRM
}

# fence the group issue registers at mid-height in the logic column, where the settings name them
# The fence spans the column beside the buffers and is as tall as the broadcast pins on a partition's edge, in
# whole rows, so that the bus leaves it as wide as it reaches each partition.
if {[info exists issue_fence]} {
  lassign $issue_fence register_pattern pin_pattern
  set column_left [expr {round($spine_left * $units)}]
  set column_right [expr {round($spine_right * $units)}]
  foreach inst $buffers side $buffer_sides {
    set box [$inst getBBox]
    if {$side eq "west"} {
      set column_left [expr {[$box xMax] + round($macro_halo_x * $units)}]
    } else {
      set column_right [expr {[$box xMin] - round($macro_halo_x * $units)}]
    }
  }
  set pin_ys {}
  foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
    if {[string match $pin_pattern [$mterm getName]]} {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend pin_ys [$shape yMin] [$shape yMax]
        }
      }
    }
  }
  if {![llength $pin_ys]} {
    error "$partition_master has no pin that matches $pin_pattern"
  }
  set fence_rows [expr {int(ceil(double([tcl::mathfunc::max {*}$pin_ys] - [tcl::mathfunc::min {*}$pin_ys]) / $row_units))}]
  set middle_row [expr {round(($core_height / 2) * $units / $row_units)}]
  set fence_bottom [expr {round($m * $units) + ($middle_row - $fence_rows / 2) * $row_units}]
  set fence_top [expr {$fence_bottom + $fence_rows * $row_units}]
  set region [odb::dbRegion_create $block group_issue]
  odb::dbBox_create $region $column_left $fence_bottom $column_right $fence_top
  set fenced 0
  foreach inst [$block getInsts] {
    if {[string match $register_pattern [$inst getName]]} {
      $region addInst $inst
      incr fenced
    }
  }
  if {!$fenced} {
    error "no instance matches the issue fence's $register_pattern"
  }
  puts [format "fence: %d instances of %s in %.3f %.3f to %.3f %.3f um, %d rows" $fenced $register_pattern \
    [expr {$column_left / double($units)}] [expr {$fence_bottom / double($units)}] \
    [expr {$column_right / double($units)}] [expr {$fence_top / double($units)}] $fence_rows]
}

# fence the registers that the settings give a box of their own, in um
if {[info exists register_fences]} {
  foreach fence $register_fences {
    lassign $fence name pattern left bottom right top
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($left * $units)}] [expr {round($bottom * $units)}] \
      [expr {round($right * $units)}] [expr {round($top * $units)}]
    set fenced 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr fenced
      }
    }
    if {!$fenced} {
      error "no instance matches the $name fence's $pattern"
    }
    puts [format "fence: %d instances of %s in %.3f %.3f to %.3f %.3f um" $fenced $pattern $left $bottom $right $top]
  }
}

# cut rows and place taps
# Row pieces under row_least between a macro and its neighbour get no tap, so they are dropped.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_least

# place the ports on the spine's north and south edges, or where the settings' reference layout has them
if {[info exists pin_reference_def]} {
  place_pins_as $pin_reference_def

  # fit an edge's pins into the spine where the reference's spine was wider
  # The pins keep the reference's order and its gaps scaled down, each gap on whole tracks and at least the
  # reference edge's least spacing. The scale is the largest at which the edge fits, found by halving.
  set die [$block getDieArea]
  set left [expr {round($spine_left * $units)}]
  set right [expr {round($spine_right * $units)}]
  foreach edge {north south} {
    set edge_pins {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$bterm getBBox]
      if {($edge eq "north" && [$box yMax] == [$die yMax]) || ($edge eq "south" && [$box yMin] == [$die yMin])} {
        lappend edge_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
      }
    }
    set edge_pins [lsort -integer -index 0 $edge_pins]
    set low [lindex $edge_pins 0 0]
    set high [lindex $edge_pins end 0]
    if {[llength $edge_pins] < 2 || ($low >= $left && $high <= $right)} {
      continue
    }
    set gaps [lmap this [lrange $edge_pins 1 end] before [lrange $edge_pins 0 end-1] {
      expr {[lindex $this 0] - [lindex $before 0]}
    }]
    set least [tcl::mathfunc::min {*}$gaps]
    set layers [lsort -unique [lmap entry $edge_pins {
      [lindex [[lindex [[lindex $entry 1] getBPins] 0] getBoxes] 0] getTechLayer
    }]]
    if {[llength $layers] != 1} {
      error "the $edge pins lie on [llength $layers] layers"
    }
    lassign [[$block findTrackGrid $layers] getGridPatternX 0] origin - pitch
    set first [expr {$origin + $pitch * int(ceil(double($left + $pitch - $origin) / $pitch))}]
    set places {}
    set fitted_scale {}
    set scale_low 0.0
    set scale_high 1.0
    for {set halving 0} {$halving < 30} {incr halving} {
      set scale [expr {($scale_low + $scale_high) / 2}]
      set trial [list $first]
      foreach gap $gaps {
        lappend trial [expr {[lindex $trial end] + max($least, $pitch * round($gap * $scale / $pitch))}]
      }
      if {[lindex $trial end] <= $right - $pitch} {
        set places $trial
        set fitted_scale $scale
        set scale_low $scale
      } else {
        set scale_high $scale
      }
    }
    if {![llength $places]} {
      error "the $edge pins do not fit in the spine at [format %.3f [expr {$least / double($units)}]] um spacing"
    }
    foreach entry $edge_pins x $places {
      set bterm [lindex $entry 1]
      set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      place_pin -pin_name [$bterm getName] -layer [$layers getName] \
        -location [list [expr {$x / double($units)}] [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $units}]] \
        -pin_size [list [expr {[$shape getDX] / double($units)}] [expr {[$shape getDY] / double($units)}]]
    }
    puts [format "pins: %d %s pins fitted in order from %.3f to %.3f um, the reference's gaps at %.3f, least %.3f um" \
      [llength $edge_pins] $edge [expr {[lindex $places 0] / double($units)}] [expr {[lindex $places end] / double($units)}] \
      $fitted_scale [expr {$least / double($units)}]]
  }
} else {
  foreach {edge groups} [list top $north_groups bottom $south_groups] {
    set count 0
    foreach group $groups {
      incr count [llength [get_ports $group]]
    }
    set start $spine_left
    foreach group $groups {
      set ports [lsort -dictionary [lmap port [get_ports $group] {get_full_name $port}]]
      set length [expr {$spine_width * [llength $ports] / $count}]
      set_io_pin_constraint -pin_names $ports -region $edge:[format %.3f $start]-[format %.3f [expr {$start + $length}]]
      set start [expr {$start + $length}]
    }
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
}

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the grid from the rails to the bump layer
# The deck's via spacing needs the cut pitches on M6-M7 and M8-M9.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $strap_width_m8 -pitch $strap_pitch_m8 -offset 3.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width_m9 -pitch $strap_pitch_m9 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# join the partitions' M6 pins to the M7 straps
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# join the buffers' M4 rails straight to the M7 straps
# Stacked vias leave M5 and M6 over the buffers to the signals that cross them.
define_pdn_grid -name buffers -macro -cells $buffer_master -voltage_domains CORE \
  -halo [list [expr {$macro_halo_x / 2}] [expr {$macro_halo_y / 2}]]
add_pdn_connect -grid buffers -layers {M4 M7} -cut_pitch 0.078
pdngen

# write the bump sites as sign-off's supply sources
# VDD and VSS alternate on the bump grid, and each bump feeds the M9 straps of its net under its pad.
# A pad feeds each strap over its whole length under the pad, so the strap gets a row of feed points one strap width
# apart there. With one point at the pad's centre, sign-off's solver fed each strap piece from one via stack only,
# and the drop followed the pad's place against the M8 straps.
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set m9 [$tech findLayer M9]
set sources [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
  dict set strap_boxes $net_name $straps
}
set bump_count 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set fed 0
    foreach box [dict get $strap_boxes $net_name] {
      lassign $box x_min x_max y_min y_max
      set centre [expr {($x_min + $x_max) / 2.0 / $units}]
      set width [expr {double($x_max - $x_min) / $units}]
      set points [expr {int(floor($bump_pad / $width))}]
      set first [expr {$y - ($points - 1) * $width / 2}]
      set last [expr {$y + ($points - 1) * $width / 2}]
      if {abs($centre - $x) <= $bump_pad / 2 && $first * $units >= $y_min && $last * $units <= $y_max} {
        for {set point 0} {$point < $points} {incr point} {
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $centre [expr {$first + $point * $width}]]
        }
        incr fed
      }
    }
    if {!$fed} {
      error [format "bump %s at (%.3f, %.3f) has no M9 strap under its pad" $net_name $x $y]
    }
    incr bump_count
  }
}
set bump_file $::env(RESULTS_DIR)/bumps.toml
set channel_file [open $bump_file w]
puts $channel_file "# Bump sites of $design: $bump_count bumps on a $bump_pitch um grid, $bump_pad um pads"
puts $channel_file "# Generated by flow/assens_kse/floorplan.tcl from the built grid; do not edit"
puts $channel_file "\[power\]"
foreach net_name {VDD VSS} {
  puts $channel_file "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "],\n\]"
}
close $channel_file
puts "bumps: $bump_count sites, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points in $bump_file"

write_stage floorplan
