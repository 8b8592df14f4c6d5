# Parasitic annotation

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
