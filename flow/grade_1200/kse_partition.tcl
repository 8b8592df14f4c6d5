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

# Hold the banks' clock gates at their macro pins once they are tapped. In release 1.3 the repair after the tree
# moved the read gates 18 and 12 um towards their enable logic, away from the taps that were placed beside the pins.
# The extra clock wire does not scale with the corner, so rclk came out late at FF against the port's reference
# register, and the hold padding on ren_in that this called for cost twice its delay at SS.
set accumulator_gates_fixed 1

