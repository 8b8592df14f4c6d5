# Top setup

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl
source $flow_lib/clock_tree.tcl
source $flow_lib/scan.tcl
source $flow_lib/top_clock.tcl
source $flow_lib/top_repair.tcl

set design assens_kse
set partition_master kse_partition
set buffer_master fakeram7_2048x39

read_platform $::env(CORNER)

# read the partition's timing view at each corner
# Each corner has a view of its own, written beside the partition's abstract, so the views are not among the
# libraries that serve every corner alike.
set partition_lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) */$partition_master.lef]
set partition_views {}
foreach corner $::env(CORNER) {
  set view [file join [file dirname $partition_lef] ${partition_master}_$corner.lib]
  if {[llength $::env(CORNER)] > 1} {
    read_liberty -corner $corner $view
  } else {
    read_liberty $view
  }
  lappend ::platform_libraries($corner) $view
  dict set partition_views $corner $view
}

# floorplan
# The outline is frozen at the figures that the plan derives from the partition's outline. The die margin and
# the upper partitions' offset are multiples of the row height and of the M4 pitch, so that the partitions stand
# on the top's tracks and their M4 pins line up.
set die_width 199.26
set die_height 199.26
set die_margin 4.32
set spine_width 69.012
set channel 8.1
set channel_limit 10.0
set partition_places {
  {4.32 4.32 R0}
  {4.32 103.68 R0}
  {134.136 103.68 MY}
  {134.136 4.32 MY}
}
set buffer_gap 5.0
set buffer_sides {west east}
set spine_utilization 0.5
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo_x 1.08
set macro_halo_y 0.54
set row_least 14.0

# pins
set north_groups {
  {s_ct_tvalid s_ct_tlast s_ct_tready s_ct_tdata*}
  {s_body_tvalid s_body_tlast s_body_tready s_body_tdata*}
}
set south_groups {
  {scan_en scan_mode scan_in*}
  {m_res_tvalid m_res_tlast m_res_tuser m_res_tready m_res_tdata*}
  {clk rst_n ring_clk ring_rst_n}
  {ring_in_valid ring_in_ready ring_in_data* ring_out_valid ring_out_data*}
  {scan_out*}
}
# The M7 straps run out to the die's edge, and 11 north pins placed on M7 lay under them, out of the
# router's reach, so the vertical pins stay on M5, whose straps end at the core.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# power grid and bumps
set bump_pitch 25.0
set bump_pad 15.0
set strap_pitch_m9 6.25
set strap_width_m9 1.6
set strap_pitch_m8 12.5
set strap_width_m8 1.6
set strap_pitch_m7 10.8
set strap_width_m7 0.544

# placement
set place_density 0.6
set untimed_excused {}

# scan
# Chains 44 to 48 take the top's core clock registers and chain 49 its ring clock registers. The partitions'
# chains 0 to 43 pass through the top.
set scan_chains {clk {44 45 46 47 48} ring_clk {49}}
set scan_max_length 400
set scan_band_rows 4
set port_buffer_cell BUFx4_ASAP7_75t_R
set scan_async_ports {rst_n ring_rst_n}

# clock tree
# Slew, skew and insertion are aims at the slow corner, as in the partition. The group broadcast registers and the
# top ring node share ports with the partitions, whose registers are balanced against them.
set clock_slew_aim 55
set clock_skew_aim 30
set clock_insertion_aim 350
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_trunk_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_leaf_buffers {BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_cluster_size 48
set clock_cluster_diameter 24
set clock_buffer_distance 120
set clock_ndr root_only
set clock_region_grid {3 2}
set clock_gate_cell ICGx8DC_ASAP7_75t_R
set clock_tap_reach 30
set clock_tap_buffers {BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set clock_delay_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set cts_layer M5
set buffer_clock_pin clk
set broadcast_registers {u_issue.grp_*/CLK}
set ring_registers {u_ring.*/CLK}

# timing repair
set hold_margin 5

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# fill
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# speed grade
# A speed grade's own values are read last, so that they replace these. The 1.06 GHz grade names none.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
