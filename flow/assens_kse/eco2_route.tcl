# Top ECO 2: route the changed nets with every other net held

source [file join [file dirname [info script]] setup.tcl]

set results $::env(RESULTS_DIR)
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

# route on M2 to M6 only, which the changed nets' old wires use, so that M7 and the grid's layers keep their masks
set_routing_layers -signal M2-M6 -clock $clock_layers

set channel [open $::env(ECO_CHANGED_NETS)]
set changed [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set changed $name 1
}
close $channel

# hold every other routed net as special wiring
# The router moves neighbouring wires and clock trunks whatever their wire type, so each held net's shapes are
# copied into special wires, which it only routes around. A via keeps its own definition at its origin.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2: $held nets held as special wiring, $boxes shapes"

# check that only the changed nets are left to route
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
set missing {}
foreach name $open {
  if {![dict exists $changed $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "eco2: nets without wires that the patch did not change, such as [lrange $missing 0 4]"
}
puts "eco2: [llength $open] changed nets to route"

# route the changed nets
global_route -verbose
detailed_route -output_drc $results/eco2_route_drc.rpt -verbose 1
set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco2: changed nets left unrouted: $unrouted"
}

# stop on any violation that the router left
set channel [open $results/eco2_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$violations} {
  error "eco2: the router left $violations violations, listed in $results/eco2_route_drc.rpt"
}
write_def $results/eco2_routed.def
