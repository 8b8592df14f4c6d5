# Platform and cell list

proc read_platform {corners} {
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

  # read each corner's cells and the macros' only view
  # With several corners, the macros' typical view serves at each of them.
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files {}
    foreach flavour {RVT LVT SLVT} {
      foreach name [list INVBUF_${flavour}_${corner}_nldm_220122.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                      AO_${flavour}_${corner}_nldm_211120.lib.gz OA_${flavour}_${corner}_nldm_211120.lib.gz \
                      SEQ_${flavour}_${corner}_nldm_220123.lib] {
        lappend files $platform/lib/NLDM/asap7sc7p5t_$name
      }
    }
    lappend files {*}$::env(ADDITIONAL_LIBS)
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
    set ::platform_libraries($corner) $files
  }
}

# Time a second mode at every corner, beside the first mode's scenes
proc add_mode_scenes {mode sdc_file} {
  read_sdc -mode $mode $sdc_file
  foreach corner [array names ::platform_libraries] {
    define_scene ${mode}_$corner -mode $mode -liberty $::platform_libraries($corner)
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
