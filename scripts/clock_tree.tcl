# Clock tree report

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set flow_dir $::env(FLOW_DIR)
set sdc $::env(CLOCK_SDC)
set report_file $::env(CLOCK_REPORT)
set slew_aim $::env(CLOCK_SLEW_AIM)
set platform $::env(PLATFORM_DIR)
set session "$level $corner"
set_thread_count $::env(TIMING_THREADS)

# Stop the session where it cannot go on
proc stop {message} {
  puts "clock-tree: $::session FAIL: $message"
  exit 1
}

proc say {message} {
  puts "clock-tree: $::session $message"
}

# Check the inputs
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach name [list INVBUF_${flavour}_${corner}_nldm_220122.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                  AO_${flavour}_${corner}_nldm_211120.lib.gz OA_${flavour}_${corner}_nldm_211120.lib.gz \
                  SEQ_${flavour}_${corner}_nldm_220123.lib] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
set partition_master kse_partition
set partition_view {}
switch $level {
  kse_partition {
    set macro_master fakeregfile_128x64
  }
  assens_kse {
    set macro_master fakeram7_2048x39
    set partition_view $flow_dir/$partition_master/${partition_master}_$corner.lib
    lappend libraries $partition_view
  }
  default {
    stop "unknown level $level"
  }
}
lappend libraries $platform/lib/NLDM/$macro_master.lib
set database $flow_dir/$level/final.odb
set spef $flow_dir/$level/${level}_$corner.spef
foreach file [concat $libraries $database $spef $sdc] {
  if {![file readable $file]} {
    stop "$file not found"
  }
}
if {![string is double -strict $slew_aim]} {
  stop "slew aim '$slew_aim' is not a number"
}
source [file join [file dirname [info script]] .. flow lib top_clock.tcl]

source [file normalize [file join [file dirname [info script]] .. flow lib timer_checks.tcl]]

# Read the cells, the layout and its parasitics
say "reading $database and $spef"
foreach library $libraries {
  read_liberty $library
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Check that every driver has its parasitics
if {[catch {annotation_gaps} gaps]} {
  stop $gaps
}
lassign $gaps unannotated partial excused
if {[llength $unannotated] || [llength $partial]} {
  puts [join [lrange [concat $unannotated $partial] 0 20] "\n"]
  stop "[llength $unannotated] drivers without parasitics and [llength $partial] partially annotated"
}

# Sort a master into the kinds that a clock tree holds
set kinds [dict create]
proc kind_of {master} {
  set name [$master getName]
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$name eq $::partition_master} {
    set kind partition
  } elseif {$name eq $::macro_master} {
    set kind macro
  } elseif {$cell eq ""} {
    set kind unknown
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  } else {
    set kind logic
  }
  dict set ::kinds $name $kind
  return $kind
}

proc timer_pin {term} {
  set name [[$term getInst] getName]/[[$term getMTerm] getName]
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    stop "the timer has [llength $pins] pins named $name"
  }
  return $pins
}

proc output_of {inst} {
  set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
  if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
    stop "[$inst getName] ([[$inst getMaster] getName]) has no single connected output"
  }
  lindex $outputs 0
}

# Insertion of the clock's rising edge at a pin, midway between early and late
# A pin below an odd number of inverters sees that edge fall.
proc insertion {pin inverted} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    stop "no arrival of the clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Walk one clock's tree from its port
# A clock gate is a tree cell with a level of its own, and the walk goes on from its gated output. Each tree
# cell is {level kind master name}, each sink {kind pin insertion slew driver level}.
proc walk_tree {clock port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "clock $clock has no port $port"
  }
  set tree [dict create elements {} sinks {} gates {}]
  set todo [list [list [$bterm getNet] 0 0 port]]
  set seen [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry net level inverted driver
    if {[dict exists $seen [$net getId]]} {
      stop "the tree of $clock reaches [$net getName] twice"
    }
    dict set seen [$net getId] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      set kind [kind_of $master]
      set name [$inst getName]
      set pin [timer_pin $term]
      switch $kind {
        buffer - inverter {
          set next [expr {$level + 1}]
          dict lappend tree elements [list $next $kind [$master getName] $name]
          lappend todo [list [[output_of $inst] getNet] $next [expr {$inverted ^ ($kind eq "inverter")}] $name]
        }
        gate {
          if {![get_property $pin is_clock]} {
            stop "the tree of $clock reaches $name at [get_full_name $pin], which is not its clock input"
          }
          set next [expr {$level + 1}]
          dict lappend tree elements [list $next gate [$master getName] $name]
          dict lappend tree gates [list [get_full_name $pin] [insertion $pin $inverted] [get_property $pin slew_max]]
          lappend todo [list [[output_of $inst] getNet] $next $inverted $name]
        }
        register - macro - partition {
          if {![get_property $pin is_clock]} {
            stop "the tree of $clock reaches [get_full_name $pin] ([$master getName]), which is not a clock pin"
          }
          dict lappend tree sinks [list $kind [get_full_name $pin] [insertion $pin $inverted] \
            [get_property $pin slew_max] $driver $level]
        }
        default {
          stop "the tree of $clock reaches $name ([$master getName]), which is no buffer, inverter, clock gate or sink"
        }
      }
    }
  }
  return $tree
}

proc extremes {entries} {
  set sorted [lsort -real -index 1 $entries]
  list [lindex $sorted 0] [lindex $sorted end]
}

# Report each clock
set channel [open $report_file w]
puts $channel "clock-tree report $level $corner"
puts $channel "database $database"
puts $channel "parasitics $spef"
puts $channel "constraints $sdc"
puts $channel "slew_aim $slew_aim"
set walked [dict create]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1 || [get_ports -quiet [get_full_name [lindex $sources 0]]] eq ""} {
    stop "clock $clock does not come from one port"
  }
  set port [get_full_name [lindex $sources 0]]
  set tree [walk_tree $clock $port]
  set sinks [dict get $tree sinks]
  set elements [dict get $tree elements]
  say "$clock from port $port: [llength $elements] tree cells, [llength $sinks] sinks"
  puts $channel "clock $clock port $port"

  # count the tree cells by level and cell
  set counts [dict create]
  foreach element $elements {
    lassign $element depth kind master
    dict incr counts [list $depth $kind $master]
  }
  foreach key [lsort -integer -index 0 [lsort -index 2 [dict keys $counts]]] {
    puts $channel "tree $clock level [lindex $key 0] [lindex $key 1] [lindex $key 2] [dict get $counts $key]"
  }

  # count the sinks by kind and by driver
  if {![llength $sinks]} {
    stop "clock $clock has no sinks"
  }
  set drivers [dict create]
  set by_kind [dict create register {} macro {} partition {}]
  set depths [dict create register {} macro {} partition {}]
  foreach sink $sinks {
    lassign $sink kind pin time slew driver depth
    dict lappend by_kind $kind [list $pin $time $slew]
    dict lappend depths $kind $depth
    dict incr drivers $driver
    dict set walked $pin 1
  }
  foreach kind {register macro partition} {
    set count [llength [dict get $by_kind $kind]]
    if {$count} {
      puts $channel "sinks $clock $kind $count depth [tcl::mathfunc::min {*}[dict get $depths $kind]] to\
        [tcl::mathfunc::max {*}[dict get $depths $kind]]"
    } else {
      puts $channel "sinks $clock $kind 0"
    }
  }

  # count sinks per leaf, by the leaf's kind
  set leaf_counts [dict create buffer {} inverter {} gate {}]
  foreach element $elements {
    lassign $element depth kind master name
    if {[dict exists $drivers $name]} {
      dict lappend leaf_counts $kind [dict get $drivers $name]
    }
  }
  foreach kind {buffer inverter gate} {
    set counts [dict get $leaf_counts $kind]
    if {[llength $counts]} {
      puts $channel [format "leaves %s %s %d least %d most %d mean %.1f" $clock $kind [llength $counts] \
        [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
        [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]]
    } else {
      puts $channel "leaves $clock $kind 0"
    }
  }
  puts $channel "leaves $clock port [expr {[dict exists $drivers port] ? [dict get $drivers port] : 0}]"
  foreach entry [dict get $tree gates] {
    dict set walked [lindex $entry 0] 1
  }

  # report insertion at each kind of pin
  foreach {kind entries} [list {*}$by_kind gate [dict get $tree gates]] {
    if {![llength $entries]} {
      puts $channel "insertion $clock $kind none"
      continue
    }
    lassign [extremes $entries] least most
    puts $channel [format "insertion %s %s least %.1f at %s most %.1f at %s" $clock $kind \
      [lindex $least 1] [lindex $least 0] [lindex $most 1] [lindex $most 0]]
  }

  # add the tree inside each partition from its view
  set skew_entries [concat [dict get $by_kind register] [dict get $by_kind macro]]
  foreach entry [dict get $by_kind partition] {
    lassign $entry pin time slew
    set block_pin [lindex [split $pin /] end]
    lassign [block_tree_path $partition_view $block_pin $slew] inside_min inside_max
    puts $channel [format "inside %s %s port %.1f registers least %.1f most %.1f" $clock $pin $time \
      [expr {$time + $inside_min}] [expr {$time + $inside_max}]]
  }

  # report skew over the register and macro pins
  # The partitions' registers stay out of the top's skew, because their views give the tree inside with its
  # derates. The partition's own report judges that tree.
  if {[llength $skew_entries]} {
    lassign [extremes $skew_entries] least most
    puts $channel [format "skew %s %.1f from %s to %s" $clock [expr {[lindex $most 1] - [lindex $least 1]}] \
      [lindex $least 0] [lindex $most 0]]
  } else {
    puts $channel "skew $clock none"
  }

  # report the largest slew at a sink and every sink over the aim
  set slews [lsort -real -decreasing -index 3 $sinks]
  lassign [lindex $slews 0] kind pin time slew
  puts $channel [format "slew %s %.1f at %s" $clock $slew $pin]
  foreach sink $slews {
    lassign $sink kind pin time slew
    if {$slew <= $slew_aim} {
      break
    }
    puts $channel [format "over %s %.1f at %s" $clock $slew $pin]
  }
  if {[llength [dict get $tree gates]]} {
    lassign [lindex [lsort -real -decreasing -index 2 [dict get $tree gates]] 0] pin time slew
    puts $channel [format "gate_slew %s %.1f at %s" $clock $slew $pin]
  }
}

# Check that the walk found every register clock pin
# A spare flop's clock is tied low on its group's tie net, which keeps it off the tree.
set missed {}
set tied 0
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  set name [get_full_name $pin]
  if {[dict exists $walked $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[regexp {(^|/)spare_g[0-9]+_sdfh[0-9]/CLK$} $name] && $net ni {{} NULL}
      && [regexp {^spare_g[0-9]+_lo$} [file tail [get_full_name $net]]]} {
    incr tied
  } else {
    lappend missed $name
  }
}
if {[llength $missed]} {
  stop "[llength $missed] register clock pins lie off the clock trees, such as [lrange $missed 0 4]"
}
if {$tied} {
  say "$tied spare flop clock pins are tied low, off the trees"
}
say "[dict size $walked] sinks and clock gate inputs walked, and no register clock pin missed"
puts $channel end
close $channel
say "report in $report_file"
say PASS
