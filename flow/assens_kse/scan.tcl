# Top scan chains

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/place.odb

# read the constraints with the scan enable free
# Both modes hold scan_en by case analysis, which leaves its net to the repairs unbuffered, so this stage
# reads a copy without that line and the enable, which also feeds the four partitions, gets its tree.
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

# stitch the top's own chains by location
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
stitch_scan_chains $scan_chains scan_in scan_out scan_en $scan_max_length [expr {$scan_band_rows * $row_height}] \
  $::env(RESULTS_DIR)/chains.txt

# buffer the ports and the scan enable
estimate_parasitics -placement
buffer_ports

# give each reset port one kept input buffer
# Placement's repair buffers the synchronizer's side of the port net but cannot move the do-not-touch bypass
# cell, so buffer_ports leaves such a port wired straight to it. Keep the buffer, so that no later repair
# takes it away again.
foreach port {rst_n ring_rst_n} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name ${port}_input -net_name ${port}_buffered
    set loads [$net getITerms]
  }
  if {[llength $loads] != 1} {
    error "$port meets [llength $loads] pins after its input buffer"
  }
  [[lindex $loads 0] getInst] setDoNotTouch 1
}
repair_design -slew_margin 20

# keep every port's own buffer, where the settings ask for it
# The clock tree stage's timing repair can take a port's buffer out while it rebuffers the port's net, and leave
# the port wired to a logic pin, which sign-off refuses. A kept buffer can still be rebuffered behind.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set kept 0
  set others {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set terms [[[$block findBTerm [get_full_name $port]] getNet] getITerms]
    set inst [[lindex $terms 0] getInst]
    if {[llength $terms] == 1 && [get_property [get_cells [$inst getName]] is_buffer]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr kept
      }
    } else {
      lappend others [get_full_name $port]
    }
  }
  puts "scan: kept $kept port buffers; [llength $others] ports meet other pins: $others"
}

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# report with the enable held again, as both modes hold it
read_sdc $::env(SDC_FILE)
check_stage $untimed_excused -dont_require_terminals

write_stage scan
report_stage scan
