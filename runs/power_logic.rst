Partition logic power
=====================

Release 1.0's sign-off gives the partition 26.4 mW on the sustained
workload, of which 17.70 mW are the two accumulator banks and 8.70 mW the
logic (combinational 4.63, sequential 3.12, clock network 0.96). With each
bank's clocks gated by its access enable the partition comes to about
20.7 mW, against a target of 20.0 mW, so about 0.8 mW was sought from the
logic without touching the RTL or the testbench. This record gives where
the logic's power goes, what each change to the layout saved, and the step
that the flow takes from it.

Method
------

Every figure below is sign-off's power script rerun in the router's timer
on a copy of a layout: typical libraries, the banks' views as sign-off
adjusts them, sign-off's port loads, and the activity that sign-off
recorded in its gate-level simulation of the workload, set pin by pin. On
release 1.0's ``final.odb`` with sign-off's ``TT.spef`` this gives sign-off's
figures back: 20.405 mW before the 3 mW a bank that sign-off adds, and
every instance within 0.001 uW of ``power/instances.tsv``, with no pin left
without activity. Each candidate was made on a copy of ``final.odb`` and
timed in both modes with the flow's per-corner parasitics, setup at SS and
hold at FF. The wires are those of the release, so the timing is
approximate. On these parasitics the unchanged release shows setup
+35.7 ps and hold +9.1 ps (sign-off: +36.3 and +9.1).

Where the power goes
--------------------

Internal power is 4.88 mW, switching 3.82 mW and leakage 0.006 mW, so
threshold voltage has nothing to offer at the typical corner. Of the
switching power, about 1.45 mW charges wires and 2.41 mW charges pins.
Combinational cells are assigned to the registers in their fan-out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (mW)
     - Logic (mW)
     - Total (mW)
   * - expander 0
     - 1.19
     - 1.52
     - 2.71
   * - expander 1
     - 1.19
     - 1.51
     - 2.70
   * - clock tree and clock gates
     - 
     - 
     - 0.96
   * - adder 0
     - 0.27
     - 0.64
     - 0.91
   * - adder 1
     - 0.27
     - 0.63
     - 0.90
   * - drivers of the banks' inputs
     - 
     - 0.28
     - 0.28
   * - control
     - 0.11
     - 0.05
     - 0.16
   * - lanes, ring and the rest
     - 0.08
     - 0.01
     - 0.09

The expanders hold two thirds of it. Their state registers (576 bits,
1.62 mW) and keystream registers (256 bits, 0.61 mW) change on about half
of the cycles, as the cipher makes them, and feed the XOR trees that carry
most of the 1.52 mW of XOR2x2. The restart registers (576 bits) have their
clock gated off in the workload and still take 0.145 mW, because the scan
chains run through them and their SI pins follow the state registers. The
write data from the adders' result registers reaches both banks through
chains of two to four buffers and inverters, most of them hold buffers, because
the banks' views ask for 50 ps of hold on ``wdata_in``, and several of them
pad paths that meet hold without them.

.. list-table::
   :header-rows: 1

   * - Cell
     - Instances
     - Power (mW)
     - Internal (mW)
     - Switching (mW)
   * - SDFHx1
     - 2,624
     - 2.70
     - 2.05
     - 0.65
   * - XOR2x2
     - 2,376
     - 1.52
     - 0.81
     - 0.71
   * - INVx1
     - 2,630
     - 0.65
     - 0.09
     - 0.56
   * - SDFHx2
     - 154
     - 0.39
     - 0.23
     - 0.17
   * - AND2x2
     - 1,094
     - 0.37
     - 0.24
     - 0.13
   * - AO32x1
     - 860
     - 0.36
     - 0.13
     - 0.23
   * - BUFx16f (clock tree)
     - 36
     - 0.34
     - 0.11
     - 0.23
   * - hold buffers (BUFx2, BUFx4)
     - 575
     - 0.21
     - 
     - 

The registers' clock pins alone take about 0.87 mW (SDFHx1 spends about
0.35 fJ on each clock edge at 20 ps of slew), whatever their data does. The
inverters' power is mostly the switching of the nets they drive, which
would stay with any other driver. The 1,073 inverters behind register
outputs take 0.48 mW, of which only 0.08 mW (their own internal power and
input pins) would go if synthesis kept the complement in the registers.

Candidates
----------

The Liberty tables decide the XOR swap. At the typical corner, 20 ps input
slew and 2 fF load, XOR2x2 spends about 0.36 fJ of internal energy on each
output transition and XOR2x1 about 0.24 fJ, but XOR2x1's inputs are
1.52 fF against 0.92 and 0.97 fF. The 0.57 fF more on each input costs
0.14 fJ on every transition of that input at 0.7 V, and in an XOR an
input that changes alone always changes the output, so the smaller internal energy
is paid back on the driving nets. The measurements agree: all swaps save
0.33 mW of internal power and add 0.31 mW of switching. Picking only the
instances where the tables and the recorded activity give a saving leaves
0.04 mW, and the heavier inputs slow the paths that drive them.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Cells changed
     - Saving (mW)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Verdict
   * - none (release 1.0)
     - 
     - 
     - +35.7
     - +9.1
     - 
   * - XOR2x2 and XNOR2x2 to x1, all
     - 2,848
     - 0.024
     - -6.5
     - +9.1
     - rejected
   * - the same where x1 costs less per toggle and the output has 20 ps of setup slack
     - 1,414
     - 0.041
     - +15.5
     - +9.1
     - rejected
   * - SDFHx2 to SDFHx1, all
     - 154
     - 0.007
     - +29.0
     - +8.7
     - rejected
   * - clock buffers BUFx24 and BUFx16f to BUFx12f
     - 40
     - 0.046
     - +35.7
     - +9.2
     - rejected, clock pin slew 49.3 ps at SS against the tree's 45 ps
   * - ``repair_timing -recover_power 100``
     - 0
     - 0
     - +35.7
     - +9.1
     - no effect on the routed layout
   * - hold buffers that the wires made needless taken out
     - 279 removed
     - 0.052
     - +35.7
     - +7.1
     - chosen

Threshold voltage was not tried, since leakage is 6 uW in all. Synthesis
restricted to XOR2x1 would land near the first row, and dropping the
inverters behind the registers (0.08 mW at most, as above) would give up
the same polarity that the equivalence check relies on.

The flow step
-------------

``trim_hold_buffers`` in ``flow/lib/power.tcl`` takes out each hold buffer
whose removal leaves hold slack above the margin by a guard, most slack
first, and repairs hold only if the worst slack then falls below the
margin. The repair is left out otherwise, because the router's hold repair
also pads ends that meet the margin (428 of them after the trim on release
1.0's layout, with 236 new buffers) and would put the buffers back.

You call it in ``flow/kse_partition/route.tcl`` right after the
``repair_timing`` on the global routes and before ``detailed_placement``,
inside the incremental global route, so that the changed nets are routed
again with the rest:

.. code-block:: tcl

   repair_timing -setup -hold -hold_margin $hold_margin
   source $flow_lib/power.tcl
   trim_hold_buffers hold* $hold_margin 8

The margin is the flow's own 5 ps. The guard of 8 ps covers the step from
global routes to extracted wires: with a guard of 2 ps the route stage took
out 285 of 616 buffers, and hold at FF then came to +0.2 ps on the
extracted wires. The clock tree stage was not tried, since its wires are
estimated from placement alone.

Flow runs
---------

Both runs below start from the present netlist, with the banks' clocks
gated, and go through the ECO stage and fill with ``make flow-final``.
They were priced as above with each run's own extraction
(``handoff.spef``). The activity is still release 1.0's, and 18,860 pins
of the new netlist have none recorded, nearly all of them on synthesized
cells whose names now stand for other cells, so they take the activity
that the timer propagates to them. The figures
are good for the difference between the runs, not for the partition's
total. The ECO stage had nothing to repair in either run.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers at the end
     - Logic power (mW)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - without the step
     - 616
     - 8.530
     - +42.6
     - +7.5
   * - step with a guard of 2 ps
     - 331
     - 8.472
     - +42.3
     - +0.2
   * - step with a guard of 8 ps
     - 464
     - 8.488
     - +41.8
     - +7.2

The step with the 8 ps guard saves 0.04 mW and costs 0.3 ps of hold. The
router's own timer gives +46.2 and +8.0 ps without the step, and +46.9 and
+7.6 ps with it.

Outcome
-------

Sizing and buffering give far less than the 0.8 mW sought. Everything
found here that keeps timing adds up to about 0.05 mW, the step above
included, because the logic's power follows from what the workload makes
the registers do: 2,790 clock pins and the expanders' state and keystream
registers, which change on half of the cycles, with their XOR trees. The
target needs a change elsewhere, for example in the RTL or in how sign-off
charges the banks. Not checked here: sign-off on a layout with the step,
and the step at the top level.

Placement and clock tree
------------------------

With each bank's clocks gated by its access enable and the clock tree built
as designed, sign-off gives the partition 20.14 mW on the workload, of
which 11.58 mW are the banks (6.0 mW added by sign-off and 5.58 mW from
their views). The target is 20.0 mW. Each candidate below was taken
through the whole flow to fill, extracted as the hand-off set is, and
priced with sign-off's power script in the router's timer. Only the
synthesized cells' outputs and the input ports take the recorded activity,
and the timer carries it through the cells that layout adds, because those
cells' names are reused by other cells in a new layout. On the unchanged
layout this gives 20.141 mW against sign-off's 20.140 mW. The static drop
is sign-off's solver rerun on each layout at its priced power.

The placer spread the 56% of cells over the core at a target density of
0.66, and the routed wire came to 115 mm. Wire carries 1.42 mW of the
3.80 mW of switching power, most of it on the expanders' state, keystream
and XOR nets. A denser placement shortens those nets, but between 0.70 and
0.87 the wire stays between 104 and 113 mm and the power moves by less
than the run-to-run spread. From 0.88 the placer packs the cells and the
wire falls to 97 mm:

.. list-table::
   :header-rows: 1

   * - Density
     - Routed wire (mm)
     - Partition (mW)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Drop, VDD (%)
   * - 0.66
     - 115.2
     - 20.111
     - +47.3
     - +7.5
     - 0.39
   * - 0.78
     - 107.1
     - 20.034
     - +57.8
     - +6.2
     - 0.26
   * - 0.80
     - 106.1
     - 20.018
     - +59.9
     - +6.9
     - 0.29
   * - 0.82
     - 104.2
     - 20.044
     - +42.3
     - +9.5
     - 0.27
   * - 0.85
     - 104.0
     - 20.039
     - +44.5
     - +8.7
     - 0.27
   * - 0.88
     - 97.3
     - 19.955
     - +36.7
     - +9.4
     - 0.29
   * - 0.90
     - 97.1
     - 19.990
     - +52.3
     - +6.1
     - 0.33
   * - 0.92
     - 97.0
     - 20.002
     - +46.0
     - +5.3
     - 0.34

Every row has the hold buffer trim and 48 sinks a leaf. The drop falls
rather than rises. At 0.66 its peak is at an accumulator gate's tap buffer
beside the banks, and in the sign-off run below it is at a hold buffer at
(11.9, 31.1) um. Routing was clean in every run.
At 0.88 the tree's insertion delay rose to 229 to 237 ps, over the 220 ps
aim, so the leaf clusters were widened to 64 sinks within 30 um
(``doc/plan.rst``, section Clock trees), which takes it to 193 to 206 ps and
the clock network from 0.84 to 0.81 mW.

The hold buffer trim still pays on this layout, though less than on
release 1.0's: at 0.88 with 64 sinks a leaf it takes out 64 of 416 hold
buffers and saves 0.023 mW, with hold at FF +7.5 ps against +7.3 ps without
it. A guard of 4 ps takes out 132 buffers but saves only 0.005 mW more,
because the extra buffers sit on nets that seldom toggle.

.. list-table::
   :header-rows: 1

   * - Step
     - Partition (mW)
     - Clock network (mW)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Drop, VDD (%)
   * - clock tree as designed, sign-off
     - 20.140
     - 0.892
     - +48.0
     - +7.5
     - 0.386
   * - hold buffer trim
     - 20.111
     - 0.893
     - +47.3
     - +7.5
     - 0.39
   * - density 0.88
     - 19.955
     - 0.843
     - +36.7
     - +9.4
     - 0.29
   * - leaf clusters of 64 within 30 um
     - 19.924
     - 0.806
     - +39.3
     - +7.5
     - 0.27
   * - the same, sign-off
     - 19.924
     - 0.806
     - +44.7
     - +8.3
     - 0.273

Slack in the middle rows is the router's timer on the hand-off extraction.
The last row is ``signoff run signoff/kse_partition.toml --only
timing,power,ir``, which passed every check that it ran::

   PASS  slack        36 of 36 items passed, 82 s
   PASS  clocks       16 of 16 items passed, 155 s
   PASS  power        4 of 4 items passed, 184 s
   PASS  ir           2 of 2 items passed, 229 s
   figures: power_mw=19.924 period_ns=0.943 setup_slack_ns=0.04472 hold_slack_ns=0.008314

Sign-off splits the 19.924 mW into internal 9.97, switching 3.69 and
leakage 0.26 mW, or sequential 3.01, combinational 4.52, clock 0.81 and
macros 11.59 mW. Wire capacitance at TT fell from 19.88 to 17.60 pF. The
drop is 0.273% of VDD and 0.275% of VSS, and the register clock slew at TT
33.5 ps.

Rejected
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Candidate
     - Partition (mW)
     - Reason
   * - density 0.80 without routability-driven placement
     - 20.266
     - 107 leaves and 1.03 mW of clock network; no change at 0.90
   * - density 0.88, placement not timing-driven
     - 19.845
     - an accumulator gate's clock input at 67.9 ps of slew, against the 55 ps aim, and hold at FF +2.2 ps
   * - leaf clusters of 32 within 20 um
     - 20.035
     - more clock network (0.91 mW)
   * - leaf clusters of 48 within 18 um
     - 20.037
     - 67.0 ps at an accumulator gate's clock input
   * - leaf clusters of 80 within 36 um
     - 19.954
     - insertion 250 to 259 ps, over the aim
   * - leaf buffers from BUFx6f
     - 19.929
     - 61.7 ps at an accumulator gate's clock input
   * - scan chains stitched shorter
     - 
     - not tried, since the chains' links add 3.9 mm of wire and about 0.03 mW in all

Outcome and limits
~~~~~~~~~~~~~~~~~~

The partition meets the 20.0 mW target with 0.076 mW to spare, short of
the 0.1 mW margin that was wanted. The margin is thin because the figure
depends on where the packed placement lands. With 64 sinks a leaf,
densities of 0.86, 0.87, 0.89 and 0.90 give 20.022, 20.027, 19.998 and
19.957 mW, and at 0.89 and 0.90 the insertion delay reaches 221 and 223 ps,
so a change to the netlist can move the result across the target. Of the
partition's 19.92 mW, 11.59 mW are the banks and 0.26 mW leakage, which the
layout does not change. The 2,790 register clock pins and the expanders'
busy registers with their XOR trees set most of the rest, as the earlier
sections show. The 352 hold buffers left take 0.08 mW, and the trim keeps
them because hold needs them. No placement setting tried here shortened
the wire below 95 mm. Not checked here: the full sign-off with
every check, the top level with the new partition views, and whether the
packed placement keeps its wire after a netlist change.
