# Top settings of the two-row derivative

# floorplan
# The outline is derived by scripts/derive_outline.py from the derivative's partition outline, with the product's
# margin, spine and alignment step, and frozen with the derivative's RTL patch.
set die_width 188.676
set die_height 184.680
set channel 9.72
set partition_places {
  {4.32 4.32 R0}
  {4.32 97.2 R0}
  {128.844 97.2 MY}
  {128.844 4.32 MY}
}

# pins
# The ports keep the product's edges and order: each takes its place in the product's top, moved with the spine
# and, on the north edge, with the die's height.
source $flow_lib/pins.tcl
set pin_reference_def build/flow/assens_kse/floorplan.def

# spare cells
# The ring node holds two groups, one by its packet registers and one by the register copies. More groups are
# added where a register of the spine is beyond 30 um of one.
set spare_sites {
  {ring_node {u_ring.a* u_ring.n* u_ring.p* u_ring.r*}}
  {register_copies {u_ring.status_copy*}}
  {control {u_control.*}}
  {ingress {u_ingress.*}}
  {digit {u_digit.*}}
  {group_issue {u_issue.*}}
  {body_mac {u_body.*}}
  {result_mux {u_result.*}}
}
set spare_max_groups 16
set spare_reach 30
set spare_guard 3
set spare_blocked {}

# The ring's output stage stands in a fence below the east input buffer, beside its port. Its registers lie on a
# path from partition 3's ring pins to the port of equal length wherever they sit along it, and the placer can leave
# them on partition 3's west edge, by the 5 um channel that holds no rows, where no spare group reaches them.
set register_fences {
  {ring_output {u_ring.ring_out*} 105.0 4.32 123.0 8.37}
}
set spare_path_ports {}
lappend untimed_excused spare_*
