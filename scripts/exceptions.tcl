# Timing exceptions by endpoint

set level $::env(EXCEPTIONS_LEVEL)
set mode $::env(EXCEPTIONS_MODE)
set sdc $::env(EXCEPTIONS_SDC)
set sdc_label $::env(EXCEPTIONS_SDC_LABEL)
set crossings_file $::env(EXCEPTIONS_CROSSINGS)
set out $::env(EXCEPTIONS_OUT)
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set session $level.$mode
set corner SS
set_thread_count $::env(TIMING_THREADS)

# Stop the session where it cannot go on
proc stop {message} {
  puts "exceptions: $::session FAIL: $message"
  exit 1
}

proc say {message} {
  puts "exceptions: $::session $message"
}

# Check the inputs
set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach name [list INVBUF_${flavour}_${corner}_nldm_220122.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                  AO_${flavour}_${corner}_nldm_211120.lib.gz OA_${flavour}_${corner}_nldm_211120.lib.gz \
                  SEQ_${flavour}_${corner}_nldm_220123.lib] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
switch $level {
  kse_partition {
    set macro_lefs [list $platform/lef/fakeregfile_128x64.lef]
    lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
  }
  assens_kse {
    set macro_lefs [list $platform/lef/fakeram7_2048x39.lef $flow_dir/kse_partition/kse_partition.lef]
    lappend libraries $platform/lib/NLDM/fakeram7_2048x39.lib $flow_dir/kse_partition/kse_partition_$corner.lib
  }
  default {
    stop "unknown level $level"
  }
}
set netlist $flow_dir/$level/final.v
set spef $flow_dir/$level/${level}_$corner.spef
foreach file [concat $cell_lefs $macro_lefs $libraries $netlist $spef $sdc $crossings_file] {
  if {![file readable $file]} {
    stop "$file not found"
  }
}
file mkdir $out

# Read the crossings of the level's sign-off configuration
# Each entry is {scheme from to gated_by modes}.
set channel [open $crossings_file]
set crossings [read $channel]
close $channel
foreach entry $crossings {
  if {[llength $entry] != 5} {
    stop "$crossings_file holds an entry that is not {scheme from to gated_by modes}: $entry"
  }
}
say "[llength $crossings] crossings in $crossings_file"

# Read the cells, the netlist and its parasitics
say "reading $netlist at $corner"
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $level
read_spef $spef

# Parse one exception into its side and its path filters
proc parse_exception {command words} {
  set filters {}
  set setup 0
  set hold 0
  set value ""
  while {[llength $words]} {
    set words [lassign $words word]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        set words [lassign $words objects]
        lappend filters $word $objects
      }
      -setup {
        set setup 1
      }
      -hold {
        set hold 1
      }
      -ignore_clock_latency - -start - -end {
      }
      -comment {
        set words [lassign $words comment]
      }
      default {
        if {$value ne "" || [string match -* $word] || $command eq "set_false_path"} {
          error "$command takes $word, which this check does not follow"
        }
        set value $word
      }
    }
  }
  switch $command {
    set_max_delay {
      set side max
    }
    set_min_delay {
      set side min
    }
    set_multicycle_path {
      set side [expr {$hold ? "min" : "max"}]
    }
    set_false_path {
      set side [expr {$setup == $hold ? "min_max" : ($hold ? "min" : "max")}]
    }
  }
  return [list $side $filters]
}

# Record each exception as the constraints are read
# A false path takes its paths out of the timer, so it is read as a bound that keeps them: a minimum delay of 0
# for a hold exception and a maximum of 1 ms for a setup one. Neither relates the clocks, so paths between
# asynchronous clocks are counted without a common period.
set exceptions {}
proc record_exception {line command args} {
  lassign [parse_exception $command $args] side filters
  lappend ::exceptions [list $line $command $side $filters]
  if {$command ne "set_false_path"} {
    $command {*}$args
    return
  }
  if {$side in {min min_max}} {
    set_min_delay 0 -ignore_clock_latency {*}$filters
  }
  if {$side in {max min_max}} {
    set_max_delay 1e9 -ignore_clock_latency {*}$filters
  }
}

# Copy the constraints with each exception handed to the recorder, line for line
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
set copy $out/$session.sdc
set channel [open $copy w]
set number 0
foreach line $lines {
  incr number
  regsub {^(\s*)(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)(?=\s)} $line \
    "\\1record_exception $number \\2" line
  puts $channel $line
}
close $channel

# Read the mode's constraints on the built trees
# The port delays count from the mean clock arrival, which needs the parasitics, and the port loads are
# only timed right once the parasitics are read again after them.
say "reading $sdc_label"
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $spef
say "[llength $exceptions] exceptions"

# Name an object of a filter
proc object_name {object} {
  if {[catch {get_full_name $object} name]} {
    set name [get_name $object]
  }
  return $name
}

# Register or port behind a pin: the cell name without its synthesis suffix, or the pin where it is no register's
proc register_name {pin} {
  if {[string first / $pin] < 0} {
    return $pin
  }
  regexp {^(.*)/([^/]+)$} $pin -> instance port
  regsub {\$_[A-Za-z0-9_]+$} $instance "" register
  if {$register ne $instance} {
    return $register
  }
  return $pin
}

# Endpoint as a register, or as a register and pin where it is not the data input
proc endpoint_name {pin} {
  set register [register_name $pin]
  if {$register ne $pin && ![string match */D $pin]} {
    return $register/[lindex [split $pin /] end]
  }
  return $register
}

# Pattern of a configuration name, with [*] for any index and any bit indices after it
proc name_pattern {name} {
  set escaped [regsub -all {[][$^()+*?{}\\|.]} $name {\\&}]
  set pattern ^
  append pattern [string map [list {\[\*\]} {\[\d+\]}] $escaped] {(?:\[\d+\])*$}
  return $pattern
}

proc matches_any {name names} {
  foreach entry $names {
    if {[regexp [name_pattern $entry] $name]} {
      return 1
    }
  }
  return 0
}

proc all_match {starts names} {
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {![matches_any $start $names]} {
      return 0
    }
  }
  return 1
}

# Every register name, to find the second stage of a synchronizer
set register_names [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  regsub {\$_[A-Za-z0-9_]+$} $name "" register
  dict set register_names $register 1
}

# Find why one endpoint is excepted
# A first stage is the stage[0] register of a synchronizer instance (kse_sync, kse_reset_sync) that has a
# stage[1] behind it.
proc classify {register starts} {
  set first_stage 0
  if {[regexp {^(.*_sync)\.stage\[0\]((?:\[\d+\])*)$} $register -> instance bits]} {
    set first_stage [dict exists $::register_names $instance.stage\[1\]$bits]
  }
  foreach entry $::crossings {
    lassign $entry scheme from to gated_by modes
    if {[llength $modes] && $::mode ni $modes} {
      continue
    }
    switch $scheme {
      synchroniser {
        if {$first_stage && [all_match $starts $from]} {
          return "first stage of the synchronizer of [join $starts {, }]"
        }
      }
      reset {
        if {$first_stage && [all_match $starts $from]} {
          return "first stage of the reset synchronizer of [join $starts {, }]"
        }
      }
      qualified {
        set gate [expr {[llength $gated_by] ? ", gated by [join $gated_by {, }]" : ""}]
        if {[matches_any $register $to] && [all_match $starts $from]} {
          return "qualified bus from [join $from {, }]$gate"
        }
        if {[matches_any $register $from] && [all_match $starts $to]} {
          return "qualified bus, back to [join $from {, }]$gate"
        }
      }
    }
  }
  return ""
}

# Drop the end filters, so that the candidates can take their place
proc without_ends {filters} {
  set kept {}
  foreach {option objects} $filters {
    if {$option ni {-to -rise_to -fall_to}} {
      lappend kept $option $objects
    }
  }
  return $kept
}

# Fold bit indices that vary within a group into [*]
proc fold_groups {names} {
  set members [dict create]
  foreach name $names {
    dict lappend members [regsub -all {\[\d+\]} $name {[*]}] $name
  }
  set groups [dict create]
  dict for {folded group} $members {
    set index_lists [lmap name $group {regexp -all -inline {\[\d+\]} $name}]
    set position 0
    set pieces [split [string map [list {[*]} \x01] $folded] \x01]
    set label [lindex $pieces 0]
    foreach piece [lrange $pieces 1 end] {
      set values [lsort -unique [lmap indices $index_lists {lindex $indices $position}]]
      append label [expr {[llength $values] == 1 ? [lindex $values 0] : {[*]}}] $piece
      incr position
    }
    dict set groups $label $group
  }
  return $groups
}

set path_limit 100000
set start_limit 1000
set failures {}
set rows {}
foreach exception $exceptions {
  lassign $exception line command side filters
  set where $sdc_label:$line
  set described [join [lmap {option objects} $filters {
    concat $option [join [lmap object $objects {object_name $object}] " "]
  }] " "]

  # Find the endpoints
  set ends [find_timing_paths {*}$filters -path_delay $side -group_path_count $path_limit -endpoint_path_count 1]
  if {[llength $ends] >= $path_limit} {
    stop "$where reaches $path_limit endpoints or more, which this check does not list"
  }
  set endpoints [dict create]
  foreach end $ends {
    dict set endpoints [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]
  }
  say "$where $command ($side) $described: [dict size $endpoints] endpoints"
  lappend rows [list exception $where $command $side $described [dict size $endpoints]]

  # Find every start point of each endpoint that a crossing could hold
  set candidates {}
  set starts [dict create]
  dict for {pin start} $endpoints {
    set register [register_name $pin]
    dict set starts $pin [list [register_name $start]]
    set named 0
    foreach entry $crossings {
      lassign $entry scheme from to
      if {[matches_any $register [concat $from $to]] || [regexp {_sync\.stage\[0\]} $register]} {
        set named 1
      }
    }
    if {$named} {
      lappend candidates [get_pins $pin]
    }
  }
  if {[llength $candidates]} {
    set paths [find_timing_paths {*}[without_ends $filters] -to $candidates -path_delay $side \
      -group_path_count $path_limit -endpoint_path_count $start_limit -unique_paths_to_endpoint]
    set found [dict create]
    foreach path $paths {
      dict lappend found [get_full_name [get_property $path endpoint]] [register_name [get_full_name [get_property $path startpoint]]]
    }
    dict for {pin names} $found {
      if {[llength $names] >= $start_limit} {
        stop "$where: $pin has $start_limit paths or more, so its start points are not all listed"
      }
      dict set starts $pin [lsort -unique $names]
    }
  }

  # Classify each endpoint
  set classes [dict create]
  set register_starts [dict create]
  dict for {pin names} $starts {
    set register [endpoint_name $pin]
    set class [classify [register_name $pin] $names]
    if {$class eq ""} {
      lappend failures "$where: $pin is no crossing register (from [join $names {, }])"
      set class "none"
    }
    dict lappend classes $class $register
    dict set register_starts $register $names
  }

  # Group the endpoints of each class, with their start points
  foreach class [lsort [dict keys $classes]] {
    dict for {group members} [fold_groups [lsort [dict get $classes $class]]] {
      set sources [lsort -unique [concat {*}[lmap member $members {dict get $register_starts $member}]]]
      set source_groups [join [lmap {name names} [fold_groups $sources] {format "%s (%d)" $name [llength $names]}] ", "]
      say "  end $group: [llength $members], $class, from $source_groups"
      lappend rows [list end $where $group [llength $members] $class $source_groups]
    }
  }
}

# Write the rows for the tables
set channel [open $out/$session.tsv w]
foreach row $rows {
  puts $channel [join [concat [lindex $row 0] $level $mode [lrange $row 1 end]] \t]
}
close $channel

# Give the verdict
set unclassified [llength $failures]
foreach failure [lrange $failures 0 49] {
  say "FAIL: $failure"
}
if {$unclassified > 50} {
  say "FAIL: [expr {$unclassified - 50}] more endpoints in no crossing class"
}
if {$unclassified} {
  say "FAIL: $unclassified excepted endpoints in no crossing class"
  exit 1
}
say PASS
