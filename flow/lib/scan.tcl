# Scan chains

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return ""
}

# The asynchronous input ports that drive a pin through buffers and inverters
# Only a port that reaches the pin as plain data counts, as at a reset synchronizer's first stage. Traced through
# logic, each reset would also reach every register behind the scan_mode bypass, which functional mode holds off.
proc scan_fanin_async_ports {iterm} {
  set ports {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in [scan_async_ports]} {
        lappend ports [$bterm getName]
      }
    }
    set inputs {}
    set outputs 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        set outputs [llength [lmap pin [$driver getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]]
      }
    }
    if {[llength $inputs] != 1 || $outputs != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $ports
}

# The level's asynchronous input ports, none unless scan_async_ports names them
proc scan_async_ports {} {
  expr {[info exists ::scan_async_ports] ? $::scan_async_ports : {}}
}

# The registers that feed a pin through logic, each with its clock port, and the asynchronous ports behind it
# An asynchronous port counts as a clock of its own, so that no chain ends on the register that samples it.
proc scan_fanin_clocks {iterm} {
  set clocks {}
  set seen {}
  set todo [list [$iterm getNet]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set driver [$term getInst]
      set clock_pin [$driver findITerm CLK]
      if {$clock_pin ne "NULL"} {
        dict set clocks [scan_clock_root $clock_pin] 1
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend todo [$input getNet]
        }
      }
    }
  }
  foreach port [scan_fanin_async_ports $iterm] {
    dict set clocks $port 1
  }
  return [dict keys $clocks]
}

# Remove an instance that drives nothing, and the drivers that only it loaded
proc scan_remove_dead {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set net [$term getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    }
  }
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set net [$term getNet]
      $term disconnect
      odb::dbNet_destroy $net
    }
  }
  puts "scan: removed [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        scan_remove_dead [$term getInst]
      }
    }
  }
}

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

proc scan_centre {bterm_or_inst} {
  set box [$bterm_or_inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch the scan flops into chains by location and write their order
# domains holds, for each clock port, the chains that its registers fill. The registers of a clock are cut into
# as many strips along x as it has chains, and each strip is walked in bands of band rows from the end nearer
# its chain's input port to the end nearer its output port, turning at each band.
proc stitch_scan_chains {domains in_port out_port enable max_length band chains_file} {
  set block [ord::get_db_block]

  # group the scan flops by clock
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm QN] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
      error "scan: [$inst getName] is clocked by '$clock', which has no chains"
    }
    dict lappend flops $clock $inst
  }

  # check the asynchronous ports
  foreach port [scan_async_ports] {
    scan_port $block $port
  }
  puts "scan: asynchronous ports [expr {[llength [scan_async_ports]] ? [join [scan_async_ports] {, }] : {none}}]"

  set enable_net [[scan_port $block $enable] getNet]
  set tied {}
  set channel [open $chains_file w]
  puts $channel "# Scan chains of [$block getName], stitched by location; written by flow/lib/scan.tcl"
  puts $channel "# Each flop passes its scan input to QN inverted, so a chain inverts once a flop."
  dict for {clock chains} $domains {
    set members [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]
    set count [llength $members]
    set per_chain [expr {($count + [llength $chains] - 1) / [llength $chains]}]
    if {$per_chain > $max_length} {
      error "scan: $count flops on $clock need more than [llength $chains] chains of $max_length"
    }
    puts "scan: $count flops on $clock in chains $chains, up to $per_chain each"

    # cut the clock's flops into strips along x
    set placed [lsort -integer -index 0 [lmap inst $members {list {*}[scan_centre $inst] $inst}]]
    set start 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
      set chain [lindex $chains $index]
      set length [expr {$count / [llength $chains] + ($index < $count % [llength $chains])}]
      set strip [lrange $placed $start [expr {$start + $length - 1}]]
      incr start $length

      # walk the strip in bands from the input port's end to the output port's end
      set in_bterm [scan_port $block "$in_port\[$chain\]"]
      set out_bterm [scan_port $block "$out_port\[$chain\]"]
      set upward [expr {[lindex [scan_centre $in_bterm] 1] <= [lindex [scan_centre $out_bterm] 1]}]
      set bands {}
      foreach item $strip {
        dict lappend bands [expr {[lindex $item 1] / $band}] $item
      }
      set order {}
      set eastward 1
      foreach key [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
        set row [lsort -integer [expr {$eastward ? "-increasing" : "-decreasing"}] -index 0 [dict get $bands $key]]
        lappend order {*}[lmap item $row {lindex $item 2}]
        set eastward [expr {!$eastward}]
      }

      # end on no register that samples another clock, such as a synchronizer's first stage
      for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        set inst [lindex $order $last]
        if {![llength [lsearch -all -inline -not -exact [scan_fanin_clocks [$inst findITerm D]] $clock]]} {
          break
        }
        puts "scan: chain $chain does not end on [$inst getName], which samples another clock"
      }
      if {$last < 0} {
        error "scan: chain $chain has no flop that samples $clock alone"
      }
      set order [list {*}[lreplace $order $last $last] $inst]

      # connect scan input, flops and scan output
      set previous [$in_bterm getNet]
      set position 0
      foreach inst $order {
        foreach pin {SI SE} {
          set term [$inst findITerm $pin]
          if {[$term getNet] ne "NULL"} {
            dict set tied [[$term getNet] getName] 1
            $term disconnect
          }
        }
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable_net
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "scan_${chain}_$position"]
        }
        set previous [$output getNet]
        incr position
      }
      set old_net [$out_bterm getNet]
      $out_bterm connect $previous
      set drivers [lmap term [$old_net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
      odb::dbNet_destroy $old_net
      foreach driver $drivers {
        scan_remove_dead $driver
      }

      # write the chain
      set length [llength $order]
      puts $channel "chain $chain clock $clock in [$in_bterm getName] out [$out_bterm getName] flops $length inversions $length"
      foreach inst $order {
        puts $channel "  [string map {\\ {}} [$inst getName]]"
      }
      puts "scan: chain $chain on $clock, $length flops, [$in_bterm getName] to [$out_bterm getName]"
    }
  }
  close $channel

  # remove the constant nets that held the scan inputs, once nothing is left on them
  foreach name [dict keys $tied] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      puts "scan: removed net $name, which held the scan inputs"
      odb::dbNet_destroy $net
    }
  }
}
