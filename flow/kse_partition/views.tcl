# Partition timing views

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/final.odb

# read the constraints without port drivers
# write_timing_model counts the clock port's driver into every arc, so the views are written without them.
set channel [open $::env(SDC_FILE)]
set constraints [regsub -all -line {^\s*set_driving_cell\M.*$} [read $channel] ""]
close $channel
set view_sdc $::env(RESULTS_DIR)/views_$::env(CORNER).sdc
set channel [open $view_sdc w]
puts $channel $constraints
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# time this corner on the final layout's extracted parasitics
# The kit has one set of extraction rules, so every corner's view reads the same file.
read_spef $::env(RESULTS_DIR)/handoff.spef
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$::env(CORNER) $::env(RESULTS_DIR)/${design}_$::env(CORNER).lib
