# Top ECO 2: the spliced layout as the final database

source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/eco.tcl

set results $::env(RESULTS_DIR)
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
add_mode_scenes shift $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
check_placement -verbose
check_stage $untimed_excused -dont_require_terminals

# write the database and netlist
write_stage final
set fillers [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells $fillers $results/final.v

# time the extracted layout against the base
eco_parasitics $results/final.spef
set after [eco_figures]
set channel [open $results/eco2_before.txt]
set before [read $channel]
close $channel
puts "eco2: slack before and after the patch, ps"
foreach key [dict keys [dict get $after slack]] {
  foreach check {setup hold} {
    set old [dict get $before slack $key $check]
    set new [dict get $after slack $key $check]
    puts [format "eco2:   %-10s %-5s %8.1f %8.1f" $key $check $old $new]
    if {$new < 0} {
      error "eco2: $check slack [format %.1f $new] ps in $key after the patch"
    }
  }
}
dict for {name count} [dict get $after limits] {
  if {$count} {
    error "eco2: $count $name violations after the patch"
  }
}
report_stage final
report_macro_clocks $buffer_master $buffer_clock_pin
