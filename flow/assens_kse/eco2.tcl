# Top ECO 2 on spare cells: STATUS.ECC_ERR and ID 0x4C

source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/eco.tcl
source $flow_lib/spare_group.tcl

set results $::env(RESULTS_DIR)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
add_mode_scenes shift $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# time the base on its extracted wires
eco_parasitics $results/eco2_start.spef
set before [eco_figures]
set channel [open $results/eco2_before.txt w]
puts $channel $before
close $channel

proc plain_name {name} {
  return [string map [list "\\" ""] $name]
}

# Find a register's output net by its RTL name
# Every flop of the kit drives QN only, so the net carries the register's complement.
proc register_complement {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [plain_name [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco2: [llength $found] registers named $name"
  }
  set net [[lindex $found 0] findITerm QN]
  if {[$net getNet] eq "NULL"} {
    error "eco2: $name drives no net"
  }
  return [$net getNet]
}

proc register_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [plain_name [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "eco2: no register named $name"
}

# Find the net that an input port's buffer drives, or the port's own net
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco2: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL"
      && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    return [[$buffer findITerm Y] getNet]
  }
  return $net
}

# cut points: the registers' complements, the valid input and the data byte's next state
set nets [dict create]
dict set nets valid [port_net ring_in_valid]
foreach {key register} {ready u_ring.ready_delay[3] position0 u_ring.position[0] position1 u_ring.position[1]
    access u_ring.access access_write u_ring.access_write} {
  dict set nets $key [register_complement $register]
}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set nets address$bit [register_complement "u_ring.address\[$bit\]"]
}
for {set bit 19} {$bit <= 26} {incr bit} {
  dict set nets copy$bit [register_complement "u_ring.status_copy\[$bit\]"]
}
set data_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [register_inst "u_ring.node_data\[$bit\]"]
  lappend data_flops $flop
  dict set nets data$bit [[$flop findITerm D] getNet]
}
dict for {key net} $nets {
  puts "eco2: cut point $key on net [$net getName]"
}

# The patch, one spare a line: name, kind, output, and input pins with their nets
# Inputs come from register complements, written here as the registers' names with an n (address0n is the
# complement of address[0]). Unused inputs keep their ties, which leave them transparent: a NAND3 at high, an OA22's
# second inputs at low, an AO22's at high. The data byte's bit is loaded only on a taken byte, so each new term is
# qualified by take, the position, the access and its direction, as the flops' enable paths hold their value otherwise.
#   copy_low  = copy[19] | copy[20] | copy[21]
#   copy_mid  = copy[22] | copy[23] | copy[24]
#   copy_high = copy[25] | copy[26]
#   error_n   = !(copy[26:19] != 0)
#   read_main = ready & position[1] & access
#   read_rest_n = !(valid & !position[0] & !access_write)
#   high_n    = address[6] | address[5] | address[4]
#   read_low  = read_rest & !high & address[0], read_any = read_main & read_low (a read of 0x01 to 0x0F's data byte)
#   status_n  = address[3] | address[2] | address[1]; status_error = !status_n & error
#   id_low    = address[3] & address[2] & address[1]
#   status_set = read_any & status_error, id_read = read_any & id_low, id_read_n = !id_read
#   data3 |= status_set, data2 |= id_read, data1 &= !id_read, data0 &= !id_read (0x4B becomes 0x4C)
set patch {
  {copy_low nand3 Y {A copy19 B copy20 C copy21}}
  {copy_mid nand3 Y {A copy22 B copy23 C copy24}}
  {copy_high oai22 Y {A1 copy25 B1 copy26}}
  {error_n nor3 Y {A copy_low B copy_mid C copy_high}}
  {read_main nor3 Y {A ready B position1 C access}}
  {read_rest_n nand3 Y {A valid B position0 C access_write}}
  {high_n nand3 Y {A address6 B address5 C address4}}
  {read_low nor3 Y {A read_rest_n B high_n C address0}}
  {read_any oa22 Y {A1 read_main B1 read_low}}
  {status_n nand3 Y {A address3 B address2 C address1}}
  {status_error nor2 Y {A status_n B error_n}}
  {id_low nor3 Y {A address3 B address2 C address1}}
  {status_set oa22 Y {A1 read_any B1 status_error}}
  {id_read oa22 Y {A1 read_any B1 id_low}}
  {id_read_n oai22 Y {A1 read_any B1 id_low}}
  {data3_next ao22 Y {A1 data3 B1 status_set}}
  {data2_next ao22 Y {A1 data2 B1 id_read}}
  {data1_next oa22 Y {A1 data1 B1 id_read_n}}
  {data0_next oa22 Y {A1 data0 B1 id_read_n}}
}

# A spare is free while every input sits on its group's tie and its output drives nothing
proc spare_free {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[$term isInputSignal] && ($net eq "NULL" || ![string match spare_g*_?? [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centre of the cells that drive or load a net, the spares already taken included
proc net_centre {net} {
  set points {}
  foreach term [$net getITerms] {
    lappend points [inst_centre [$term getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $points]} {
    return {}
  }
  list [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}

# take the nearest free spare of each kind, in the patch's order, and wire it
set dbu [$block getDbUnitsPerMicron]
set taken {}
set changed [dict create]
set data_loads {data3_next 3 data2_next 2 data1_next 1 data0_next 0}
foreach line $patch {
  lassign $line name kind output pins
  set aims {}
  dict for {pin key} $pins {
    set centre [net_centre [dict get $nets $key]]
    if {[llength $centre]} {
      lappend aims $centre
    }
  }
  if {[dict exists $data_loads $name]} {
    lappend aims [inst_centre [lindex $data_flops [dict get $data_loads $name]]]
  }
  set aim_x [expr {[::tcl::mathop::+ {*}[lmap point $aims {lindex $point 0}]] / [llength $aims]}]
  set aim_y [expr {[::tcl::mathop::+ {*}[lmap point $aims {lindex $point 1}]] / [llength $aims]}]
  set best {}
  set best_distance {}
  foreach inst [$block getInsts] {
    if {![regexp "^spare_g\[0-9\]+_$kind\$" [$inst getName]] || ![spare_free $inst]} {
      continue
    }
    lassign [inst_centre $inst] x y
    set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco2: no free $kind spare left for $name"
  }

  # take the used inputs off their tie, then connect inputs and output
  # Spare gates and their ties are dont_touch, which also bars a change of their connections, so the mark is lifted
  # for the change and set again after it.
  $best setDoNotTouch 0
  dict for {pin key} $pins {
    set term [$best findITerm $pin]
    set tie [$term getNet]
    $tie setDoNotTouch 0
    $term disconnect
    $tie setDoNotTouch 1
    dict set changed [$tie getName] 1
    $term connect [dict get $nets $key]
    dict set changed [[dict get $nets $key] getName] 1
  }
  set net [odb::dbNet_create $block eco2_$name]
  [$best findITerm $output] connect $net
  $best setDoNotTouch 1
  dict set nets $name $net
  dict set changed [$net getName] 1
  lappend taken [list [$best getName] [[$best getMaster] getName] $name \
    [expr {$best_distance / double($dbu)}] {*}[lmap value [inst_centre $best] {expr {$value / double($dbu)}}]]
  puts [format "eco2: %s takes %s (%s) at %.2f %.2f um, %.1f um from its aim" $name [$best getName] \
    [[$best getMaster] getName] {*}[lmap value [inst_centre $best] {expr {$value / double($dbu)}}] \
    [expr {$best_distance / double($dbu)}]]
}

# move each data flop's input to its new next state
foreach {name bit} $data_loads {
  set flop [lindex $data_flops $bit]
  set term [$flop findITerm D]
  dict set changed [[$term getNet] getName] 1
  $term disconnect
  $term connect [dict get $nets $name]
}

# take the wires off every changed net, which the router gives back in a session of its own
set changed_nets [lsort [dict keys $changed]]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco2: [llength $taken] spares taken, [llength $changed_nets] nets changed"

# write the patched layout and the lists
set channel [open $results/eco2_changed_nets.txt w]
puts $channel [join $changed_nets "\n"]
close $channel
set channel [open $results/spares_taken.txt w]
puts $channel [join [lmap item $taken {lindex $item 0}] "\n"]
close $channel
set channel [open $results/eco2_cells.txt w]
puts $channel "# spare function cell x_um y_um distance_um; written by flow/assens_kse/eco2.tcl"
foreach item $taken {
  lassign $item spare cell function distance x y
  puts $channel [format "%s %s %s %.3f %.3f %.2f" $spare $function $cell $x $y $distance]
}
close $channel
write_db $results/eco2_patched.odb
write_def $results/eco2_patched.def
