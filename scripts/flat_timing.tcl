# Flat timing across the hierarchy

if {![info exists check]} {
  set check flat
}
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set session ${mode}_$corner
set timer $::env(TIMING_TIMER)
set failures {}

# Sign-off's timer takes its threads on the command line
if {$timer eq "router"} {
  set_thread_count $::env(TIMING_THREADS)
}
source [file normalize [file join [file dirname [info script]] .. flow lib timer_checks.tcl]]

# Stop the session where it cannot go on
proc stop {message} {
  puts "$::check: $::session FAIL: $message"
  exit 1
}

proc picoseconds {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

# Check the inputs
set platform $::env(PLATFORM_DIR)
set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macros {fakeram7_2048x39 fakeregfile_128x64}
set macro_lefs [lmap macro $macros {file join $platform lef $macro.lef}]

# The releases are the ones that the layout flow reads. SIMPLE RVT at FF has a later one too.
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach name [list INVBUF_${flavour}_${corner}_nldm_220122.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                  AO_${flavour}_${corner}_nldm_211120.lib.gz OA_${flavour}_${corner}_nldm_211120.lib.gz \
                  SEQ_${flavour}_${corner}_nldm_220123.lib] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
  }
}

# Read the clock gates from copies without the condition on their clock arc
# With scan_en held at 1 the kit's condition disables the arc, and every register behind a gate goes untimed.
set sequential_dir $::env(SEQUENTIAL_LIBERTY_DIR)
set libraries [lmap library $libraries {
  if {[string match *_SEQ_* $library]} {
    set library [file join $sequential_dir [file tail $library]]
    if {![file exists $library]} {
      error "no corrected sequential library $library"
    }
  }
  set library
}]
foreach macro $macros {
  lappend libraries $platform/lib/NLDM/$macro.lib
}

set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set partition_netlist $::env(PARTITION_NETLIST)
set partition_spef $::env(PARTITION_SPEF)
set sdc $::env(TIMING_SDC)
# The router builds a layout database and needs the LEFs, where sign-off's timer links from Liberty alone
if {$timer ne "router"} {
  set cell_lefs {}
  set macro_lefs {}
}
foreach file [concat $cell_lefs $macro_lefs $libraries $top_netlist $top_spef $partition_netlist $partition_spef $sdc] {
  if {![file readable $file]} {
    stop "$file not found"
  }
}
file mkdir $out

# Read the cells, the macros and both netlists
puts "$check: $session reading the cells at $corner"
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
puts "$check: $session reading $partition_netlist and $top_netlist"
read_verilog $partition_netlist
read_verilog $top_netlist
if {$timer eq "router"} {
  link_design -hier assens_kse
} else {
  link_design assens_kse
}

# Check the partition copies
# The linker gives every copy but the first a module of its own, named after the copy.
set partition_master kse_partition
set partition_copies {u_part0 u_part1 u_part2 u_part3}
set found_copies {}
foreach cell [get_cells * -filter "is_hierarchical == 1"] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] in [list $partition_master ${partition_master}_$name]} {
    lappend found_copies $name
  }
}
set found_copies [lsort $found_copies]
if {$found_copies ne $partition_copies} {
  stop "the top holds $partition_master as {$found_copies}, not as {$partition_copies}"
}

# Read the parasitics of the top and of each copy
proc read_parasitics {} {
  read_spef $::top_spef
  foreach copy $::partition_copies {
    read_spef -path $copy $::partition_spef
  }
}
puts "$check: $session reading $top_spef, and $partition_spef for each of $partition_copies"
read_parasitics

# Read the mode's constraints on the built trees
# The port delays count from the mean clock arrival, which needs the parasitics, and the port loads are
# only timed right once the parasitics are read again after them.
puts "$check: $session reading $sdc"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# Set the sign-off derates
# The macros have only a typical view, so they take twice the cells' derate. The top's constraints name
# only the input buffers, which would leave the partitions' register files at 5 %.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro $macros {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

if {$check ne "flat"} {
  return
}

# Count the drivers without parasitics
if {[catch {annotation_gaps} gaps]} {
  stop $gaps
}
lassign $gaps unannotated_list partial_list excused
set unannotated [llength $unannotated_list]
set partial [llength $partial_list]
puts "$check: $session $unannotated unannotated drivers, $partial partially annotated, [llength $excused] open spare outputs"
if {$unannotated || $partial} {
  set channel [open $out/$session.unannotated.txt w]
  puts $channel [join [concat $unannotated_list $partial_list] "\n"]
  close $channel
  puts [join [lrange [concat $unannotated_list $partial_list] 0 20] "\n"]
  lappend failures "[expr {$unannotated + $partial}] drivers without full parasitics, listed in $out/$session.unannotated.txt"
}

# Check the constraints
with_output_to_variable constraint_report {check_setup -verbose}
if {[catch {setup_warnings $constraint_report} warnings]} {
  stop $warnings
}
lassign $warnings left excused
if {[llength $left]} {
  puts $constraint_report
  lappend failures "check_setup is not clean"
}
if {$excused} {
  puts "$check: $session $excused spare flop clock pins are tied and unclocked"
}

# Measure slack over the whole design
set figures [dict create unannotated [expr {$unannotated + $partial}]]
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {![string is double -strict $worst] || abs($worst) > 1e-6} {
    stop "no $name path is timed (worst slack $worst)"
  }
  dict set figures ${name}_wns [picoseconds $worst]
  dict set figures ${name}_tns [picoseconds [sta::total_negative_slack_cmd $side]]
  puts "$check: $session $name worst slack [dict get $figures ${name}_wns] ps,\
    total negative [dict get $figures ${name}_tns] ps"
  if {$worst < 0} {
    lappend failures "$name slack [dict get $figures ${name}_wns] ps"
  }
}

# Record the registers that the port delays count from
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set reference [expr {[llength $words] == 4 ? [get_full_name [lindex $words 3]] : "the clock edge"}]
  dict set figures reference_[get_name $clock] $reference
  puts "$check: $session [get_name $clock] port delays count from $reference"
}

# Find the copies' pins and the top's own cells
# The clock inputs are known by name: sign-off's timer stops on the clock property of a hierarchical pin.
set partition_clock_ports {clk ring_clk}
set copy_inputs {}
set copy_outputs {}
foreach copy $partition_copies {
  foreach pin [get_pins $copy/*] {
    if {[file tail [get_full_name $pin]] in $partition_clock_ports} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend copy_inputs $pin
    } else {
      lappend copy_outputs $pin
    }
  }
}
set top_cells {}
set copy_cells {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  if {[string first / [get_full_name $cell]] < 0} {
    lappend top_cells $cell
  } else {
    lappend copy_cells $cell
  }
}
puts "$check: $session [llength $copy_inputs] input and [llength $copy_outputs] output pins on the copies,\
  [llength $top_cells] cells in the top"

# Time the paths across the copies' pins, and keep the worst of each kind
set crossings [list \
  into into [list -from [concat $top_cells [all_inputs]] -through $copy_inputs] \
  out_of "out of" [list -through $copy_outputs -to [concat $top_cells [all_outputs]]] \
  between between [list -from $copy_cells -through $copy_inputs]]
set paths_file $out/$session.paths.rpt
file delete $paths_file
foreach {kind label filters} $crossings {
  foreach {side name} {max setup min hold} {
    set ends [find_timing_paths {*}$filters -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      lappend failures "no $name path $label the partitions"
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    dict set figures ${kind}_$name [picoseconds [$worst slack]]
    puts "$check: $session $name $label the partitions [dict get $figures ${kind}_$name] ps,\
      [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    if {[$worst slack] < 0} {
      lappend failures "$name slack $label the partitions [dict get $figures ${kind}_$name] ps"
    }
    set channel [open $paths_file a]
    puts $channel "Worst $name path $label the partitions, $session"
    close $channel
    report_checks {*}$filters -path_delay $side -group_path_count 1 -sort_by_slack -fields {slew capacitance} \
      -digits 2 >> $paths_file
  }
}

# Keep the worst paths of each group
foreach {side name} {max setup min hold} {
  set channel [open $paths_file a]
  puts $channel "Worst $name paths of each group, $session"
  close $channel
  report_checks -path_delay $side -group_path_count 1 -fields {slew capacitance} -digits 2 >> $paths_file
}

# Write the figures and the verdict
set channel [open $out/$session.figures w]
dict for {key value} $figures {
  puts $channel "$key $value"
}
close $channel
if {[llength $failures]} {
  foreach failure $failures {
    puts "$check: $session FAIL: $failure"
  }
  exit 1
}
puts "$check: $session PASS"
