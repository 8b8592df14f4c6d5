# Hand-off parasitics

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# read the technology, the cells and the level's macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_def $::env(DEF_FILE)
source $platform/setRC.tcl

# extract with the kit's one set of rules, which serves every corner
# The layer settings above change how the wires are cut into segments; without them slack moved by 2 ps.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
puts "wrote $::env(SPEF_FILE)"
