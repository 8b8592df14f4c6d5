# Synthesis with gatesyn

set options [dict merge {macro {} blackbox {}} $argv]
foreach key {top out files sdc views cells} {
  if {![dict exists $options $key]} {
    error "synth.tcl: no $key; give top NAME out DIR files LIST sdc FILE views DIR cells TCL, and macro LIB or blackbox NAME where needed"
  }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
puts "synth: $top into $out"

# Libraries at the slow corner, RVT first for the units
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty [glob [dict get $options views]/asap7sc7p5t_SEQ_${flavour}_SS_*_scanview.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $library/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
}
foreach macro [dict get $options macro] {
  read_liberty $macro
}

# Approved cells only
source [dict get $options cells]
set_dont_use -quiet $dont_use_cells
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Wires of the process
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro [dict get $options macro] {
  read_lef $platform/lef/[file rootname [file tail $macro]].lef
}
flow_source $platform/setRC.tcl

# Registers as written
set_thread_count 4
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# Sources
set channel [open [dict get $options files]]
set sources [split [string trim [read $channel]]]
close $channel
set boxes {}
foreach box [dict get $options blackbox] {
  lappend boxes -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$sources

# Constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Build
synthesize -stages $out/stages -removed $out/removed.tsv

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -violators > $out/electrical.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

# Tie the scan inputs low until the layout stitches the chains
write_netlist $out/mapped.v
set channel [open $out/mapped.v]
set netlist [read $channel]
close $channel
set pattern {(\n[ \t]*SDF[HL]x[0-9]+_ASAP7_75t_(?:R|L|SL)[ \t]+(?:\\\S+|\S+)[ \t]*\()}
set count [regsub -all $pattern $netlist "\\1\n    .SE(1'b0),\n    .SI(1'b0)," netlist]
set channel [open $out/synth.v w]
puts -nonewline $channel $netlist
close $channel
puts "synth: $count scan flops tied in $out/synth.v"
