# Pins from a reference layout

# Place every signal pin of the design where a reference DEF has it
# A speed grade that must drop into another grade's place takes that grade's pins, shape for shape. Supply pins
# come from the grid and are left out. A die of another size takes the pins with its centre, to the nearest track
# of each pin's layer, and the pins on the north edge with that edge.
proc place_pins_as {def_file} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units]} {
    error "$def_file has no units"
  }
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    error "$def_file has no PINS section"
  }

  # find how far the die's centre and north edge moved
  if {![regexp {DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $text -> die_x1 die_y1 die_x2 die_y2]} {
    error "$def_file has no DIEAREA"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set block_units [$block getDbUnitsPerMicron]
  set move_x [expr {(([$die xMax] - [$die xMin]) / double($block_units) - ($die_x2 - $die_x1) / double($units)) / 2}]
  set move_north [expr {([$die yMax] - [$die yMin]) / double($block_units) - ($die_y2 - $die_y1) / double($units)}]
  set moved [expr {abs($move_x) > 1e-9 || abs($move_north) > 1e-9}]
  set north_edge [expr {$die_y2 / double($units)}]

  set placed {}
  foreach entry [lrange [regexp -all -inline {\n\s*- [^;]*;} $pins_text] 0 end] {
    if {![regexp {USE SIGNAL} $entry]} {
      continue
    }
    if {![regexp {^\s*- (\S+) } $entry -> name]
        || ![regexp {LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {(?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $entry -> x y orient]} {
      error "cannot read the pin entry [string trim $entry] in $def_file"
    }
    switch $orient {
      N  {set dx [expr {($x1 + $x2) / 2.0}];  set dy [expr {($y1 + $y2) / 2.0}]}
      S  {set dx [expr {-($x1 + $x2) / 2.0}]; set dy [expr {-($y1 + $y2) / 2.0}]}
      FN {set dx [expr {-($x1 + $x2) / 2.0}]; set dy [expr {($y1 + $y2) / 2.0}]}
      FS {set dx [expr {($x1 + $x2) / 2.0}];  set dy [expr {-($y1 + $y2) / 2.0}]}
      default {error "pin $name in $def_file has orientation $orient"}
    }
    set location [list [expr {($x + $dx) / $units}] [expr {($y + $dy) / $units}]]
    if {$moved} {
      set pitch [lindex [[$block findTrackGrid [[$block getTech] findLayer $layer]] getGridPatternX 0] 2]
      lassign $location pin_x pin_y
      set pin_x [expr {$pin_x + $pitch * round($move_x * $block_units / $pitch) / double($block_units)}]
      if {abs($pin_y - $north_edge) <= [expr {double($y2 - $y1) / $units}]} {
        set pin_y [expr {$pin_y + $move_north}]
      }
      set location [list $pin_x $pin_y]
    }
    set size [list [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
    if {[llength [get_ports -quiet $name]] != 1} {
      error "pin $name of $def_file is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    lappend placed $name
  }

  # every signal port must have been placed
  set missing {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni {VDD VSS} && $name ni $placed} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "$def_file places no pin for [llength $missing] ports, such as [lindex $missing 0]"
  }
  if {$moved} {
    puts [format "pins: the die's centre moved %.3f um and its north edge %.3f um from %s" $move_x $move_north $def_file]
  }
  puts "pins: [llength $placed] signal pins placed as in $def_file"
}
