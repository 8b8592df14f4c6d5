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
set spare_path_ports {}
lappend untimed_excused spare_*
