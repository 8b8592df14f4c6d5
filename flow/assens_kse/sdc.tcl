# Top standalone constraints

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/final.odb
read_spef $::env(RESULTS_DIR)/handoff.spef

# resolve the reference points on the built tree, over every corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# write the constraints with every number and reference pin resolved
# The timer names the first corner's library on each port driver. Drop it, so that every corner takes its own.
set sdc $::env(RESULTS_DIR)/[file tail $::env(SDC_FILE)]
write_sdc -no_timestamp $sdc
set channel [open $sdc]
set written [regsub -all -line {^(set_driving_cell) -library \S+} [read $channel] {\1}]
close $channel
if {[regexp -line {^\s*source\M} $written]} {
  error "$sdc sources another file"
}
set channel [open $sdc w]
puts -nonewline $channel $written
close $channel
puts "wrote $sdc, [regexp -all -line {^set_(input|output)_delay} $written] port delays"
