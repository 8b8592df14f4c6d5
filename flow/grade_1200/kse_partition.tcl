# Partition settings of the 1.2 GHz grade

# clock tree
# The banks' clock gates are tapped on the tree by arrival. Without a bound, one read gate was tapped 19 um from
# its net, straight on the wire, and its clock pin saw 82 ps of slew after routing.
set clock_tap_max_slew 45

# Size the banks' clock gates in SLVT. The path from res_tready to a read gate's enable was the partition's worst
# at SS (+1.7 ps in sign-off), and most of it is the RVT gate's 138 ps setup time.
set clock_gate_cell ICGx8DC_ASAP7_75t_SL

# Try the bank gates' taps on more nets and behind more buffer sizes. With the 1.06 GHz grade's reach and three
# buffer sizes, bank 1's read and write gates came out 38 ps apart at SS after routing, over the 30 ps skew aim.
set clock_tap_reach 45
set clock_tap_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}

# spare cells
# The groups stand beside the units where late fixes land, and two more go where registers of the ring node's
# configuration are still beyond reach. The accumulator control's group also serves the group port registers. Eight
# groups take 19.4 um2, which holds cells, macros and spares over the core inside the 56 % band. The worst path from
# res_tready, into the banks' read enables, is kept clear.
set spare_sites {
  {expander_0 {{g_coeff\[0\].u_expander.*}}}
  {expander_1 {{g_coeff\[1\].u_expander.*}}}
  {mac_0 {{g_coeff\[0\].g_lane*} {g_coeff\[0\].u_adder.*}}}
  {mac_1 {{g_coeff\[1\].g_lane*} {g_coeff\[1\].u_adder.*}}}
  {accumulator_control {u_ctrl.* group_*}}
  {ring_node {u_ring.*}}
}
set spare_max_groups 8
set spare_reach 30
set spare_guard 3
set spare_blocked {}
set spare_path_ports {res_tready}
lappend untimed_excused spare_*

# Hold the banks' clock gates at their macro pins once they are tapped. In release 1.3 the repair after the tree
# moved the read gates 18 and 12 um towards their enable logic, away from the taps that were placed beside the pins.
# The extra clock wire does not scale with the corner, so rclk came out late at FF against the port's reference
# register, and the hold padding on ren_in that this called for cost twice its delay at SS.
set accumulator_gates_fixed 1

# timing repair
# Pad only the ends that miss the hold margin, and ask 2 ps more of them than the 1.06 GHz grade does. By default
# the repair also keeps slack in hand at ends that already meet the margin. In release 1.3 the route stage found 3
# ends under it and put in 145 hold buffers, and 157 of the 376 that stayed sat beside the banks. On a port path,
# such as res_tready to ren_in or scan_in to SI, every ps of padding at FF costs about 2.1 ps of setup at SS.
# Detailed routing then takes 0.5 to 6.6 ps from the worst hold, and the 2 ps cover part of it.
set hold_margin 7
set hold_missed_only 1

# Keep 10 ps of setup where the ECO pads hold. In a trial the ECO mended 2.5 ps of hold at ren_in by sizing the
# buffer that drives the 50 um wire to it from BUFx6f in SLVT down to BUFx2 in RVT, and setup fell from 25.0 to
# 5.2 ps. With the setup kept, it put in two buffers and left 12.4 ps.
set eco_setup_margin 10

# power grid
# Add a strap pair at the start of the rows beside the banks. The macro grid takes out the core strap that would
# fall in the banks' halo, so the first 2.9 um of each of those rows were fed from one end only, through the
# 18 nm rails. A clock leaf buffer of 21 uW on such a row end gave the worst static drop in release 1.3.
set accumulator_edge_straps 1
