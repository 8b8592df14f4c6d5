# Assens-KSE partition, 1.2 GHz grade: limits from the specification, at 833 ps
kind = "block"
kit = "asap7"
cells = 44000                    # twice the 22,000-cell estimate

[timing]
max_delay_ns = 0.833             # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.4                # the partition's share of the 2% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# outline of the 1.06 GHz grade, 60.804 x 91.260 um, kept so that this grade drops in
[[goal]]
figure = "die_area_um2"
max = 5549.0
