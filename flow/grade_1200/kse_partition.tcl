# Partition settings of the 1.2 GHz grade

# clock tree
# The banks' clock gates are tapped on the tree by arrival. Without a bound, one read gate was tapped 19 um from
# its net, straight on the wire, and its clock pin saw 82 ps of slew after routing.
set clock_tap_max_slew 45
