# Scan chain ends at the top

# The input ports that drive a pin through buffers and inverters
proc scan_fanin_ports {iterm} {
  set ports {}
  set seen {}
  set todo [list [$iterm getNet]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ports [$bterm getName] 1
      }
    }
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inputs [lmap input [[$term getInst] getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
      if {[llength $inputs] == 1} {
        lappend todo [[lindex $inputs 0] getNet]
      }
    }
  }
  return [dict keys $ports]
}

# Count an asynchronous port as a clock of its own when a chain's end is chosen
# The reset synchronizers sample their port as data, so to the stitch their first stages look like ordinary
# flops, and chain 49 once ended on one. A port named in scan_async_ports now counts as a foreign clock.
rename scan_fanin_clocks scan_fanin_register_clocks
proc scan_fanin_clocks {iterm} {
  set clocks [scan_fanin_register_clocks $iterm]
  foreach port [scan_fanin_ports $iterm] {
    if {$port in $::scan_async_ports} {
      lappend clocks $port
    }
  }
  return $clocks
}
