Release 1.1
===========

Release 1.1 is commit ``49a1653``. It gates each memory's clock by its
access enable, builds both clock trees as ``doc/plan.rst`` (section Clock
trees) derives them, and recovers the power that release 1.0's sign-off
charged to idle memories and to the logic. It was signed off from a clean
clone of that commit, laid beside the project's own folder so that sign-off
compared the locked limits, testbench and cases (``signoff lock`` passed),
with ``build/`` empty at the start. The run used four threads a stage and a
sign-off run, and began on 2026-12-26 at 09:44 UTC.

Reason
------

Release 1.0's sign-off power on the sustained workload charged each
accumulator bank 5.85 mW and each input buffer 2.98 mW from their typical
views, almost all of it internal power at every clock edge whatever the
enables, while a partition's second bank is read only while it drains (96
reads a ciphertext against 24,576 cycles of accumulation) and both input
buffers are idle in most cycles. Each bank's ``rclk`` and ``wclk`` and each
input buffer's ``clk`` now pass through a clock gate in the memory wrapper,
enabled by the access enable that the macro samples at the same edge and
open in scan shift (commit ``3254166``).

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make function`` on the new RTL (``lock``, ``design``, ``bench``,
       ``coverage``, ``mutants`` at both levels), before the layout
     - PASS at both levels; the seven survivors of release 1.0 and no new
       one
     - 9.2 min
   * - ``make unit``, with the new memory-gate bench
     - 23 passed, 0 failed
     - part of CI
   * - ``make signoff``: both levels from the sources to GDS, ``signoff
       run`` on the partition and then the top, every own check with the
       clock-tree report and the hand-off read-back
     - SIGNOFF PASS at both levels (``record`` passed against
       ``runs/signoff.csv``), every own check passed
     - 44.5 min, 3.7 GB at most
   * - ``signoff run signoff/kse_partition.toml --release``
     - SIGNOFF PASS
     - 15.9 min
   * - ``signoff run signoff/assens_kse.toml --release``
     - SIGNOFF PASS
     - 20.2 min
   * - ``make handoff handoff-check``, after the release runs, so that the
       manifest names their reports
     - HANDOFF CHECK PASS; ``MANIFEST.rst`` names the commit with a clean
       tree and both release reports
     - 1.6 min
   * - ``.ci/run`` on a clean clone of the same commit, with an empty
       environment and ``HOME``
     - ``test: all checks passed``
     - 17.2 min

Each time is the wall clock from the run's start or the previous step's line
in the run's status log to the step's own line. The verdict lines are in
``runs/excerpts/release_1_1/``: ``*_signoff.txt`` for the runs of ``make
signoff``, ``*_release.txt`` for the release runs and ``own_checks.txt``
for the own checks, with ``handoff_manifest.rst``, a copy of the hand-off
set's manifest. ``signoff/pending`` is empty. The figures of the release
runs equal those of ``make signoff`` and of ``runs/signoff.csv``.

Power
-----

Sign-off's power on the same workload, in mW, at TT. Each macro counts its
view's power plus the specification's figure (3 mW a register file, 2 mW an
input buffer), and the top counts each partition at its own sign-off power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Goal
   * - ``kse_partition`` in all
     - 26.41
     - 19.92
     - at most 20.0
   * - ``assens_kse`` in all, four partitions included
     - 117.85
     - 86.17
     - at most 90.0
   * - partition macros (views and added)
     - 17.70
     - 11.59
     -
   * - partition combinational
     - 4.63
     - 4.52
     -
   * - partition sequential
     - 3.12
     - 3.01
     -
   * - partition clock network
     - 0.96
     - 0.81
     -
   * - partition internal, switching, leakage
     - 16.29, 3.85, 0.26
     - 9.97, 3.69, 0.26
     -
   * - top's own part: macros, combinational, sequential, clock
     - 9.96, 0.12, 1.27, 0.86
     - 4.31, 0.13, 1.28, 0.75
     -

By macro, the views' own power (the added figure aside):

.. list-table::
   :header-rows: 1

   * - Macro
     - Release 1.0
     - Release 1.1
   * - ``g_bank[0].u_bank.u_macro``
     - 5.856
     - 2.270
   * - ``g_bank[1].u_bank.u_macro``
     - 5.845
     - 3.316
   * - ``u_ibuf0.u_macro``
     - 2.982
     - 0.162
   * - ``u_ibuf1.u_macro``
     - 2.982
     - 0.151

The gating and the designed tree gave the partition 20.14 mW (run
trees-p2). The logic's cells
offered little more: swapping cells by slack saved under 0.05 mW each, and
the logic's power sits in the expanders' busy registers and XOR trees and in
the 2,790 register clock pins (``runs/power_logic.rst``). The last 0.22 mW
came from a trimmed set of hold buffers (0.03 mW), a packed placement at a
density of 0.88 that cut the wire from 115 to 98 mm (0.16 mW), and leaf
clusters of 64 sinks within 30 um (0.03 mW). The figures rest on the
macros' typical views, which charge every clock edge, so they are
estimates, and a memory that gated its own clock would save less than the
views show.

Clock trees
-----------

From ``make clock-tree`` on the final layouts (release 1.0 from the same
report run on its layout), in ps; insertion is at the registers, from the
clock port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - partition ``clk``: buffers, gates, levels
     - 114, 9, 6
     - 82, 13, 5
   * - partition ``clk`` insertion at SS, at FF
     - 202.3 to 219.6, 105.2 to 120.4
     - 182.9 to 202.1, 97.6 to 112.5
   * - partition ``clk`` macro clock pins at SS
     - on the register tree
     - 185.2 to 198.8
   * - partition ``clk`` skew at SS, FF
     - 17.6, 15.2
     - 19.2, 15.3
   * - partition, largest sink slew at SS (aim)
     - 41.6 (45)
     - 47.7 (55)
   * - top ``clk``: buffers, gates, levels
     - 128, 10, 10
     - 108, 12, 8
   * - top ``clk`` insertion at SS, at FF
     - 349.7 to 356.4, 191.4 to 200.0
     - 322.4 to 336.5, 177.9 to 188.4
   * - top input buffers' clock pins at SS
     - on the register tree
     - 323.4 to 330.3
   * - top ``clk`` skew at SS, FF
     - 18.3, 11.8
     - 14.1, 12.9
   * - top, largest sink slew at SS (aim)
     - 47.2 at ``u_ibuf0.u_macro/clk`` (45, over it)
     - 49.6 (55)

Each macro gate is an ``ICGx8DC`` tapped by arrival (review finding
R1.1-1); with an ``ICGx1`` put back on a bank's ``wclk`` the report fails at
288.5 ps (``make clock-tree-test``). The partitions' clock pins at the top
each sit behind a ``BUFx12f`` chosen on the global routes, which brings the
partitions' registers within 0.5 to 9.8 ps of the group broadcast registers.

Slack and drop
--------------

Slack in ps, from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kse_partition``, 1.0 / 1.1
     - ``assens_kse``, 1.0 / 1.1
   * - setup, functional, SS
     - +36.3 / +44.7
     - +78.2 / +82.1
   * - setup, functional, TT / FF
     - +131.2, +167.1 / +132.2, +170.7
     - +202.0, +266.0 / +184.9, +242.4
   * - setup, shift, SS / TT / FF
     - +564.6, +700.0, +770.3 / +614.8, +728.4, +788.6
     - +536.9, +674.7, +739.8 / +541.6, +676.7, +741.3
   * - hold, both modes, SS / TT / FF
     - +15.8, +12.0, +9.1 / +25.9, +15.1, +8.3
     - +30.6, +19.0, +10.2 / +30.1, +14.5, +9.0
   * - static IR drop, VDD / VSS (share)
     - 0.389%, 0.348% / 0.273%, 0.275% (0.4%)
     - 0.90%, 1.23% / 0.682%, 0.919% (1.6%)

Flat timing reads setup +39.3 ps at SS and hold +6.3 ps at FF in the
functional mode (release 1.0: +35.7 and +9.1), and +541.6 and +6.3 ps in
shift. No level loses more than 2.8 ps of setup at SS or hold at FF against
release 1.0. The group broadcast into the partitions (``make digit-skew``)
keeps at least +266.3 ps of setup at SS and +65.1 ps of hold at FF (release
1.0: +313.4 and +75.2). Its hold is 10.1 ps lower because each partition's
clock pin now sits behind a ``BUFx12f``, which clocks the partitions' port
registers later, and its setup moved with the top's new placement.

Before the partitions' clock pins were balanced, the top passed sign-off
(top-signoff-9 in ``runs/runs.rst``), but flat timing read setup +28.2 ps at
SS and hold +2.7 ps at FF, and the hand-off check failed: the top on the
partitions' views read the output budgets 16 ps (SS) and 27 ps (FF) above
flat timing. The shorter partition tree had left the partitions' registers
15 ps (SS) and 8 ps (FF) before the top's.

Pictures
--------

The pictures in ``doc/img/`` are drawn from this run's layouts with the
macros' and partitions' outlines named and, at the top, the bump sites
(``flow/lib/picture.py``).

.. image:: ../doc/img/assens_kse_routed.png
   :width: 360

.. image:: ../doc/img/kse_partition_routed.png
   :width: 240

What was not checked
--------------------

- The memories' timing views are typical only, so every slack through them
  and every power figure is an estimate.
- The layout flow's shift scenes read the kit's sequential Liberty, which
  leaves the registers behind a clock gate untimed with ``scan_en`` high, so
  the flow repairs no shift hold path behind a gate; sign-off, flat timing
  and the hand-off check time them.
- The memory gates' enables are checked by the unit bench
  (``tests/unit/kse_memory_gate_tb.sv``); sign-off's mutant draw did not
  fall on them, and no formal proof was run.
- The partition's power lies 0.08 mW under its goal; neighbouring placement
  densities gave 19.96 to 20.03 mW.

Figures against the previous release
------------------------------------

The targets that the tables above leave out, against release 1.0. Release
1.1's figures come from part-release-2 and
top-release-2 and the own checks of the same clone's ``make signoff``
(``runs/excerpts/release_1_1/``), release 1.0's from part-release-1 and
top-release-1 (``runs/release_1_0.rst``). Where two figures are given, the
first is the partition's and the second the top's. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.0
     - Release 1.1
     - Run
   * - Throughput
     - one group per 96 cycles per partition
     - 96.00 cycles
     - 96.00 cycles
     - bench run ``workload``
   * - Placed cells (synthesized)
     - about 22,000 a partition, 9,000 at the top
     - 16,327 (15,034), 8,533 (6,162)
     - 16,042 (15,030) at ``GROUP_ROWS`` = 4, 8,440 (6,166)
     - sign-off ``placement``, ``size``
   * - Placed cells in all
     - about 97,000
     - 73,841
     - 72,608
     - four partitions and the top
   * - SLVT share, final netlists
     - at most 28% per level
     - 0.9%, 1.8%
     - 0.4%, 2.0%
     - ``make final-cells``
   * - Approved cells only
     - every level
     - no barred instance
     - no barred instance
     - ``make final-cells``
   * - Partition utilization
     - 56%
     - 55.93% at the floorplan, 59.1% routed without fill (not judged)
     - 55.85% at the floorplan, 58.5% routed without fill (not judged)
     - ``make flow-check``, ``make layout-check``
   * - Outlines
     - frozen, partition at most 5,549 um2 with aspect 1.5, top at most
       39,705 um2, channels at most 10 um
     - 60.804 x 91.260 um (5,549.0 um2, aspect 1.501), 199.26 x 199.26 um
       (39,704.5 um2), channels 8.1 um
     - the same
     - sign-off ``goals``, ``make layout-check``
   * - Flat timing, func: setup at SS, hold at FF
     - no negative slack
     - +35.7, +9.1
     - +39.3, +6.3
     - ``make flat-timing``
   * - Flat timing, shift: setup at SS, hold at FF
     - no negative slack
     - +536.8, +9.1
     - +541.6, +6.3
     - ``make flat-timing``
   * - Group broadcast: least setup at SS and hold at FF, capture clock
       spread at SS and FF
     - one cycle from the same registers, spread not judged
     - +313.4, +75.2, 17.6, 9.9
     - +266.3, +65.1, 24.3, 23.1
     - ``make digit-skew``
   * - Coverage, lines and branches
     - 90%
     - 100% and 100%, 99.6% and 99.5%
     - the same
     - sign-off ``coverage``
   * - Mutants, all and control
     - 85% of 30, 70% of 20 in control
     - 90% and 95%, 93.3% and 95%
     - the same
     - sign-off ``mutants``
   * - Crossings
     - every crossing has its scheme
     - pass at both levels
     - pass at both levels
     - sign-off ``crossings``
   * - Timing exceptions
     - each covers crossing registers only
     - 3,828 and 260 excepted endpoints
     - 3,828 and 260 excepted endpoints
     - ``make exceptions``
   * - Scan
     - at most 400 flops a chain, every chain shifts
     - 11 chains a partition (longest 265), 50 in the block (longest 347,
       at the top)
     - the same
     - ``make flow-check-scan``, ``make scan-shift``
   * - No unknown control output after reset
     - every level
     - pass
     - pass in four states and from random starts
     - ``make reset-x``
   * - ECO stage
     - nothing left to repair
     - nothing to repair at either level
     - nothing to repair, no cell or net changed
     - ``build/flow/*/eco.rpt``, sign-off ``frozen``
   * - Hand-off set: worst slack against sign-off's, top on the views
       against flat timing
     - every view, read back
     - within 1.12 ps, within 5.1 ps
     - within 0.92 ps, within 9.5 ps
     - ``make handoff-check``
   * - DRC, routing
     - no marker beyond a stock block's
     - 0 at both levels
     - 0 at both levels
     - sign-off ``drc``, ``routing``
   * - Sign-off
     - SIGNOFF PASS at every level
     - PASS
     - PASS at both levels, with the power goals
     - ``runs/excerpts/release_1_1/``
