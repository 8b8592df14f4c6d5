# Logic power recovery

# Take out hold buffers that the wires have made needless
# Hold buffers go in on estimated wires, and the routes that follow add delay of their own, so many of them end up
# padding paths that already meet hold. Each one still toggles with its data. A buffer is taken out only where the
# hold slack that it leaves is above the margin by the guard, because its delay is read from arrivals that need not
# come from the same scene.
proc trim_hold_buffers {pattern margin guard {options {}}} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    if {[get_property $cell is_buffer]} {
      lappend buffers [$inst getName]
    }
  }

  # try the buffers with the most slack to spare first
  set ranked [lsort -real -decreasing -index 0 [lmap name $buffers {list [hold_slack_left $name] $name}]]
  set removed 0
  foreach entry $ranked {
    set name [lindex $entry 1]
    if {[hold_slack_left $name] < $margin + $guard} {
      continue
    }
    remove_buffers [get_cells $name]
    incr removed
  }
  puts [format "power: took out %d of %d hold buffers, worst hold slack %.1f ps" $removed [llength $buffers] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # restore the hold margin where the removals cut into it
  # The repair also pads ends that already meet the margin, which would undo the trim, so it runs only on a miss.
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $margin} {
    repair_timing -hold -hold_margin $margin {*}$options
  }
  puts [format "power: worst hold slack %.1f ps, worst setup slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  return $removed
}

# Hold slack at a buffer's output less the buffer's own delay, in the timer's units
proc hold_slack_left {name} {
  set in [get_pins $name/A]
  set out [get_pins $name/Y]
  set delay 0
  foreach edge {rise fall} {
    set through [expr {[get_property $out arrival_min_$edge] - [get_property $in arrival_min_$edge]}]
    set delay [expr {max($delay, $through)}]
  }
  return [expr {[get_property $out slack_min] - $delay}]
}
