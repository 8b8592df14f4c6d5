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
