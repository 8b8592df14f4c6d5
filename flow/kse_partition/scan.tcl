# Partition scan chains

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/place.odb

# read the constraints with the scan enable free
# Both modes hold scan_en by case analysis, which leaves its net to the repairs unbuffered, so this stage
# reads a copy without that line and the enable gets its tree like any other net.
set channel [open $::env(SDC_FILE)]
if {![regsub -all -line {^\s*set_case_analysis\s+\S+\s+\[get_ports scan_en\]\s*$} [read $channel] "" constraints]} {
  error "$::env(SDC_FILE) holds no case analysis on scan_en"
}
close $channel
set scan_sdc $::env(RESULTS_DIR)/scan_enable_free.sdc
set channel [open $scan_sdc w]
puts $channel $constraints
close $channel
read_sdc $scan_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
apply_dont_use $::env(DONT_USE_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# stitch the chains by location
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
stitch_scan_chains $scan_chains scan_in scan_out scan_en $scan_max_length [expr {$scan_band_rows * $row_height}] \
  $::env(RESULTS_DIR)/chains.txt

# buffer the ports and the scan enable
# The branches to the ring's 48 clock gates come close to the slew limit once routed, and sign-off's extraction
# read 0.4 ps over it with a fifth kept in hand here, so 30 % is kept.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 30

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# report with the enable held again, as both modes hold it
read_sdc $::env(SDC_FILE)
check_stage $untimed_excused {}

write_stage scan
report_stage scan
