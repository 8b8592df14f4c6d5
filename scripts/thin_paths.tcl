# Thin port paths of a final layout

set level $::env(THIN_LEVEL)
set corner $::env(THIN_CORNER)
set flow_dir $::env(THIN_FLOW_DIR)
set sdc $::env(THIN_SDC)
set out $::env(THIN_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(TIMING_THREADS)
source [file normalize [file join [file dirname [info script]] .. flow lib timer_checks.tcl]]

proc say {message} {
  puts "thin: $::level $::corner $message"
}

proc stop {message} {
  say "FAIL: $message"
  exit 1
}

# Read the cells and the level's layout
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach name [list INVBUF_${flavour}_${corner}_nldm_220122.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                  AO_${flavour}_${corner}_nldm_211120.lib.gz OA_${flavour}_${corner}_nldm_211120.lib.gz \
                  SEQ_${flavour}_${corner}_nldm_220123.lib] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
if {$level eq "kse_partition"} {
  lappend lefs $platform/lef/fakeregfile_128x64.lef
  lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
} else {
  lappend lefs $platform/lef/fakeram7_2048x39.lef $flow_dir/kse_partition/kse_partition.lef
  lappend libraries $platform/lib/NLDM/fakeram7_2048x39.lib $flow_dir/kse_partition/kse_partition_$corner.lib
}
set netlist $flow_dir/$level/final.v
set spef $flow_dir/$level/${level}_$corner.spef
foreach file [concat $lefs $libraries $netlist $spef $sdc] {
  if {![file readable $file]} {
    stop "$file not found"
  }
}
foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $level
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
lassign [annotation_gaps] unannotated partial
if {[llength $unannotated] || [llength $partial]} {
  stop "[llength $unannotated] drivers without parasitics and [llength $partial] partly annotated"
}

# Report the worst path of each port path at this corner, with the hold buffers on it
set kind [expr {$corner eq "FF" ? "min" : "max"}]
set paths [dict create \
  kse_partition {res_tready {-from res_tready} read_gates {-to {g_bank[*].u_bank.u_read_gate.u_icg/ENA}} \
                 read_enables {-to {g_bank[*].u_bank.u_macro/ren_in}}} \
  assens_kse {body_data {-from {s_body_tdata[*]}} body_control {-from {s_body_tvalid s_body_tlast}} \
              result_ready {-from m_res_tready}}]
file mkdir $out
dict for {name arguments} [dict get $paths $level] {
  set selection {}
  foreach {option pattern} $arguments {
    if {[string match *.* $pattern]} {
      lappend selection $option [get_pins $pattern]
    } else {
      lappend selection $option [get_ports $pattern]
    }
  }
  set path [lindex [find_timing_paths {*}$selection -path_delay $kind -group_path_count 1] 0]
  if {$path eq ""} {
    stop "no $kind path for $name"
  }
  set buffers 0
  foreach point [$path points] {
    set pin [$point pin]
    set instance [$pin instance]
    if {$instance ne "NULL" && [string match hold* [get_full_name $instance]] && [$pin is_driver]} {
      incr buffers
    }
  }
  say [format "%s: %s slack %.1f ps, %d hold buffers on the path, from %s to %s" $name \
    [expr {$kind eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$path slack]] $buffers \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  report_checks {*}$selection -path_delay $kind -format full_clock_expanded -fields {slew cap fanout} > $out/${level}_${corner}_$name.rpt
}
say "PASS"
