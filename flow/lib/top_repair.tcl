# Top repair budgets

# Read the functional constraints with the settings' repair budgets added, for a stage's timing repair only
# A level's settings can name lines that tighten a port's budget. The stage repairs against them and then reads
# the constraints as written again, so that every check and every written file sees the constraints alone.
proc read_repair_constraints {} {
  if {![info exists ::repair_constraints]} {
    return
  }
  set channel [open $::env(SDC_FILE)]
  set constraints [read $channel]
  close $channel
  set budgeted $::env(RESULTS_DIR)/repair.func.sdc
  set channel [open $budgeted w]
  puts $channel $constraints
  puts $channel "# repair budgets of the level's settings"
  puts $channel [string trim $::repair_constraints]
  close $channel
  read_sdc -mode func $budgeted
  puts "repair: functional constraints with the budgets [string trim $::repair_constraints]"
}

proc read_constraints_as_written {} {
  if {[info exists ::repair_constraints]} {
    read_sdc -mode func $::env(SDC_FILE)
  }
}
