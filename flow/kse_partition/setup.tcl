# Partition setup

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl
source $flow_lib/scan.tcl

set design kse_partition
set accumulator_master fakeregfile_128x64

read_platform $::env(CORNER)

# floorplan
# The outline is frozen at the figures that the plan derives for 56 % utilization at an aspect of 1.5. The core
# inside the margin is a whole number of sites and rows.
set utilization 0.56
set aspect_ratio 1.5
set die_width 60.804
set die_height 91.260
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

# scan
# Chains 0 to 8 take the core clock's registers and 9 and 10 the ring clock's. Each strip of a chain is
# walked in bands of four rows.
set scan_chains {clk {0 1 2 3 4 5 6 7 8} ring_clk {9 10}}
set scan_max_length 400
set scan_band_rows 4

# clock tree
# Sign-off holds clock pins to 60 ps of slew at the typical corner; the tree aims at 45 ps at the slow one so
# that routing leaves it under 60 there too. Registers at the ports must stay within 47 ps (5 % of the period)
# of the mean arrival.
set cts_layer M5
set cts_max_slew 45
set cts_max_skew 30
set accumulator_clock_pins {rclk wclk}

# timing repair
set hold_margin 5

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# fill
# Fillers carry only the rails, and each threshold flavour has its own, to match the implant of its
# neighbours. Decaps have M1 inside, which wires routed over the gaps could touch.
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
