# Partition timing views

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/place.odb

# read the constraints without port drivers
# write_timing_model counts the clock port's driver into every arc, so the views are written without them.
set channel [open $::env(SDC_FILE)]
set constraints [regsub -all -line {^\s*set_driving_cell\M.*$} [read $channel] ""]
close $channel
set view_sdc $::env(RESULTS_DIR)/views_$::env(CORNER).sdc
set channel [open $view_sdc w]
puts $channel $constraints
close $channel
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$::env(CORNER) $::env(RESULTS_DIR)/${design}_$::env(CORNER).lib
