# Partition floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST_FILE)
link_design $design
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
apply_dont_use $::env(DONT_USE_FILE)

# measure the netlist
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# fit the netlist into the frozen outline
foreach lib [[ord::get_db] getLibs] {
  if {[set site_object [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_units [$site_object getWidth]
set row_units [$site_object getHeight]
set row_height [expr {$row_units / double($units)}]
set m $core_margin
set core_width [expr {$die_width - 2 * $m}]
set core_height [expr {$die_height - 2 * $m}]
foreach {name length step} [list "core width" $core_width $site_units "core height" $core_height $row_units] {
  if {round($length * $units) % $step} {
    error "the $name of $length um is not a whole number of [expr {$step / double($units)}] um steps"
  }
}
set netlist_utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um, netlist utilization %.2f %% (target %.0f %%)" \
  $die_width $die_height [expr {$die_height / $die_width}] $core_width $core_height $netlist_utilization \
  [expr {100 * $utilization}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# stack the accumulators on the west edge
# Their pins are on the macro's west edge (M4), so MY turns them east, towards the adders. The pair sits at
# mid-height, flush with the core edge so that no short rows are left beside it.
set accumulators {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $accumulator_master} {
    lappend accumulators $inst
  }
}
set accumulators [lsort -command {apply {{x y} {string compare [$x getName] [$y getName]}}} $accumulators]
if {[llength $accumulators] != 2} {
  error "expected 2 instances of $accumulator_master, found [llength $accumulators]"
}
set macro_height [expr {[[[lindex $accumulators 0] getMaster] getHeight] / double($units)}]
set macro_width [expr {[[[lindex $accumulators 0] getMaster] getWidth] / double($units)}]
set stack_height [expr {[llength $accumulators] * $macro_height}]
set stack_bottom [expr {$m + $row_height * round(($core_height - $stack_height) / 2 / $row_height)}]

# put the accumulators' pins on their layer's tracks
# The pins run east-west on a horizontal layer, and the router reaches only those that lie on a track, so the
# stack moves to the nearest track step. The halo keeps the rows clear, so it need not start on a row.
set master [[lindex $accumulators 0] getMaster]
set offsets {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      lappend offsets [expr {([$shape yMin] + [$shape yMax]) / 2}]
    }
  }
}
lassign [[$block findTrackGrid $layer] getGridPatternY 0] track_origin track_count track_pitch
set bottom [expr {round($stack_bottom * $units)}]
set shift [expr {($bottom + [lindex $offsets 0] - $track_origin) % $track_pitch}]
set bottom [expr {$shift > $track_pitch / 2 ? $bottom + $track_pitch - $shift : $bottom - $shift}]
set y $bottom
foreach inst $accumulators {
  foreach offset $offsets {
    if {($y + $offset - $track_origin) % $track_pitch} {
      error "[$inst getName] has a pin off the [$layer getName] tracks at [expr {$y + $offset}]"
    }
  }
  place_macro -macro_name [$inst getName] -location [list $m [expr {$y / double($units)}]] -orientation MY -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y + [$master getHeight]}]
}

# cut rows and place taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# place the ports on the east edge
# Groups run south to north in the order of the data: scan and ring inputs, the group broadcast beside the
# clock at mid-height, then the result stream and the ring and scan outputs.
set pin_groups {
  {scan_en scan_mode scan_in*}
  {ring_clk ring_rst_n ring_in_valid ring_in_data*}
  {grp_valid grp_first grp_last grp_load grp_digit* grp_ready}
  {clk rst_n}
  {res_tvalid res_tready res_tdata*}
  {ring_out_valid ring_out_data*}
  {scan_out*}
}
set pin_count 0
foreach group $pin_groups {
  incr pin_count [llength [get_ports $group]]
}
set edge_start [expr {0.05 * $die_height}]
set edge_length [expr {0.9 * $die_height}]
set start $edge_start
foreach group $pin_groups {
  set ports [lsort -dictionary [lmap port [get_ports $group] {get_full_name $port}]]
  set length [expr {$edge_length * [llength $ports] / $pin_count}]
  set_io_pin_constraint -pin_names $ports -region right:[format %.3f $start]-[format %.3f [expr {$start + $length}]] \
    -group -order
  set start [expr {$start + $length}]
}
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance $pin_spacing

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the grid, with the block's supply pins on the top straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
if {$accumulator_edge_straps} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 \
    -offset [format %.3f [expr {$macro_width + $macro_halo_x + 0.12}]] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# join the accumulators' M4 rails to the straps above them
define_pdn_grid -name accumulators -macro -cells $accumulator_master -voltage_domains CORE \
  -halo [list [expr {$macro_halo_x / 2}] [expr {$macro_halo_y / 2}]]
add_pdn_stripe -grid accumulators -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid accumulators -layers {M4 M5}
add_pdn_connect -grid accumulators -layers {M5 M6}
pdngen

write_stage floorplan
