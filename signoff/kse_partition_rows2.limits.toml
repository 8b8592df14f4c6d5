# Assens-KSE partition, two-row derivative: limits from the specification, at G = 2
kind = "block"
kit = "asap7"
cells = 22000                    # twice the 11,000-cell estimate at G = 2

[timing]
max_delay_ns = 0.943             # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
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

# outline at the derivative's freeze: 55.674 x 83.430 um, sized for 56% utilization
[[goal]]
figure = "die_area_um2"
max = 4645.0
