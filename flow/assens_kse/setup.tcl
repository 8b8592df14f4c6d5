# Top setup

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl

set design assens_kse
set partition_master kse_partition
set buffer_master fakeram7_2048x39

read_platform $::env(CORNER)

# floorplan
# The die margin is a multiple of the row height and of the M4 pitch, so that the partitions stand on the
# top's tracks and their M4 pins line up.
set die_margin 4.32
set channel_limit 10.0
set buffer_gap 5.0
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
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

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

# The partitions' scan chains are stitched after their first global placement, so until then their views
# have no arc to scan_out.
set untimed_excused {scan_out*}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
