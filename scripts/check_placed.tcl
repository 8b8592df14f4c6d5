# Placed database checks

source [file join [file dirname [info script]] .. flow lib platform.tcl]

read_platform SS
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

# Read the constraints; check_placed.sh fails on every object that a pattern misses
puts "check: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Find unconstrained endpoints
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set untimed 0
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    set excused 0
    foreach pattern $::env(EXCUSED_ENDPOINTS) {
      if {[string match $pattern $pin]} {
        set excused 1
      }
    }
    if {!$excused} {
      incr untimed
      puts "check: untimed endpoint $pin"
    }
  }
}
puts "check: $untimed unconstrained endpoints"
if {$untimed} {
  lappend failures "unconstrained endpoints"
}

# Check every macro: placed, fixed, inside the core, on the grid, apart from the others
set grid [expr {round(0.001 * $units)}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach {x y} [$inst getLocation] {
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros"

# Check that every supply pin is on its net and every net reaches its pins
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# Check legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Write the placed netlist for the equivalence check
write_verilog $::env(NETLIST_OUT)
puts "check: wrote $::env(NETLIST_OUT)"

foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures]} {
  puts "check: FAIL, [llength $failures] problems"
  exit 1
}
puts "check: PASS"
