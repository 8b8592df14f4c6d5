# Partition power from annotated activity

set corner $::env(POWER_CORNER)
set library_dir $::env(LIBRARY_DIR)

# Read the cells of every threshold flavour at the corner, then the macros
foreach group {SIMPLE AO OA INVBUF SEQ} {
  foreach flavour {RVT LVT SLVT} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
    if {[llength $files] != 1} {
      puts "power: FAIL: [llength $files] Liberty files for $group $flavour at $corner"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro $::env(MACRO_LIBS) {
  read_liberty $macro
}

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Annotate registers and inputs, and let the analysis propagate the rest
read_saif -scope $::env(LEVEL) $::env(SAIF)
report_activity_annotation

report_power
report_power -format json > $::env(POWER_JSON)
