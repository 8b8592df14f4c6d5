# Timer reports with open spare cells

# Drivers that lack full parasitics, as {unannotated partial excused}
# A spare cell's output has no net until an ECO takes it, so it has no wire to annotate and is excused.
proc annotation_gaps {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
    error "report_parasitic_annotation not parsed: $text"
  }
  set lists {unannotated {} partial {} excused {}}
  set section {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
      set section [expr {$partly ne "" ? "partial" : "unannotated"}]
      continue
    }
    if {$line eq ""} {
      continue
    }
    if {$section eq ""} {
      error "report_parasitic_annotation not parsed at '$line'"
    }
    if {$section eq "unannotated" && [regexp {(^|/)spare_[^/]+/[^/]+$} $line]
        && [get_nets -quiet -of_objects [get_pins $line]] in {{} NULL}} {
      dict lappend lists excused $line
    } else {
      dict lappend lists $section $line
    }
  }
  return [list [dict get $lists unannotated] [dict get $lists partial] [dict get $lists excused]]
}

# Warnings of check_setup, leaving out the spare flops' tied clocks
# A spare flop's clock is tied low, which keeps it off the tree, so the timer lists it as unclocked.
proc setup_warnings {report} {
  set warnings {}
  set current {}
  foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: (.*)$} $line -> text]} {
      if {[llength $current]} {
        lappend warnings $current
      }
      set current [list $text]
    } elseif {[llength $current] && [regexp {^\s+(\S+)$} $line -> pin]} {
      lappend current $pin
    } else {
      error "check_setup not parsed at '$line'"
    }
  }
  if {[llength $current]} {
    lappend warnings $current
  }
  set left {}
  set excused 0
  foreach warning $warnings {
    set pins [lrange $warning 1 end]
    set spares [lsearch -all -inline -regexp $pins {(^|/)spare_g[0-9]+_sdfh[0-9]/CLK$}]
    if {[regexp {unclocked register/latch pins} [lindex $warning 0]] && [llength $pins]
        && [llength $spares] == [llength $pins]} {
      incr excused [llength $pins]
    } else {
      lappend left $warning
    }
  }
  return [list $left $excused]
}
