# Partition setup

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl

set design kse_partition
set accumulator_master fakeregfile_128x64

read_platform $::env(CORNER)

# floorplan
set utilization 0.56
set aspect_ratio 1.5
set core_margin 1.08
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Keep-outs are cut from the rows. The 2.16 um on the pin side leave room for the wires to the 210
# accumulator pins: with 1.08 um the global routes there reached 116 % of what detailed routing can fill,
# with 2.16 um 107 %. Hold buffers for the accumulator inputs still fit just beyond it.
set macro_halo_x 2.16
set macro_halo_y 0.54

# pins
set pin_layer M4
set pin_spacing 0.48

# power grid
set supply_pin_layer M6

# placement
set place_density 0.66
set untimed_excused {}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
