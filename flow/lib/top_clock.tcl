# Clocks of the top

# The clock tree path inside a block from its view: {min max} latency of a rising edge at the given slew
proc block_tree_path {view pin slew} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set templates {}
  foreach {-> name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$view has no pin $pin"
  }
  set found {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "$view gives no ${kind}_clock_tree_path for $pin"
    }
    dict set found $kind [interpolate [dict get $templates $template] [split $values ,] $slew]
  }
  return [list [dict get $found min] [dict get $found max]]
}

proc interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  for {set i 1} {$i < $last && [lindex $index $i] < $x} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Report the blocks' registers against the top's registers that share their ports
# A block's registers are clocked at its
# pin's arrival plus the tree inside it, whose least and most its view gives; the slew at the pin is the worst
# over the scenes, which moves the figure by a few ps at most.
proc report_block_clocks {master pin views clock partners} {
  set block [ord::get_db_block]
  set partner_pins [get_pins -hierarchical $partners -filter "is_clock == 1"]
  if {![llength $partner_pins]} {
    error "no clock pins match $partners"
  }
  foreach scene [lsort [dict keys $views]] {
    set partner_times [lmap partner $partner_pins {mid_arrival $partner $clock $scene}]
    set partner_low [tcl::mathfunc::min {*}$partner_times]
    set partner_high [tcl::mathfunc::max {*}$partner_times]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set clock_pin [get_pins [$inst getName]/$pin]
      set arrival [mid_arrival $clock_pin $clock $scene]
      lassign [block_tree_path [dict get $views $scene] $pin [get_property $clock_pin slew_max]] inside_min inside_max
      set low [expr {$arrival + $inside_min}]
      set high [expr {$arrival + $inside_max}]
      set offset [expr {($low + $high) / 2 - ($partner_low + $partner_high) / 2}]
      puts [format "clock: %s %s at %.1f ps, its registers %.1f to %.1f ps; %s %.1f to %.1f ps; middles %+.1f ps apart" \
        $scene [get_full_name $clock_pin] $arrival $low $high $partners $partner_low $partner_high $offset]
    }
  }
}

# Offsets of a block's registers from the top's registers that share its ports, one a scene
proc block_clock_offsets {inst_name pin views clock partner_pins} {
  set clock_pin [get_pins $inst_name/$pin]
  estimate_parasitics -global_routing
  lmap scene [lsort [dict keys $views]] {
    set partner_times [lmap partner $partner_pins {mid_arrival $partner $clock $scene}]
    set partner_middle [expr {([tcl::mathfunc::min {*}$partner_times] + [tcl::mathfunc::max {*}$partner_times]) / 2}]
    set arrival [mid_arrival $clock_pin $clock $scene]
    lassign [block_tree_path [dict get $views $scene] $pin [get_property $clock_pin slew_max]] inside_min inside_max
    expr {$arrival + ($inside_min + $inside_max) / 2 - $partner_middle}
  }
}

# Delay blocks' clock pins where their registers come early against the top's registers that share their ports
# The pins on one net of the tree are taken together. Each cell is tried as one buffer beside the net's driver
# for all of them, legalized and routed globally, and the choice whose worst pin and scene lies nearest the
# top's registers is kept. The wires are priced on the global routes, since the placement's estimate put the
# partitions' pins 6 to 8 ps later than extraction does. The buffers are named plainly, as the gates' taps are.
proc balance_block_clocks {master pin views clock partners cells} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set partner_pins [get_pins -hierarchical $partners -filter "is_clock == 1"]
  if {![llength $partner_pins]} {
    error "no clock pins match $partners"
  }
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict lappend groups [[$inst findITerm $pin] getNet] [$inst getName]
    }
  }

  dict for {net names} $groups {
    set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
    set box [$driver getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    set load_pins [get_pins [lmap name $names {format %s/%s $name $pin}]]
    set terms [lmap name $names {[$block findInst $name] findITerm $pin}]

    # time the pins as they stand and behind each cell
    set tries [list [list [block_offsets $names $pin $views $clock $partner_pins] {}]]
    foreach cell $cells {
      global_route -start_incremental
      set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins -location $location \
        -buffer_name clock_delay -net_name clock_delay]
      detailed_placement
      global_route -end_incremental
      lappend tries [list [block_offsets $names $pin $views $clock $partner_pins] $cell]
      global_route -start_incremental
      set buffer [$block findInst [get_full_name $buffer]]
      set delay_net [[lindex $terms 0] getNet]
      foreach term $terms {
        $term disconnect
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delay_net
      foreach term $terms {
        $term connect $net
      }
      global_route -end_incremental
    }

    # keep the best
    set best {}
    foreach try $tries {
      set worst [tcl::mathfunc::max {*}[lmap offset [lindex $try 0] {expr {abs($offset)}}]]
      if {![llength $best] || $worst < [lindex $best 0]} {
        set best [list $worst {*}$try]
      }
    }
    lassign $best worst offsets cell
    if {$cell ne ""} {
      global_route -start_incremental
      insert_buffer -buffer_cell $cell -load_pins $load_pins -location $location \
        -buffer_name clock_delay -net_name clock_delay
      detailed_placement
      global_route -end_incremental
    }
    puts [format "clock: %s %s, best of %d; their registers %s ps from %s" [join $names ", "] \
      [expr {$cell eq "" ? "left on the tree" : "behind $cell"}] [llength $tries] \
      [join [lmap offset $offsets {format %+.1f $offset}] " "] $partners]
  }
}

# Offsets of blocks' registers from the top's registers, for each block and scene
proc block_offsets {names pin views clock partner_pins} {
  concat {*}[lmap name $names {block_clock_offsets $name $pin $views $clock $partner_pins}]
}
