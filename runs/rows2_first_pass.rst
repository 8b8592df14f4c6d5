Two-row derivative first pass
=============================

The derivative runs release 1.4's newest function (ECO 1 and ECO 2) at
``GROUP_ROWS`` = 2 and 943 ps, as levels ``kse_partition_rows2`` and
``assens_kse_rows2`` (``doc/plan.rst``, section Release 1.5). Its first
pass took both levels from synthesis to GDS on the flow's scripts with the
derivative's settings (``flow/rows2/``), through sign-off and the own
checks. This record gives what the pass found and what it led to.

Runs
----

.. list-table::
   :header-rows: 1

   * - Id
     - What
     - Commit
   * - rows2-layout-1
     - ``make rows2-flow``: synthesis, outlines, both levels to GDS in 3.7
       minutes at four threads
     - ``e2be89f`` (the layout is the same at ``39878a5``: the flow was run
       again there and gave the same slack and the same picture)
   * - rows2-signoff-1
     - ``signoff run`` on both levels, before the derivative's model and
       bench patches, so the bench still read the product's cases at G = 4
     - ``e2be89f``
   * - rows2-checks-1
     - ``make rows2-checks``: the own checks on rows2-layout-1
     - ``3fb6feb``
   * - rows2-signoff-2
     - ``signoff run`` on both levels with the bench and cases at G = 2,
       on rows2-layout-1
     - ``39878a5``
   * - rows2-ir-trial-1
     - ``signoff run --only ir`` on the partition laid out again with a strap
       pair beside the banks, in a folder of its own
     - ``845ffa1``
   * - rows2-layout-2
     - ``make rows2-flow`` with the strap pair, both levels laid out again
     - ``845ffa1``
   * - rows2-checks-2
     - ``make rows2-checks`` on rows2-layout-2
     - ``aa28bb8``
   * - rows2-signoff-3
     - ``signoff run --record`` on both levels of rows2-layout-2, which wrote
       their rows of ``runs/signoff.csv``
     - ``aa28bb8``

Cells and outlines
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - synthesized cells (sign-off ``size``), estimate
     - 11,138, 11,000
     - 6,009, 9,000
   * - placed cells, spares counted
     - 12,090, of which 102 spares
     - 8,999, of which 221 spares
   * - logic cells in all levels (sign-off ``all_levels_cells``)
     - 50,502 (four partitions and the top)
     -
   * - die
     - 55.674 x 83.430 um, 4,644.9 um2
     - 189.000 x 184.950 um, 34,955.5 um2
   * - utilization at the floorplan, spares counted
     - 55.91% (band 55.5% to 56.5%)
     - 83.09% of the core, spine rows 36.19%
   * - routed utilization, not judged
     - 58.56%
     - 84.19%
   * - spare groups
     - 6, 14.52 um2
     - 13, 31.46 um2

The partition's cells come within 1.3% of the estimate. The top's 6,009 are
a third under its 9,000, as the product's top is (6,241 synthesized), so
the top's estimate was generous and nothing was added to reach it. The
partition needs six spare groups where the 1.2 GHz grade's needs eight,
because every register of the smaller core lies within 21.8 um of one of
the six aimed groups.

Slack
-----

Sign-off's slack in ps, rows2-signoff-2 (the same as rows2-signoff-1, on
the same layout):

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - partition
     - func
     - +49.9 / +143.5 / +175.1
     - +27.2 / +15.0 / +9.1
   * - partition
     - shift
     - +626.9 / +736.8 / +792.6
     - +27.2 / +15.0 / +9.1
   * - top
     - func
     - +68.2 / +196.3 / +262.4
     - +37.2 / +22.6 / +10.3
   * - top
     - shift
     - +545.5 / +680.9 / +745.2
     - +37.2 / +22.6 / +10.3

The partition's worst setup path at SS is the carry-propagate add of a
coefficient (``g_coeff[1].u_adder.sum[1]`` to ``result[31]``), and its
worst hold at FF is an adder result into a bank's ``wdata_in``. The top's
worst setup path at SS runs from ``m_res_tready`` into the result
register, and its worst hold at FF between two body registers.

Flat timing across the hierarchy (``make rows2-flat-timing``,
rows2-checks-1): setup +49.8 ps at SS and hold +9.2 ps at FF in func,
setup +545.4 ps at SS and hold +9.2 ps at FF in shift. The group broadcast
into the four partitions (``make rows2-digit-skew``) has at least 256.9 ps
of setup and 220.2 ps of hold at SS.

Thin paths at their cause
-------------------------

``make rows2-thin-paths`` times the port paths that were thin in the
product and the 1.2 GHz grade on the final layouts, setup at SS and hold at
FF, and counts the hold buffers on each worst path. The same target ran on
the 1.06 GHz grade's (``build/flow``) and the 1.2 GHz base's
(``build/flow_1200``) layouts, which equal releases 1.2 and 1.4 byte for
byte. Slack in ps, hold buffers in brackets:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.06 GHz grade
     - 1.2 GHz base
     - Derivative
   * - ``res_tready`` to a read gate's enable, setup at SS
     - +47.9 (0)
     - +32.2 (1)
     - +81.5 (0)
   * - ``res_tready`` to a bank's ``ren_in``, hold at FF
     - +18.9 (1)
     - +4.5 (1)
     - +11.1 (1)
   * - ``s_body_tdata`` to ``u_body.beat_data``, setup at SS
     - +153.0 (3)
     - +22.1 (3)
     - +129.0 (4)
   * - ``s_body_tdata`` to ``u_body.beat_data``, hold at FF
     - +15.9 (2)
     - +13.3 (3)
     - +12.7 (1)
   * - ``m_res_tready`` to the result registers, setup at SS
     - +89.3 (1)
     - +34.0 (2)
     - +57.8 (1)

Every port's delay counts from the mean clock arrival of its level
(``at_mean_arrival`` in the constraints), with the late derate of 1.05 for
setup and the early one of 0.95 for hold. Two things follow, and both were
read in the path reports under ``build/rows2/thin_paths``:

- ``s_body_tdata``: the body beat registers sit on late leaves of the top's
  tree. At FF their clock arrives at 201.5 ps against the ports' reference
  of 178.9 ps, and with the 8 ps uncertainty and 8 ps of hold time the
  32 ps from the pin to the register fall 7 ps short, so the hold repair
  pads the path. At SS the same registers sit 46 ps before the reference,
  which costs setup, and each hold buffer costs about 30 ps more. The worst
  setup path of the derivative carries four buffers (133 ps at SS) and
  keeps +129.0 ps because the 943 ps period leaves 110 ps more than 833 ps.
  In the 1.2 GHz base the worst path carries three, and the spares moved the
  body registers among the leaves, which is why its slack moved with them
  (release 1.4 read +36.4 before the spares and +22.0 after). The slack is
  set by the leaf on which each beat register lands, not by the logic.
- ``res_tready`` into ``ren_in``: the bank's ``ren_in`` asks 50 ps of hold
  time, and the bank's read clock arrives 15 ps after the reference at FF,
  so the 62 ps of logic from the port need one hold buffer (21.6 ps in the
  derivative). The hold slack left is what that one buffer overshoots by,
  +4.5 ps in the base and +11.1 ps here. Setup into the read gate's enable
  is bounded by the RVT gate's 111.8 ps setup time and by the gate's clock
  tap, 78 ps before the reference at SS, and has +81.5 ps here.

Neither path is thin in the derivative at 943 ps. Both causes are the same
in every layout of the block, so the fixes would be the same: place the body
beat registers on one leaf near the tree's mean, or give the ports a
reference nearer their registers, which the constraints fix for every
layout alike. Neither was changed in this pass.

Own checks
----------

``make rows2-checks`` (rows2-checks-1) passed every check: flat timing,
digit skew, clock trees, scan shift through 11 chains in the partition and
50 at the top (longest 247 and 339 flops), the floorplan and layout checks
of both levels, the final cells, exceptions, the scan check, the spare
checks of both levels, reset in four states and from three random starts
on both levels' patched RTL, the bump map against the floorplan's and the
outlines against their derivation. Equivalence of both synthesized netlists
with the patched RTL passed (``make rows2-equivalence``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - clock trees at SS: skew, largest sink slew
     - 22.7 ps, 50.0 ps (FF skew 14.4)
     - 15.9 ps, 48.4 ps (FF skew 14.3)
   * - SLVT share, spares counted
     - 0.6%
     - 1.2%

Power and drop
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - power on the sustained workload at TT (rows2-signoff-2), goal
     - 18.09 mW, 20.0
     - 78.82 mW, 90.0
   * - static drop, VDD and VSS (rows2-signoff-2), share
     - 0.417% and 0.352%, 0.4%
     - 1.476% and 0.983%, 1.6%
   * - static drop with the strap pair (rows2-ir-trial-1)
     - 0.260% and 0.243%
     -

Sign-off lines that failed
--------------------------

rows2-signoff-1 failed ``bench`` at both levels, because the bench read the
product's cases (``case smoke was made for G = 4, the design has 2``), and
with it every check that needs the bench: ``coverage``, ``mutants``,
``gatesim``, ``power``, ``ir`` and ``goals``. ``record`` failed because
``runs/signoff.csv`` had no rows for the derivative, and the top's
``levels`` because the partition's verdict was FAIL. Every check of the
layout passed: ``slack``, ``drc``, ``lvs``, ``routing``, ``equiv``,
``electrical``, ``clocks``, ``grid``, ``frozen`` and the rest.

rows2-signoff-2, with the derivative's cases, passed the bench (16 of 16,
``bench_group_cycles`` 96.0), coverage, gatesim and mutants at both levels.
The partition failed ``ir``:

.. code-block:: none

   FAIL  ir           1 of 2 items passed, 805 s
           fail drop/VDD: 0.41671 % (at most 0.4), 2.92 mV at clkbuf_leaf_10_clk (12.204, 18.63)

The leaf buffer stands at the west end of a row beside bank 0. The macro
grid takes out the core strap that falls in the banks' halo, so those row
ends are fed through the rails from one end, which is what release 1.3's
1.2 GHz grade met. The mutants check passed with the three survivors that
the product's partition also has (``runs/mutants.rst``).

The top passed every other check, with the product top's three mutant
survivors, and failed ``levels`` (the partition's verdict was FAIL) and
``record``:

.. code-block:: none

   SIGNOFF FAIL assens_kse_rows2 (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

The top's drop passes, but on VDD it reads 1.476% of its 1.6% share while
VSS reads 0.983%, and the 1.2 GHz base top reads 0.74% and 1.00%. In the
solver's node voltages no VDD node lies less than 3.13 mV from the supply,
against 0.49 mV on VSS, so the whole VDD grid sits some 3 mV above its
bumps, in the spine as well as at the partitions' pins. The top's grid has
the product's straps and via counts (checked layer by layer in the final
DEF), and each bump feeds two M9 straps of its net on both nets. The cause
was not found in this pass.

Fix and second layout
---------------------

The strap pair beside the banks (``accumulator_edge_straps``, as the
1.2 GHz grade sets it) went into the partition's settings, and both levels
were laid out again (rows2-layout-2). rows2-signoff-3 gave SIGNOFF PASS on
both levels and recorded their figures:

.. code-block:: none

   SIGNOFF PASS kse_partition_rows2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS assens_kse_rows2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (rows2-signoff-3)
     - Partition
     - Top
   * - setup func SS / TT / FF
     - +40.6 / +144.2 / +176.9
     - +96.7 / +201.7 / +253.6
   * - setup shift SS / TT / FF
     - +631.1 / +739.6 / +794.8
     - +541.4 / +677.9 / +742.5
   * - hold SS / TT / FF
     - +26.9 / +15.0 / +9.2
     - +31.2 / +21.0 / +11.2
   * - power, goal
     - 18.10 mW, 20.0
     - 78.78 mW, 90.0
   * - static drop VDD and VSS, share
     - 0.260% and 0.243%, 0.4%
     - 1.476% and 0.984%, 1.6%
   * - placed cells, spares counted
     - 12,103 (102 spares)
     - 9,122 (221 spares); 57,534 placed in all levels, 629 of them spares

rows2-signoff-4, the same runs without ``--record`` at ``ca91e12``, passed on
both levels with ``record`` compared (30 and 31 checks passed). The verdict
lines are in ``runs/excerpts/release_1_5/rows2_signoff.txt``.

The partition's worst setup path at SS is now ``res_tready`` into bank 1's
read gate, +40.6 ps, as in the product. The top's worst is ``s_body_tdata``
into the body beat registers, +96.7 ps. rows2-checks-2 passed every own check
again: flat timing +48.9 ps setup at SS and +7.5 ps hold at FF in func,
+541.4 ps setup in shift, clock trees with skew 22.4 and 23.7 ps at SS
(largest sink slew 51.2 and 46.2 ps), SLVT shares of 0.6% and 0.3%.

Open after the pass
-------------------

- The top's VDD drop (1.476% of 1.6%) and its 3 mV offset above the bumps,
  above.
- The derivative has no hand-off set and no ``--release`` run yet, and its
  outlines are not yet among the locked limits as goals.
