# Partition settings of the two-row derivative

# floorplan
# The outline is derived by scripts/derive_outline.py from the derivative's synthesized netlist with its spare
# groups at 56 % and an aspect of 1.5, as the product's was, and frozen with the derivative's RTL patch.
set die_width 55.512
set die_height 83.160

# spare cells
# The release 1.4 rules: groups beside the units where late fixes land, more where a register is beyond 30 um of
# one, all counted in the 56 % band. The worst path from res_tready, into the banks' read enables, is kept clear.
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

# power grid
# Add a strap pair at the start of the rows beside the banks, as the 1.2 GHz grade does. The macro grid takes out
# the core strap that falls in the banks' halo, and in the first pass a clock leaf buffer at the west end of such a
# row, fed through the rails from one end, gave a static drop of 0.417 % on VDD, over the 0.4 % share.
set accumulator_edge_straps 1
