Partition power estimate
========================

The partition's power was estimated from the activity of the testbench's
sustained workload (``+test=workload +case=sustained``: n = 256, l = 4, five
key switches back to back, ``m_res_tready`` high), annotated on the
partition's final netlist with its extracted parasitics. The figure answers
review finding R3, because the M8 and M9 mesh of the top is sized from it.
You repeat the run with ``make power-estimate``, which takes about two
minutes.

Method
------

The window runs from the end of the first result to the end of the fifth,
which is four whole key switches in the steady state (4 x 24,576 cycles,
92.70 us). A wrapper (``tests/power/power_window.sv``) instantiates the
testbench unchanged, marks the end of every result and stops the second pass
at the end of the window. The activity of ``u_part0`` is recorded by the
simulator over the window. The workload passed in both simulations below,
with one group every 96.00 cycles.

Two activities were annotated on the same netlist:

- netlist: the testbench ran with all four partitions as their final
  netlist, with cell models written from the kit's Liberty, so every pin of
  every cell (63,628 pins) carries its own recorded toggles. The simulation
  has no delays, so glitches are not counted.
- RTL: the testbench ran on the RTL, and each register of the netlist took
  the activity of the RTL signal of its name (2,784 of 2,790 registers; the
  six stages of the two synchronizers are arrays that the activity file
  leaves out). The analysis then propagates activity through the logic as if
  its inputs were independent. That gives a mean of 1.27 transitions per
  cycle at the cells' outputs, and more than 3 at 1,733 of them, against
  0.38 in the netlist's own simulation, where no output changes more than
  once a cycle. This figure is therefore a pessimistic bound.

The registers toggle on 19.5% of the cycles on average, the same in both
(0.2064 and 0.2068 transitions per ns). The expanders' state and keystream
registers and the adders' registers change on about half the cycles (the
carry registers on 39%), while the 1,472 key, IV, restart and configuration
registers hold still. No statistical activity was needed.

Power was analysed at TT (0.7 V, 25 C) and at SS (0.63 V, 100 C), each
with the parasitics written for it and the functional constraints. The
register files are counted at 3 mW each, as the requirements state for
them, in place of the 5.85 mW each that their own typical Liberty gives.

Results
-------

Figures are in mW, for one partition. The outline is 60.80 x 91.26 um
(0.005549 mm2).

.. list-table::
   :header-rows: 1

   * - Activity
     - Corner
     - Sequential
     - Combinational
     - Clock
     - Internal
     - Switching
     - Leakage
     - Cells
     - Macros
     - Total
     - W/mm2
   * - netlist
     - TT
     - 3.40
     - 5.03
     - 1.02
     - 5.23
     - 4.22
     - 0.006
     - 9.45
     - 6.00
     - 15.45
     - 2.78
   * - netlist
     - SS
     - 2.69
     - 4.00
     - 0.81
     - 4.17
     - 3.27
     - 0.054
     - 7.50
     - 6.00
     - 13.50
     - 2.43
   * - RTL
     - TT
     - 4.28
     - 15.50
     - 1.02
     - 12.12
     - 8.69
     - 0.006
     - 20.80
     - 6.00
     - 26.80
     - 4.83
   * - RTL
     - SS
     - 3.39
     - 12.30
     - 0.81
     - 9.68
     - 6.71
     - 0.054
     - 16.50
     - 6.00
     - 22.50
     - 4.06

The estimate is 15.5 mW per partition at TT, 2.8 W/mm2, of which the two
register files are 6 mW. It lies below the plan's 20 to 24 mW, which was
taken for a larger outline (0.0069 mm2). Note that the measured outline is
20% smaller, so the plan's 24 mW would be 4.3 W/mm2 on it. The pessimistic
bound, 26.8 mW, lies 12% above the 24 mW that the top's first power run
assumed for each partition. The check passes while the TT figure from the
netlist's own activity stays within 24 mW.

What is estimated
-----------------

- Glitch power is not counted. The expanders' XOR trees and the carry-save
  trees can add a good share to the combinational 5.0 mW. A timed simulation
  with the routed delays was tried and dropped: it covered 55 of the 125 us
  in 25 minutes and applied only 32,214 of 257,586 delay arcs, because most
  arcs of the delay file are conditional and the written cell models have
  no conditional paths.
- The register files' 3 mW each is the requirements' figure. Their own
  Liberty is typical only and gives almost twice that.
- The activity comes from one workload case. The masks are keystream and
  the accumulators hold sums of random products, so their registers change
  on half the cycles whatever the ciphertext. Gaps between key switches
  would only lower the figure.
- Leakage is read from the kit's Liberty at each corner. At 100 C the SS
  figure is about nine times the TT one, and both are small.
