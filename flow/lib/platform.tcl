# Platform and cell list

proc read_platform {corner} {
  set platform $::env(PLATFORM_DIR)
  set_thread_count $::env(NUM_CORES)

  # read technology, cells and macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }

  # read one corner's cells and the macros' only view
  foreach flavour {RVT LVT SLVT} {
    foreach name [list INVBUF_${flavour}_${corner}_nldm_220122.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                    AO_${flavour}_${corner}_nldm_211120.lib.gz OA_${flavour}_${corner}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${corner}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
  }
}

proc apply_dont_use {list_file} {
  set patterns {}
  set channel [open $list_file]
  foreach line [split [read $channel] "\n"] {
    lappend patterns {*}[string trim [regsub {#.*} $line ""]]
  }
  close $channel
  if {![llength $patterns]} {
    error "$list_file names no cells"
  }
  set_dont_use $patterns
  puts "dont_use: [llength $patterns] patterns from $list_file"
}
