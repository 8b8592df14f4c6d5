# Top functional ECO 1: check-bit error injection

source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/eco.tcl

set results $::env(RESULTS_DIR)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)

add_mode_scenes shift $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $cts_layer
apply_dont_use $::env(DONT_USE_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# time the released layout on its extracted wires
eco_parasitics $results/eco1_start.spef
set before [eco_figures]

# Check that the sequential libraries are the copies whose clock gates pass the clock with scan_en high
# The make rule gives this stage a platform folder with the copies that flat timing and the hand-off check read.
# The kit's files condition each gate's clock arc on the enables, which the open timer reads as no rising edge in
# shift, so those copies serve every stage that times shift.
proc file_text {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}
foreach corner $::env(CORNER) {
  foreach library [lsearch -all -inline -glob $::platform_libraries($corner) *_SEQ_*] {
    set copy [file join $::env(SEQUENTIAL_LIBERTY_DIR) [file tail $library]]
    if {![file exists $copy] || [file_text $library] ne [file_text $copy]} {
      error "eco1: $library is not the corrected copy in $::env(SEQUENTIAL_LIBERTY_DIR)"
    }
  }
}
puts "eco1: sequential libraries read from the corrected copies in $::env(SEQUENTIAL_LIBERTY_DIR)"

set start [eco_snapshot]
set start_names [dict keys [dict get $start cells]]

# Find the one instance whose name, as the netlist writes it, begins with a prefix
# The database keeps a register's brackets escaped, and the netlist and the chains drop the escapes.
proc plain_name {name} {
  return [string map [list "\\" ""] $name]
}
proc database_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}
proc instance_by_prefix {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] instances begin with $prefix"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Follow a net up through buffers to the net that the first other cell or a port drives
proc source_net {net} {
  while {[set driver [net_driver $net]] ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      break
    }
    set net [pin_net [$driver getInst] A]
  }
  return $net
}

# Name the driving inverter's input source, or NULL when the net is not driven by an inverter
proc inverted_source {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [source_net [pin_net [$driver getInst] A]]
}

set eco_cells {}
proc new_cell {master name} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco1: could not create $name of $master"
  }
  lappend ::eco_cells $cell
  return $cell
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco1: could not create net $name"
  }
  return $net
}

proc connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}

# Give a register a positive output: an inverter already on its QN, or a new one
proc positive_output {register name} {
  set qn [pin_net $register QN]
  foreach term [$qn getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  set inverter [new_cell INVx1_ASAP7_75t_R $name]
  set net [new_net ${name}_out]
  connect $inverter A $qn
  connect $inverter Y $net
  return $net
}

# Copy a sibling register's load gate, with each input that comes from the sibling taken from the new register
# Substitutions map a source net to the net that replaces it. Each must be used, or the sibling's logic has a
# shape that this patch does not know.
proc clone_load_gate {sibling register name substitutions} {
  set gate [[net_driver [pin_net $sibling D]] getInst]
  set clone [new_cell [[$gate getMaster] getName] $name]
  set used {}
  foreach term [$gate getITerms] {
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    if {$net eq "NULL" || ([$term getSigType] in {POWER GROUND})} {
      continue
    }
    if {[$term isOutputSignal]} {
      set next [new_net ${name}_out]
      connect $clone $pin $next
      connect $register D $next
      continue
    }
    set replaced $net
    foreach {kind from to} $substitutions {
      if {($kind eq "source" && [source_net $net] eq $from) || ($kind eq "inverted" && [inverted_source $net] eq $from)} {
        set replaced $to
        dict set used "$kind [$from getName]" 1
        break
      }
    }
    if {$replaced eq $net && ([source_net $net] eq [pin_net $sibling QN] || [inverted_source $net] eq [pin_net $sibling QN])} {
      error "eco1: [$gate getName] reads [$sibling getName] on $pin in a way that this patch does not copy"
    }
    connect $clone $pin $replaced
  }
  if {[dict size $used] != [llength $substitutions] / 3} {
    error "eco1: $name used [dict keys $used] of [llength $substitutions] / 3 substitutions"
  }
  puts "eco1: $name copies [$gate getName] ([[$gate getMaster] getName]) with [join [dict keys $used] {, }] replaced"
  return $clone
}

# Read the new registers' names from the patched synthesis, so that they match its netlist
set reference [open $::env(ECO_REFERENCE_NETLIST)]
set reference_text [read $reference]
close $reference
proc reference_register {text prefix} {
  set names [lsort -unique [regexp -all -inline "[string map {. \\. [ \\[ ] \\]} $prefix]\\\$\[A-Za-z0-9_\]+" $text]]
  if {[llength $names] != 1} {
    error "eco1: the patched synthesis has [llength $names] registers named $prefix"
  }
  return [lindex $names 0]
}

# Take the fill out so that new cells find free sites, and start routing incrementally
# The fill goes back at the end, where the filler names follow from row and site, so unchanged rows keep theirs.
remove_fillers
global_route -start_incremental

# List the logic gates whose outputs drive nothing, those of the released layout aside
proc unloaded_gates {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]
        || [dict exists $::unloaded_at_start [$inst getName]]} {
      continue
    }
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    set loaded 0
    foreach term $outputs {
      set net [$term getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set loaded 1
      }
    }
    if {[llength $outputs] && !$loaded} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set unloaded_at_start {}
set unloaded_at_start [dict create {*}[concat {*}[lmap name [unloaded_gates] {list $name 1}]]]
puts "eco1: [dict size $unloaded_at_start] gates of the released layout drive nothing and are left alone"

# Add the four registers beside their bit-1 siblings
set ring_sibling [instance_by_prefix {u_ring.ecc_test[1]$}]
set control_sibling [instance_by_prefix {u_control.ecc_test[1]$}]
array set ring_register {}
array set control_register {}
foreach bit {2 3} {
  foreach {side sibling} [list ring $ring_sibling control $control_sibling] {
    set name [reference_register $reference_text "u_$side.ecc_test\[$bit\]"]
    set register [new_cell [[$sibling getMaster] getName] [database_name $name]]
    connect $register QN [new_net eco1_${side}_ecc_test_${bit}_n]
    connect $register SE [pin_net $sibling SE]
    set ${side}_register($bit) $register
  }
}

# Load the ring node's bits from the data byte, as bit 1 is loaded
foreach bit {2 3} {
  set port_net [$block findNet "ring_in_data\[$bit\]"]
  set buffers [lmap term [$port_net getITerms] {expr {[string match BUF* [[[$term getInst] getMaster] getName]] ? $term : [continue]}}]
  set data [expr {[llength $buffers] == 1 ? [pin_net [[lindex $buffers 0] getInst] Y] : $port_net}]
  set positive [positive_output $ring_register($bit) eco1_ring_ecc_test_$bit]
  clone_load_gate $ring_sibling $ring_register($bit) eco1_ring_ecc_test_${bit}_load [list \
    inverted [pin_net $ring_sibling QN] $positive \
    source [$block findNet "ring_in_data\[1\]"] $data]
  set ring_positive($bit) $positive
}

# Capture the core's bits from the ring node's, as bit 1 is captured
foreach bit {2 3} {
  clone_load_gate $control_sibling $control_register($bit) eco1_control_ecc_test_${bit}_load [list \
    source [pin_net $control_sibling QN] [pin_net $control_register($bit) QN] \
    source [pin_net $ring_sibling QN] [pin_net $ring_register($bit) QN]]
}

# Invert check bits 0 and 6 where they feed the write data and b
# The check-bit net is found from b's registers; every load it has must be one of the three registers' inputs.
foreach {stored bit} {32 2 38 3} {
  set word0 [instance_by_prefix "u_ingress.b_word0\[$stored\]\$"]
  set word1 [instance_by_prefix "u_ingress.b_word1\[$stored\]\$"]
  set write [instance_by_prefix "u_ingress.write_data\[$stored\]\$"]
  set check [pin_net $word0 D]
  if {[pin_net $word1 D] ne $check} {
    error "eco1: b's registers for stored bit $stored read different nets"
  }
  set write_gate [[net_driver [pin_net $write D]] getInst]
  set loads [lmap term [$check getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  foreach term $loads {
    set inst [$term getInst]
    if {$inst ne $word0 && $inst ne $word1 && $inst ne $write_gate} {
      error "eco1: check net [$check getName] of stored bit $stored also feeds [$inst getName]"
    }
  }
  set gate [new_cell XNOR2x1_ASAP7_75t_R eco1_check_bit_$stored]
  set inverted [new_net eco1_check_bit_${stored}_out]
  foreach term $loads {
    set inst [$term getInst]
    connect $inst [[$term getMTerm] getName] $inverted
  }
  connect $gate A $check
  connect $gate B [pin_net $control_register($bit) QN]
  connect $gate Y $inverted
  puts "eco1: stored bit $stored, [$check getName] inverted by ECC_TEST bit $bit into [llength $loads] loads"
}

# Read bits 2 and 3 at ECC_TEST's address in the data byte of a read
# The byte's enable is the partner of node_data[0]'s own output in its hold term, and the address decode the
# partner of ECC_TEST bit 0 in bit 0's read multiplexer.
set node0 [instance_by_prefix {u_ring.node_data[0]$}]
set node0_gate [[net_driver [source_net [pin_net $node0 D]]] getInst]
proc group_partners {gate net} {
  set groups {}
  foreach term [$gate getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      dict lappend groups [string index [[$term getMTerm] getName] 0] [$term getNet]
    }
  }
  dict for {group nets} $groups {
    if {[lsearch -exact [lmap member $nets {source_net $member}] $net] >= 0} {
      set partners [lsort -unique [lmap member $nets {expr {[source_net $member] eq $net ? [continue] : $member}}]]
      if {[llength $partners] == 1} {
        return [lindex $partners 0]
      }
    }
  }
  return NULL
}
set take [group_partners $node0_gate [pin_net $node0 QN]]
if {$take eq "NULL"} {
  error "eco1: no byte enable beside node_data\[0\]'s output in [$node0_gate getName]"
}
set ecc_test0 [instance_by_prefix {u_ring.ecc_test[0]$}]
set address_other NULL
set cone [list $node0_gate]
set seen {}
while {[llength $cone] && $address_other eq "NULL"} {
  set gate [lindex $cone 0]
  set cone [lrange $cone 1 end]
  if {[dict exists $seen [$gate getName]]} {
    continue
  }
  dict set seen [$gate getName] 1
  set address_other [group_partners $gate [pin_net $ecc_test0 QN]]
  foreach term [$gate getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [set driver [net_driver [$term getNet]]] ne "NULL"} {
      set inst [$driver getInst]
      if {![[$inst getMaster] isSequential] && [dict size $seen] < 200} {
        lappend cone $inst
      }
    }
  }
}
if {$address_other eq "NULL"} {
  error "eco1: ECC_TEST bit 0 has no address term in node_data\[0\]'s read multiplexer"
}
puts "eco1: byte enable [$take getName], other address than ECC_TEST [$address_other getName]"

set read_select [new_cell AND5x1_ASAP7_75t_R eco1_read_select]
set read_select_net [new_net eco1_read_select_out]
connect $read_select A $take
connect $read_select B [positive_output [instance_by_prefix {u_ring.position[1]$}] eco1_ring_position_1]
connect $read_select C [pin_net [instance_by_prefix {u_ring.position[0]$}] QN]
connect $read_select D [positive_output [instance_by_prefix {u_ring.access$}] eco1_ring_access]
connect $read_select E [pin_net [instance_by_prefix {u_ring.access_write$}] QN]
connect $read_select Y $read_select_net
set address_gate [new_cell INVx1_ASAP7_75t_R eco1_read_ecc_test]
set address_net [new_net eco1_read_ecc_test_out]
connect $address_gate A $address_other
connect $address_gate Y $address_net
foreach bit {2 3} {
  set node [instance_by_prefix "u_ring.node_data\[$bit\]\$"]
  set old [pin_net $node D]
  set gate [new_cell AO32x1_ASAP7_75t_R eco1_read_bit_$bit]
  set next [new_net eco1_read_bit_${bit}_out]
  connect $gate A1 $read_select_net
  connect $gate A2 $address_net
  connect $gate A3 $ring_positive($bit)
  connect $gate B1 $old
  connect $gate B2 $old
  connect $gate Y $next
  connect $node D $next
}

# Remove the gates that the patch leaves without a load, repeating while removals leave more
set removed_gates {}
while {[llength [set unloaded [unloaded_gates]]]} {
  foreach name $unloaded {
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [set net [$term getNet]] ne "NULL"} {
        $term disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    lappend removed_gates $name
  }
}
puts "eco1: [llength $removed_gates] gates left without a load removed: $removed_gates"

# Place each new cell at the centre of the cells that it connects to, registers beside their siblings
proc cell_centre {cell targets} {
  set xs {}
  set ys {}
  foreach term [$cell getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ([$term getSigType] in {POWER GROUND}) || [llength [$net getITerms]] > 12} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell} {
        continue
      }
      if {[dict exists $targets [$inst getName]]} {
        lassign [dict get $targets [$inst getName]] x y
      } elseif {[lsearch -exact $::eco_cells $inst] < 0} {
        lassign [$inst getLocation] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set targets {}
foreach bit {2 3} {
  foreach {side sibling} [list ring $ring_sibling control $control_sibling] {
    dict set targets [[set ${side}_register($bit)] getName] [$sibling getLocation]
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach cell $eco_cells {
    if {![dict exists $targets [$cell getName]] && [llength [set centre [cell_centre $cell $targets]]]} {
      dict set targets [$cell getName] $centre
    }
  }
}
foreach cell $eco_cells {
  if {![dict exists $targets [$cell getName]]} {
    error "eco1: no place found for [$cell getName]"
  }
  $cell setLocation {*}[dict get $targets [$cell getName]]
  $cell setOrient R0
  $cell setPlacementStatus PLACED
}
global_connect
eco_legalize $start
foreach cell $eco_cells {
  lassign [$cell getLocation] x y
  lassign [dict get $targets [$cell getName]] target_x target_y
  set units [$block getDbUnitsPerMicron]
  puts [format "eco1: %s %s at (%.3f, %.3f) um, %.2f um from its target" [$cell getName] [[$cell getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {hypot($x - $target_x, $y - $target_y) / $units}]]
}

# Name the port that clocks a net through buffers and inverters, or gated behind a clock gate
proc clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return gated
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return {}
    }
    set net [pin_net [$driver getInst] A]
  }
}

# Hang each new register on the nearest leaf of its sibling's clock, away from the clock gates' branches
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set clocked 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] isSequential] && [[$term getMTerm] getName] eq "CLK"} {
      set clocked 1
      break
    }
  }
  if {$clocked} {
    dict lappend leaves [clock_root $net] $net
  }
}
set leaf_of {}
foreach bit {2 3} {
  foreach {side sibling} [list ring $ring_sibling control $control_sibling] {
    set register [set ${side}_register($bit)]
    set clock [clock_root [pin_net $sibling CLK]]
    if {$clock eq {} || $clock eq "gated" || ![dict exists $leaves $clock]} {
      error "eco1: [$sibling getName] has no clock tree of its own to join"
    }
    set best {}
    foreach net [dict get $leaves $clock] {
      set length [distance $register [[net_driver $net] getInst]]
      if {$best eq {} || $length < [lindex $best 0]} {
        set best [list $length $net]
      }
    }
    set leaf [lindex $best 1]
    connect $register CLK $leaf
    dict set leaf_of [$register getName] [$leaf getName]
    puts [format "eco1: %s on leaf %s of %s, %.2f um from its buffer" [$register getName] [$leaf getName] $clock \
      [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
  }
}

# Read the released chains
proc read_chains {file} {
  set chains {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\S+) clock (\S+) in (\S+) out (\S+) flops (\d+) inversions (\d+)$} $line -> chain clock in out]} {
      dict set chains $chain [dict create clock $clock in $in out $out flops {}]
    } elseif {[regexp {^  (\S+)$} $line -> flop]} {
      dict with chains $chain {
        lappend flops $flop
      }
    } elseif {$line ne {} && ![string match "#*" $line]} {
      error "eco1: unread line in $file: $line"
    }
  }
  close $channel
  return $chains
}
set chains [read_chains $::env(ECO_CHAINS)]

# Put each new register into the link of its clock's chains that it lengthens least, never at a chain's end
# A core register sampling the ring's ECC_TEST must not end a chain, so no new register takes the last link.
proc flop_inst {name} {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: chain flop $name is not in the layout"
  }
  return $inst
}
set inserted {}
foreach bit {2 3} {
  foreach {side sibling} [list ring $ring_sibling control $control_sibling] {
    set register [set ${side}_register($bit)]
    set clock [clock_root [pin_net $sibling CLK]]
    set best {}
    dict for {chain fields} $chains {
      if {[dict get $fields clock] ne $clock} {
        continue
      }
      set flops [dict get $fields flops]
      if {[llength $flops] >= $scan_max_length} {
        continue
      }
      for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        set upstream [flop_inst [lindex $flops $index]]
        set downstream [flop_inst [lindex $flops [expr {$index + 1}]]]
        set cost [expr {[distance $upstream $register] + [distance $register $downstream] - [distance $upstream $downstream]}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $chain $index $upstream $downstream]
        }
      }
    }
    if {$best eq {}} {
      error "eco1: no chain of $clock can take [$register getName]"
    }
    lassign $best cost chain index upstream downstream
    set scan_in [pin_net $downstream SI]
    connect $register SI $scan_in
    connect $downstream SI [pin_net $register QN]
    connect $register SE [pin_net $downstream SE]
    set flops [dict get $chains $chain flops]
    dict set chains $chain flops [linsert $flops [expr {$index + 1}] [plain_name [$register getName]]]
    lappend inserted [lmap name [list [$register getName] $chain [$upstream getName] [$downstream getName]] {plain_name $name}]
    puts [format "eco1: %s in chain %s between %s and %s, %.2f um longer, %d flops" [$register getName] $chain \
      [$upstream getName] [$downstream getName] [expr {$cost / double([$block getDbUnitsPerMicron])}] [llength $flops]]
  }
}

# Write the chains with the new registers
set channel [open $results/chains.txt w]
puts $channel "# Scan chains of [$block getName] after ECO 1; written by flow/assens_kse/eco1.tcl"
puts $channel "# Each flop passes its scan input to QN inverted, so a chain inverts once a flop."
dict for {chain fields} $chains {
  set flops [dict get $fields flops]
  puts $channel "chain $chain clock [dict get $fields clock] in [dict get $fields in] out [dict get $fields out] flops [llength $flops] inversions [llength $flops]"
  foreach flop $flops {
    puts $channel "  $flop"
  }
}
close $channel

# Route the changed nets again, then time the result
set patch [eco_changes $start]
set rerouted [dict get $patch nets]
set violations [eco_reroute $rerouted $results/eco1_drc.rpt]
eco_parasitics $results/eco1.spef
set figures [eco_figures]

# Repair what the patch left open, on the new and changed cells alone
# Every released cell is held with dont_touch, so the repair can only size the new cells and buffer changed nets.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set rounds 0
while {[llength [set open [eco_open_items $figures]]]} {
  if {$rounds == $eco_rounds} {
    error "still open after $rounds repair rounds: [join $open {, }]"
  }
  incr rounds
  puts "eco1: round $rounds repairs [join $open {, }]"
  set round_start [eco_snapshot]
  # The test sets ECO_RELEASE_HOLD to 0 to see the stage stop on a repair of released cells.
  set held {}
  if {![info exists ::env(ECO_RELEASE_HOLD)] || $::env(ECO_RELEASE_HOLD)} {
    set held [lmap name $start_names {expr {[set inst [$block findInst $name]] ne "NULL" ? $inst : [continue]}}]
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  global_route -start_incremental
  eco_repair $figures $hold_margin
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  eco_legalize $round_start
  set round_changes [eco_changes $round_start]
  foreach kind {added resized moved removed} {
    puts "eco1: round $rounds [llength [dict get $round_changes $kind]] cells $kind"
  }

  # stop if the repair changed a released cell
  set released {}
  foreach kind {resized moved removed} {
    foreach name [dict get $round_changes $kind] {
      if {[lsearch -exact $start_names $name] >= 0} {
        lappend released "$name ($kind)"
      }
    }
  }
  if {[llength $released]} {
    error "eco1: the repair changed released cells: [lrange $released 0 4]"
  }
  set violations [eco_reroute [dict get $round_changes nets] $results/eco1_drc.rpt]
  lappend rerouted {*}[dict get $round_changes nets]
  eco_parasitics $results/eco1.spef
  set figures [eco_figures]
}

# Put the fill back and check the result
filler_placement $fill_masters
global_connect
check_placement -verbose
check_stage $untimed_excused -dont_require_terminals
set changes [eco_changes $start]
dict set changes nets [lsort -unique $rerouted]

# Read the new registers' clock slew against the tree's aim
set slews {}
dict for {register leaf} $leaf_of {
  set worst 0.0
  foreach term [[$block findNet $leaf] getITerms] {
    if {[$term isInputSignal]} {
      set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  lappend slews [list $register $leaf $worst]
  if {$worst > $clock_slew_aim} {
    error [format "eco1: leaf %s reaches %.1f ps of slew, over the %s ps aim" $leaf $worst $clock_slew_aim]
  }
}

# Write the database, netlist and parasitics
write_stage final
set fillers [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells $fillers $results/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
report_stage final

# Report what the ECO changed, its slack before and after, and the new registers' leaves and chains
proc fill_split {names} {
  set fill [lsearch -all -inline -glob $names FILLER_*]
  set logic [lsearch -all -inline -not -glob $names FILLER_*]
  return [list $logic $fill]
}
set text "eco1: patch of [llength $eco_cells] cells, [llength $removed_gates] gates removed, $rounds repair rounds\n"
foreach kind {added removed resized moved} {
  lassign [fill_split [dict get $changes $kind]] logic fill
  append text [format "cells %s: %d and %d fillers %s\n" $kind [llength $logic] [llength $fill] $logic]
}
append text [format "nets rerouted: %d %s\n" [llength [dict get $changes nets]] [dict get $changes nets]]
append text "router violations: $violations\n"
foreach entry $slews {
  append text [format "clock leaf of %s: %s, worst sink slew %.1f ps (aim %s)\n" {*}$entry $clock_slew_aim]
}
foreach entry $inserted {
  append text [format "scan: %s in chain %s between %s and %s\n" {*}$entry]
}
append text [format "\n%-6s %-6s %13s %13s %13s %13s\n" mode corner "setup before" "setup after" "hold before" "hold after"]
dict for {scene checks} [dict get $before slack] {
  set later [dict get $figures slack $scene]
  append text [format "%-6s %-6s %13.1f %13.1f %13.1f %13.1f\n" {*}$scene [dict get $checks setup] \
    [dict get $later setup] [dict get $checks hold] [dict get $later hold]]
}
append text [format "\n%-12s %7s %7s\n" limit before after]
dict for {limit count} [dict get $before limits] {
  append text [format "%-12s %7d %7d\n" $limit $count [dict get $figures limits $limit]]
}
set channel [open $results/eco1_cells.txt w]
puts $channel [join [lmap name [lindex [fill_split [dict get $changes added]] 0] {plain_name $name}] "\n"]
close $channel
set channel [open $results/eco1.rpt w]
puts $channel $text
close $channel
puts $text
if {[llength [set open [eco_open_items $figures]]]} {
  error "eco1: open after the ECO: [join $open {, }]"
}
