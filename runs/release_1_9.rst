Release 1.9
===========

Release 1.9 is commit ``336c9d9``. It repairs a ring reset that reached the
partitions' nodes as a held-back key load began (R1.9-1 in
``doc/design_review.rst``), in the sources from which every level is built,
and lays every level out anew. No ECO or derivative patch carries the
repaired code, so none changed. The release was signed off from a clean
clone of that commit, laid beside the project's own folder so that
sign-off compared the locked limits and cases (``signoff lock`` passed),
with ``build/`` empty at the start. The run used four threads a stage and a
sign-off run, up to four sign-off runs side by side, every level under
``--release``, and began on 2026-12-28 at 17:33 UTC.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff SIGNOFF_PARALLEL=4 SIGNOFF_RELEASE_LEVELS="..."``
       with all nine levels named: every layout from the sources to GDS;
       ``signoff run`` on the three partitions side by side, then on the six
       tops; then the own checks of every layout and every hand-off
       read-back
     - SIGNOFF PASS on all nine levels, every one under ``--release``;
       every own check passed but the hand-off read-back of three tops
       (150 of 153 summary lines passing,
       ``runs/excerpts/release_1_9/own_checks.txt``), so make ended with
       status 2
     - 110 min, 3.9 GB at most

``make release-sums`` held no list in this run, because release 1.8's
layouts do not follow from the repaired sources, and ``make signoff`` says
so instead of running it. The run's final netlists, DEFs and GDS of all
nine levels were then written to ``runs/release_1_9.sha256``, which ``make
release-sums`` now compares (27 files, RELEASE SUMS PASS on the release build and on the working
build from which the port-gap excerpts were taken). The lists of releases 1.2 to 1.8
stay in their records.

Before the release run
----------------------

The first layout pass on the repaired sources (``runs/runs.rst``, r19-*)
stopped on two checks of sign-off:

- The 1.06 GHz partition read 20.037 mW against its 20.0 mW limit. Its
  netlist had grown by one register, the second copy of the delayed ring
  reset, and its layout came out with a clock tree one level deeper than
  release 1.8's and more wire on the expanders' state and keystream nets.
  Power recovery on the global routes, wider clock clusters and padding
  only the misses of hold took back at most 0.022 mW. The bytes' reset now
  comes from ``node_up``, which holds the same delayed reset, and that
  layout reads 19.993 mW. A third netlist of the same function read
  20.003 mW, so the margin is within the spread of such changes.
- The two-row partition's mutants: 25 of 30 against 26, with four survivors
  in the configuration bytes' reset. The resets run now reads every
  configuration byte back after a ring reset.

A ``make signoff`` run with ``--record`` on ``336c9d9``'s sources then wrote
the figures of ``runs/signoff.csv`` and gave SIGNOFF PASS on all nine
levels. Its own checks stopped on one: the hand-off read-back of the
1.06 GHz grade's top, release 1.1's top and the one-buffer top (below).

Figures
-------

Slack in ps, setup at SS in func and shift and hold at FF, from the release
run's reports:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup func SS, shift SS, hold FF
     - Flat timing, the same three
     - Power (mW), drop
     - Coverage, mutants
   * - ``kse_partition``
     - +71.6, +583.1, +6.8
     - (at its tops)
     - 19.99, 0.33%
     - 100%, 28 of 30, 18 of 20
   * - ``assens_kse`` (release 1.1's function)
     - +41.6, +542.7, +9.1
     - +41.3, +542.7, +7.0
     - 86.57, 0.64%
     - 99.6%, 29 of 30, 19 of 20
   * - ``assens_kse_eco1``
     - +57.7, +537.8, +7.9
     - +48.9, +537.9, +7.0
     - 86.45, 0.64%
     - 99.6%, 29 of 30, 19 of 20
   * - ``kse_partition_1200``
     - +20.6, +495.1, +2.0
     - (at its tops)
     - 21.74, 0.32%
     - 100%, 28 of 30, 18 of 20
   * - ``assens_kse_1200``
     - +36.3, +441.4, +9.8
     - +20.5, +441.4, +5.5
     - 93.85, 0.70%
     - 99.6%, 29 of 30, 19 of 20
   * - ``assens_kse_1200_eco2``
     - +35.9, +441.2, +9.8
     - +20.5, +441.2, +5.5
     - 93.85, 0.70%
     - 99.6%, 29 of 30, 19 of 20
   * - ``kse_partition_rows2``
     - +68.7, +638.1, +6.9
     - (at its top)
     - 18.13, 0.28%
     - 100%, 27 of 30, 18 of 20
   * - ``assens_kse_rows2``
     - +76.5, +546.2, +8.3
     - +66.8, +546.2, +6.9
     - 78.93, 0.78%
     - 99.6%, 28 of 30, 19 of 20
   * - ``assens_kse_onebuffer``
     - +59.0, +552.4, +8.1
     - +52.2, +552.4, +7.0
     - 84.41, 0.63%
     - 99.6%, 29 of 30, 19 of 20

Against release 1.8 the 1.06 GHz partition's setup at SS rose from +51.2 to
+71.6 ps and its power from 19.94 to 19.993 mW of 20.0. The 1.2 GHz
partition's setup at SS rose from +8.7 to +20.6 ps, and its hold at FF fell
from +4.9 to +2.0 ps. The release figures equal those of the ``--record``
runs to the digits above.

Hand-off read-back
------------------

The read-back misses its 12 ps bar at func FF setup on three tops, with
every other figure within its bar:

.. list-table::
   :header-rows: 1

   * - Top
     - On views
     - Flat, router's timer
     - Gap
     - Flat, sign-off's timer
   * - ``assens_kse_eco1``
     - +241.74
     - +224.78
     - 16.96
     - +248.42
   * - ``assens_kse``
     - +270.66
     - +255.83
     - 14.83
     - +265.53
   * - ``assens_kse_onebuffer``
     - +268.40
     - +254.94
     - 13.46
     - +260.39

In each, flat timing's reference register for ``clk`` is a partition
register (for example ``u_part2/g_coeff[0].u_expander.state[50]`` at the
product's top), and the worst flat path is a core clock output. The router's
timer, in which flat timing runs, captures such an output at the reference's
early arrival and credits only the clock path that it shares with the
launching register, as ``runs/onebuffer_clock_balance.rst`` found for the
one-buffer top in release 1.7. ``make port-gap``, ``make
onebuffer-port-gap`` and ``scripts/port_gap.sh`` on ECO 1's top time the
same flat designs in sign-off's timer, where the views lie within 8.8 ps of
flat timing on every port group at both corners
(``runs/excerpts/release_1_9/port_gap*.txt``). The partitions' deeper clock
tree moved the flat mean arrival among their registers, which made a
partition register the reference at the product's top and ECO 1's. The
one-buffer top's repair budgets of 46 ps, set in release 1.7, no longer
keep its outputs clear of the bar.

The miss stands in ``signoff/pending`` as ``handoff-check`` with its
figures, and the release is not signed off in full. No layout was changed
for it in this release.

Function
--------

The resets run holds the sweep of a ring reset across the partitions' key
load in every top's bench. On 45a5102's RTL it gives C3 a mask of all-zero
keys where the top's node enters reset 74 to 79 ``clk`` cycles after C3's
first beat, in every top (``runs/excerpts/release_1_9/bench_fault_before.txt``),
and it passes on the repaired RTL (``bench_fault_after.txt`` on bcded6d's
RTL, and ``bench_config_clear.txt`` on the release RTL). The sweep uses the
resets run's own case, ``smoke`` (n = 16, l = 2), since no case of the
locked set has n = 36 to 62 with l = 1; the fault showed at the same offsets
with it. The reset acts on a ring edge, so each step starts the traffic one
``clk`` later against the ring clock: the entry steps by about one cycle,
with some values repeated or skipped, over 85 down to 68 cycles.

Sign-off's bench ran the twelve runs of each top's bench on the RTL and on
both netlists from three random starts and all ones. The mutant survivors
are argued in ``runs/mutants.rst``.

Open
----

- The hand-off read-back miss above.
- Thin margins: the 1.06 GHz partition's power (0.007 mW) and the one-buffer
  top's (0.09 mW), and the 1.2 GHz partition's hold at FF (+2.0 ps).
- The ``tool:`` row ``assens_kse*:ir`` stays. ``make
  ir-trace-assens_kse_eco1`` on the release run's report shows the solver
  still joining every strap piece between two via stacks to the grid at one
  end (``runs/excerpts/release_1_9/ir_trace.txt``).
- The bench does not test a ring reset while a partition's load waits for
  its EN.

CI
--

``.ci/run`` on a clean clone of the release record's first commit
(``598017e``), with an empty environment and HOME, failed one group of 16:
the floorplan check's test placed a grade's utilization band from 55.9 %,
fixed around release 1.8's partition, and release 1.9's partition reads
55.90 %, so the band took it. The test now places its bands just beside the
partition's measured utilization (``647cf68``, a test of CI alone, not run
by ``make signoff``), and ``.ci/run`` on a clean clone of ``647cf68`` passed
all 16 groups in 626 s (``runs/excerpts/release_1_9/ci.txt``).

The pictures in ``doc/img`` were all drawn from the working build, whose
27 final files equal the release's sums.
