Release 1.10
============

Release 1.10 is commit ``1974ff4``. It changes how flat timing measures the
design and nothing that is laid out: flat timing runs in sign-off's timer,
as the hand-off read-back does, where it ran in the router's timer (R1.10-1
in ``doc/design_review.rst``). The layouts of all nine levels are release
1.9's, byte for byte. The release was signed off from a clean clone of that
commit, laid beside the project's own folder so that sign-off compared the
locked limits and cases (``signoff lock`` passed), with ``build/`` empty at
the start. The run used four threads a stage and a sign-off run, up to four
sign-off runs side by side, every level under ``--release``, and began on
2026-12-28 at 21:09 UTC.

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
       tops; then the own checks of every layout, ``make release-sums`` and
       every hand-off read-back
     - SIGNOFF PASS on all nine levels, every one under ``--release``;
       every own check passed (152 summary lines,
       ``runs/excerpts/release_1_10/own_checks.txt``), among them ``make
       release-sums`` (27 files equal release 1.9's) and the read-back of
       all six tops; make ended with status 0
     - 131 min, 3.9 GB at most

The read-back
-------------

Release 1.9's read-back missed its 12 ps setup bar at func FF on three
tops, with flat timing in the router's timer. Where the flat design's port
reference for ``clk`` is a partition register, the router's timer captures
each core clock output at that register's early clock and credits the clock
path that it shares with the launching register, while sign-off's timer
takes the register's late clock. The top on the partitions' views is timed
in sign-off's timer, so the gap held the two timers' difference on top of
the views' own. ``runs/excerpts/release_1_10/flat_timers.txt`` gives the
capture halves of the worst flat output path (``s_body_tready`` at FF) in
both timers. The launch is the same (349.18 and 349.14 ps). Each timer takes
as reference the register nearest its own mean arrival; the router's timer
captures at its reference's early arrival, 198.5 ps after the edge, and
credits 8.5 ps of shared clock path, and sign-off's timer at its
reference's late arrival, 230.6 ps, so the output reads 255.83 ps against
279.44 ps. On the same flat design the two timers agree within 1.6 ps on
the worst path of every input group, within 0.34 ps on the worst setup path
at SS and within 0.24 ps on hold (``port_gap.txt``).

Flat timing now runs in sign-off's timer, so both sides of the comparison
read the same extraction in the same timer and differ by the views alone.
The bars stay at 12 ps for setup and 21 ps for hold. What is left is the
views' own gap: they leave out the partition registers' clock arrivals,
which move the flat design's mean-arrival reference (for example from a
top register to ``u_part3/g_coeff[1].u_expander.restart_state[139]`` at
FF), and so every port budget by the reference's arrival difference.

.. list-table::
   :header-rows: 1

   * - Top
     - Worst gap, release 1.9 (router's timer)
     - Worst gap, release 1.10 (sign-off's timer)
   * - ``assens_kse_eco1``
     - 16.96 ps, func FF setup, miss
     - 8.24 ps, func SS setup
   * - ``assens_kse``
     - 14.83 ps, func FF setup, miss
     - 5.13 ps, func FF setup
   * - ``assens_kse_onebuffer``
     - 13.46 ps, func FF setup, miss
     - 8.01 ps, func FF setup
   * - ``assens_kse_rows2``
     - within the bar
     - 6.20 ps, func FF setup
   * - ``assens_kse_1200``
     - within the bar
     - 2.43 ps, func SS hold
   * - ``assens_kse_1200_eco2``
     - within the bar
     - 2.77 ps, func SS hold

The release 1.9 column is that release's run (``runs/release_1_9.rst``);
the same read-back on the same layouts fails with the router's flat figures
and passes with sign-off's. ``flat_timing.sh --timer router`` still times
the flat design in the router, and ``make port-gap`` and ``make
onebuffer-port-gap`` compare the two timers with it. The one-buffer top
keeps its layout's repair budgets of 46 ps on the core clock outputs, which
cover the router's reading.

Flat timing in sign-off's timer takes about two minutes a top with its four
sessions side by side, against a quarter of a minute in the router.
``make flat-timing-test`` passes its eight cases in sign-off's timer, among
them missing parasitics, a tightened clock, a port that the partition lacks
and a cut netlist (working build, run r110-flat-1).

Figures
-------

The layouts are release 1.9's (``make release-sums`` passed on 27 files), and
every sign-off figure of the release run equals release 1.9's
(``runs/release_1_9.rst``) but the bench's simulation time. Flat timing's
figures change with the timer: setup at SS in func and shift and hold at
FF, in ps.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.9, router's timer
     - Release 1.10, sign-off's timer
   * - ``assens_kse`` (release 1.1's function)
     - +41.3, +542.7, +7.0
     - +41.6, +542.7, +6.8
   * - ``assens_kse_eco1``
     - +48.9, +537.9, +7.0
     - +49.6, +537.8, +6.8
   * - ``assens_kse_1200``
     - +20.5, +441.4, +5.5
     - +20.6, +441.4, +5.5
   * - ``assens_kse_1200_eco2``
     - +20.5, +441.2, +5.5
     - +20.6, +441.2, +5.5
   * - ``assens_kse_rows2``
     - +66.8, +546.2, +6.9
     - +73.0, +546.2, +6.9
   * - ``assens_kse_onebuffer``
     - +52.2, +552.4, +7.0
     - +59.0, +552.4, +6.8

CI
--

``.ci/run`` on a clean clone of ``4f9b894`` (this record), with an empty
environment and HOME: 16 of 16 groups passed in 774 s
(``runs/excerpts/release_1_10/ci.txt``).

Left open
---------

- tool: row ``assens_kse*:ir`` was tried again on this run's report
  (``runs/excerpts/release_1_10/ir_trace.txt``): sign-off 1.6d still joins
  every such M9 strap piece of VDD at one end only, so the row stays.
- The thin margins of release 1.9 stand, since the layouts are the same.
