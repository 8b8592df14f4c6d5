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
