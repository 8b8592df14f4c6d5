# Top settings of the 1.2 GHz grade

# pins
# The grade drops into the 1.06 GHz grade's place, so its top takes that grade's pins, shape for shape. Pins placed
# from the grade's own netlist stood in another order along the spine's edges.
source $flow_lib/pins.tcl
set pin_reference_def build/flow/assens_kse/floorplan.def

# spare cells
# The ring node holds two groups, one by its packet registers and one by the register copies, since a late change
# to the registers lands there. More groups are added where a register of the spine is beyond 30 um of one.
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
  {ring_output {u_ring.ring_out*} 110.0 4.32 130.0 14.04}
}
set spare_path_ports {}
lappend untimed_excused spare_*
