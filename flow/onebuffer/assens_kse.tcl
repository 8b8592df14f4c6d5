# Top settings of the one-buffer derivative

# floorplan
# The partitions keep the product's outline, places in y and orientations. The spine holds the one buffer on
# its west side, mirrored so that its pins face the logic column to the east, and is the least even number of
# sites that holds the two gaps, the buffer with its halos and the 14 um column.
set die_width 176.796
set spine_width 46.548
set buffer_sides {west}
set partition_places {
  {4.32 4.32 R0}
  {4.32 103.68 R0}
  {111.672 103.68 MY}
  {111.672 4.32 MY}
}

# group issue
# The registers that broadcast each group to the four partitions stand in a fence at mid-height in the logic
# column. Left free, placement drew them up to the digit unit, 32 um above mid-height and beside the upper
# partitions' broadcast pins.
set issue_fence {u_issue.* grp_*}

# pins
# The ports keep the product's edges and order. The north edge's pins fit in the narrower spine as they stand,
# moved with the die's centre, and the south edge's, which spanned the product's whole spine, are spread over it.
source $flow_lib/pins.tcl
set pin_reference_def build/flow/assens_kse/floorplan.def

# spare cells
# The release 1.4 rules: two groups in the ring node, one by its packet registers and one by the register copies,
# one beside each unit where late fixes land, and more where a register of the spine is beyond 30 um of one.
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

# ports
# In the first layout of the top with its write queue, the clock tree stage's timing repair rebuffered
# ring_in_data[0] and left the port on a logic pin.
set keep_port_buffers 1

# repair budgets
# The flat design's port reference is a partition register, whose clock shares only the first 60 ps of the tree
# with the top's, and the router's timer captures each core clock output there 45.5 ps earlier at SS and 22 ps
# at FF than sign-off's timer does. The repair gives the outputs those 46 ps, so that they meet either reading.
set repair_constraints {
  set_output_delay {*}$clk_outside -max [expr {380 + 46}] [get_ports s_ct_tready]
  set_output_delay {*}$clk_outside -max [expr {515 + 46}] [get_ports s_body_tready]
  set_output_delay {*}$clk_outside -max [expr {425 + 46}] $result_out
}
