# Top on the partitions' views or flat, by port group

set corner $::env(GAP_CORNER)
set out $::env(GAP_OUT)
set how $::env(GAP_HOW)
set session func_$corner

proc stop {message} {
  puts "port gap: $::session FAIL: $message"
  exit 1
}

proc picoseconds {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

# Check the inputs
set platform $::env(PLATFORM_DIR)
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach name [list INVBUF_${flavour}_${corner}_nldm_220122.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                  AO_${flavour}_${corner}_nldm_211120.lib.gz OA_${flavour}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
  }
  lappend libraries $::env(SEQUENTIAL_LIBERTY_DIR)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
lappend libraries $platform/lib/NLDM/fakeram7_2048x39.lib
set copies {u_part0 u_part1 u_part2 u_part3}
set files [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(GAP_SDC)]
if {$how eq "views"} {
  lappend libraries $::env(PARTITION_VIEW)
} else {
  lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
  lappend files $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)
}
foreach file [concat $libraries $files] {
  if {![file readable $file]} {
    stop "$file not found"
  }
}

# Read the cells, the top with the partition's views or netlist, and the parasitics
puts "port gap: $session reading the cells at $corner, the partition $how"
foreach library $libraries {
  read_liberty $library
}
if {$how ne "views"} {
  read_verilog $::env(PARTITION_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design assens_kse
read_spef $::env(TOP_SPEF)
if {$how ne "views"} {
  foreach copy $copies {
    read_spef -path $copy $::env(PARTITION_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]

# Set flat timing's derates
# The top's constraints derate its own input buffers alone, which would leave the partitions' register files at 5 %.
if {$how ne "views"} {
  foreach macro {fakeram7_2048x39 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  }
}

# Measure the worst setup slack, in all and by port group
set channel [open $out/${how}_$session.figures w]
set worst [sta::worst_slack_cmd max]
if {![string is double -strict $worst] || abs($worst) > 1e-6} {
  stop "no setup path is timed (worst slack $worst)"
}
puts "port gap: $session worst setup slack [picoseconds $worst] ps, partition $how"
puts $channel "setup_wns [picoseconds $worst]"
foreach {group side ports} {
  s_ct_tready to s_ct_tready
  s_body_tready to s_body_tready
  m_res to {m_res_tdata* m_res_tvalid m_res_tlast m_res_tuser}
  s_ct from {s_ct_tdata* s_ct_tvalid s_ct_tlast}
  s_body from {s_body_tdata* s_body_tvalid s_body_tlast}
  m_res_tready from m_res_tready
} {
  set path [lindex [find_timing_paths -$side [get_ports $ports] -path_delay max -sort_by_slack] 0]
  if {$path eq ""} {
    stop "no setup path $side $ports"
  }
  set slack [format %.2f [get_property $path slack]]
  puts "port gap: $session $group worst setup slack $slack ps, partition $how"
  puts $channel "port_$group $slack"
}
close $channel
puts "port gap: $session PASS"
