# ECO test damage

source [file join [file dirname [info script]] .. flow kse_partition setup.tcl]
source $flow_lib/eco.tcl

read_db $::env(ECO_TEST_SOURCE)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
add_mode_scenes shift $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $cts_layer
apply_dont_use $::env(DONT_USE_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

set damage_paths 6
set delay_buffer BUFx2_ASAP7_75t_R
set out_dir $::env(RESULTS_DIR)
eco_parasitics $out_dir/damage_before.spef
set start [eco_snapshot]
global_route -start_incremental

# Find the smallest approved RVT cell of the same function and pins
proc weakest_variant {master} {
  if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> function]} {
    return {}
  }
  set best {}
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_R] {
    set name [get_name $cell]
    if {![regexp "^${function}x(p?\[0-9\]+f?)_ASAP7_75t_R\$" $name] || [get_property $cell dont_use]} {
      continue
    }
    if {$best eq {} || [get_property $cell area] < [lindex $best 1]} {
      set best [list $name [get_property $cell area]]
    }
  }
  return [lindex $best 0]
}

# Downsize the worst setup paths and put a buffer pair in front of each endpoint
set downsized 0
set setup_ends [find_timing_paths -path_delay max -scenes SS -path_group clk -to [all_registers -data_pins] \
  -group_path_count $damage_paths -endpoint_path_count 1 -sort_by_slack]
foreach end $setup_ends {
  set endpoint [get_property $end endpoint]
  puts [format "damage: setup path to %s at %.1f ps" [get_full_name $endpoint] [get_property $end slack]]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_ports -quiet [get_full_name $pin]] ne {}} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      continue
    }
    set master [get_property $cell ref_name]
    set smaller [weakest_variant $master]
    if {$smaller ne {} && $smaller ne $master && [replace_cell $cell $smaller]} {
      incr downsized
    }
  }
  foreach side {near far} {
    insert_buffer -buffer_cell $delay_buffer -load_pins $endpoint -buffer_name eco_test_$side -net_name eco_test_$side
  }
}

# Take the hold buffers off the worst hold paths
set removed {}
set hold_ends [find_timing_paths -path_delay min -scenes FF -group_path_count $damage_paths -endpoint_path_count 1 \
  -sort_by_slack]
foreach end $hold_ends {
  puts [format "damage: hold path to %s at %.1f ps" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_ports -quiet [get_full_name $pin]] ne {}} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match hold* [get_name $cell]] && [lsearch $removed [get_name $cell]] < 0} {
      lappend removed [get_name $cell]
    }
  }
}
if {[llength $removed]} {
  remove_buffers [get_cells $removed]
}
puts "damage: $downsized cells downsized, [expr {2 * [llength $setup_ends]}] buffers added, [llength $removed] hold buffers removed"

# Legalize and route the damage like an ECO
eco_legalize $start
set changes [eco_changes $start]
eco_reroute [dict get $changes nets] $out_dir/damage_drc.rpt
write_db $out_dir/route.odb
puts "damage: wrote $out_dir/route.odb"
