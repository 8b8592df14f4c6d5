# Partition setup

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source $flow_lib/platform.tcl
source $flow_lib/stage.tcl
source $flow_lib/clock_tree.tcl
source $flow_lib/scan.tcl

set design kse_partition
set accumulator_master fakeregfile_128x64

read_platform $::env(CORNER)

# floorplan
# The outline is frozen at the figures that the plan derives for 56 % utilization at an aspect of 1.5. The core
# inside the margin is a whole number of sites and rows.
set utilization 0.56
set aspect_ratio 1.5

# Utilization is judged at the floorplan, as the synthesized netlist's cells and macros and any spare cells over
# the core, and must lie in this band. The frozen outline snaps the core to whole rows and sites, which moves the
# figure by well under half a point. The flow itself does not read the band.
set utilization_band {0.555 0.565}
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
set accumulator_edge_straps 0

# placement
# The placer packs the cells to 0.88 rather than spreading them over the core, which shortens the busy nets of the
# expanders and adders. From 0.66 to 0.87 the routed wire stays near 104 to 115 mm, and from 0.88 it falls to 97 mm.
set place_density 0.88
set untimed_excused {}

# scan
# Chains 0 to 8 take the core clock's registers and 9 and 10 the ring clock's. Each strip of a chain is
# walked in bands of four rows.
set scan_chains {clk {0 1 2 3 4 5 6 7 8} ring_clk {9 10}}
set scan_max_length 400
set scan_band_rows 4

# clock tree
# Slew, skew and insertion are aims at the slow corner, the slew at every clock pin, macro pins included. Of the
# clock gates, only ICGx8DC drives a 25 fF macro pin within that slew.
set clock_slew_aim 55
set clock_skew_aim 30
set clock_insertion_aim 220
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_trunk_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_leaf_buffers {BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_cluster_size 64
set clock_cluster_diameter 30
set clock_buffer_distance 40
set clock_ndr root_only
set clock_region_grid {2 3}
set clock_gate_cell ICGx8DC_ASAP7_75t_R
set clock_tap_reach 30
set clock_tap_buffers {BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set cts_layer M5
set accumulator_clock_pins {rclk wclk}
set accumulator_gates_fixed 0

# timing repair
set hold_margin 5
set hold_missed_only 0

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# fill
# Fillers carry only the rails, and each threshold flavour has its own, to match the implant of its
# neighbours. Decaps have M1 inside, which wires routed over the gaps could touch.
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# speed grade
# A speed grade's own values are read last, so that they replace these. The 1.06 GHz grade names none.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
