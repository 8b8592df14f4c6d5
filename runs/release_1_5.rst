Release 1.5
===========

Release 1.5 is commit ``845b56e``. It adds the two-row derivative
(``kse_partition_rows2`` and ``assens_kse_rows2``, ``GROUP_ROWS`` = 2, ID
0x4D, 943 ps) beside the 1.06 GHz grade (release 1.2) and the 1.2 GHz
grade's base and ECO 2 (release 1.4), which are rebuilt byte for byte. The
release was signed off from a clean clone of that commit, laid beside the
project's own folder so that sign-off compared the locked limits, testbench
and cases (``signoff lock`` passed), with ``build/`` empty at the start. The
run used four threads a stage and a sign-off run, up to four sign-off runs
side by side, and began on 2026-12-27 at 08:25 UTC.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff SIGNOFF_PARALLEL=4 SIGNOFF_RELEASE_LEVELS="kse_partition_rows2
       assens_kse_rows2"``: every layout from the sources to GDS; ``signoff
       run`` on the three partitions side by side, the derivative's with
       ``--release``, then on the five tops, the derivative's with
       ``--release``; then the own checks of every layout, the comparison
       with the sums of releases 1.2 and 1.4 and its test, the drop-in,
       spare, bump map and feed point checks, and every hand-off read-back
     - SIGNOFF PASS on all eight levels; every own check passed (183 summary lines in
       ``runs/excerpts/release_1_5/own_checks.txt``, none failing),
       ``RELEASE SUMS PASS`` on releases 1.2 and 1.4 (9 files each), five
       hand-off read-backs passed
     - 117.7 min, 3.8 GB at most
   * - ``make rows2-handoff rows2-handoff-check`` against the release runs
     - ``HANDOFF CHECK PASS``; the manifest names both ``--release`` reports
       (``release run, every check run``) and each level's spare list
     - 2.5 min
   * - ``make power-groups`` and ``make ir-trace-LEVEL`` on the release
       build's reports
     - the tables below
     - under a minute
   * - ``.ci/run`` with an empty environment and HOME, on a clean clone of
       the same commit, beside the release run
     - ``test: all checks passed``
     - 26.3 min

Sign-off of the derivative's two levels ran with ``--release``: nothing
open, the lock compared, ``rebuilt`` applicable (the partition's committed
abstract and three timing views, the top's bump map) and every goal judged.
The partition's goals are the frozen outline (4,644.9 of 4,645 um2), power
(18.10 of 20.0 mW) and throughput (96 of 96 cycles a group), the top's the
outline (34,956 of 34,956 um2), power (78.78 of 90.0 mW) and throughput. The
other six levels ran without ``--release``, as in their releases, and
``record`` passed on every level against ``runs/signoff.csv``.

``signoff/pending`` holds one row, ``assens_kse*:ir``, whose reason starts
with ``tool:``: the drop solver joins each M9 strap piece between two via
stacks to the grid at its upper end only (``runs/supply_feed_points.rst``).
Nothing fails under it, which sign-off notes on each top, and the release
bars accepted it.

Figures
-------

Sign-off's slack in ps: setup at SS in func, TT and FF, the worst setup of
the run (ports included), setup at SS in shift, hold at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup func SS / TT / FF
     - Worst setup
     - Shift SS
     - Hold SS / TT / FF
   * - ``kse_partition``
     - 44.7 / 148.1 / 179.8
     - 44.7
     - 614.8
     - 25.9 / 15.1 / 8.3
   * - ``assens_kse``
     - 93.5 / 218.9 / 275.6
     - 82.1
     - 541.5
     - 30.1 / 14.5 / 9.0
   * - ``assens_kse_eco1``
     - 93.8 / 218.3 / 275.4
     - 82.1
     - 541.9
     - 29.6 / 14.6 / 8.7
   * - ``kse_partition_1200``
     - 30.3 / 87.8 / 118.9
     - 30.3
     - 502.3
     - 28.3 / 16.2 / 4.7
   * - ``assens_kse_1200``
     - 22.0 / 107.0 / 152.0
     - 22.0
     - 427.9
     - 27.4 / 16.0 / 9.6
   * - ``assens_kse_1200_eco2``
     - 21.6 / 106.8 / 152.7
     - 21.6
     - 428.3
     - 27.9 / 16.6 / 9.6
   * - ``kse_partition_rows2``
     - 40.6 / 144.2 / 176.9
     - 40.6
     - 631.1
     - 26.9 / 15.0 / 9.2
   * - ``assens_kse_rows2``
     - 96.7 / 201.7 / 253.6
     - 96.7
     - 541.4
     - 31.2 / 21.0 / 11.2

Power and static drop on the sustained workload (share 0.4% a partition,
1.6% a top):

.. list-table::
   :header-rows: 1

   * - Level
     - Power (goal)
     - Drop VDD / VSS
     - Release 1.4's drop VDD / VSS
   * - ``kse_partition``
     - 19.92 mW (20.0)
     - 0.27% / 0.27%
     - the same
   * - ``assens_kse``, ``assens_kse_eco1``
     - 86.17 mW (90.0)
     - 0.66% / 0.56%, 0.66% / 0.57%
     - 0.919% on VSS at worst
   * - ``kse_partition_1200``
     - 21.71 mW (23.0)
     - 0.28% / 0.34%
     - the same
   * - ``assens_kse_1200``, ``assens_kse_1200_eco2``
     - 93.62, 93.63 mW (102.0)
     - 0.70% / 0.46% each
     - 0.74% / 1.00%
   * - ``kse_partition_rows2``
     - 18.10 mW (20.0)
     - 0.26% / 0.24%
     - new
   * - ``assens_kse_rows2``
     - 78.78 mW (90.0)
     - 0.61% / 0.79%
     - 1.476% / 0.984% in rows2-signoff-3

The tops' drops moved only with the bump maps' feed points; the layouts
are byte for byte those of releases 1.2 and 1.4 (``make release-sums``).

Own checks of the derivative in the same run, against the first pass's:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.5
   * - Flat timing: func setup SS, shift setup SS, hold FF
     - +48.9, +541.4, +7.5 (the first pass's second layout: the same)
   * - Digit broadcast into the partitions: setup at SS, hold at FF, capture
       spread at SS
     - at least +308.4 and +106.2 ps, 2.62 ps
   * - Clock trees at SS: partition skew and largest sink slew, top skew
     - 22.4 and 51.2 ps, 23.7 ps
   * - Cells, spares apart; SLVT share
     - 12,001 + 102 and 8,901 + 221; 0.6% and 0.3%
   * - Spares: groups, farthest register, groups by the ring node
     - 6 and 13, 21.8 and 21.8 um, 4
   * - Scan shift, reset in four states, exceptions, outline, bump map and
       feed points
     - pass
   * - Hand-off read-back: against sign-off, top on the views against flat
     - within 0.90 ps (top, func SS setup), within 10.25 ps (hold at SS; bar
       21 ps)
   * - Release sums of the derivative (``runs/release_1_5.sha256``, from this
       build)
     - the project's own build of the derivative is equal, byte for byte

Partition power by group (``make power-groups``) is in
``runs/excerpts/release_1_5/power_groups.txt`` and the Assens-KSE plan,
section Release 1.5, Power. The feed point trace of the three tops
(``make ir-trace-LEVEL``) is in ``runs/excerpts/release_1_5/ir_trace.txt``.

Findings of the first pass's review
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Before
     - After
   * - CI runs the product's mutants
     - left to ``make signoff`` and ``make function-mutants``, CI 21.2 min
     - both product levels' mutants in CI on eight cores (155 s for the
       partition against 208 s on four), CI 26.3 min with an empty HOME
       beside the release run
   * - The derivative top's VDD drop
     - 1.476% on VDD, 0.984% on VSS, every VDD node at least 3.11 mV low
     - 0.61% and 0.79%: each pad's feed points now cover the via stacks
       under the pad (``runs/supply_feed_points.rst``); the solver's
       one-sided strap join stays as a ``tool:`` row, with
       ``make ir-sources-check`` beside it
   * - The derivative's bench time
     - its descriptions stated 60 s, runs took 53 to 58 s together
     - the stated time stops no run (sign-off only notes totals over its own
       40 s aim); beside a CI run five checks a level took 48.8 to 64.2 s,
       so the descriptions state 75 s (``derivatives/rows2/README.rst``)
   * - The derivative partition's power
     - 18.10 mW against 19.92 mW, unexplained
     - by group (``make power-groups``, Assens-KSE plan, section Release
       1.5, Power): the logic that scales with G loses 1.94 mW, the banks,
       state registers and adders draw what they do at G = 4, and 6 mW is
       the banks' fixed estimate; a key switch costs 838.8 nJ against
       461.7 nJ; no cell without a function at G = 2
   * - Source date record and hand-off cell reports
     - one fixed temporary name; spares not apart in the hand-off reports
     - a temporary file for each writer (``make keep-dates-test``, in CI);
       every hand-off cell report gives the spares a row of their own
   * - README
     - 13,455 characters
     - 9,797 characters: the design, the picture, the release's targets against
       results for every layout, what is closed and open, the releases and
       the commands

What was not run or is open
---------------------------

- The other six levels ran without ``--release``; they were released under
  it at releases 1.2 and 1.4, and their layouts are unchanged. Their drop
  figures moved with the bump maps (table above).
- The top's throughput goal in ``signoff/assens_kse_rows2.toml`` repeats
  the locked one, so the top's run judges it twice.
- The solver's one-sided strap join is in the sign-off command and stays
  as a ``tool:`` row; every drop figure is pessimistic by it.
- The thin paths of the first pass (``s_body_tdata`` hold padding that costs
  setup at the tops, the banks' ``ren_in`` hold time in the partitions) are
  unchanged in every layout.
- The bite checks of the ECO and derivative benches did not run in this
  release run or in CI; ``make rows2-bench-bite`` ran in the project's
  folder in the first pass (``rows2_bench_bite.txt``).
- CI took 26.3 min beside the release run and 27.0 min alone on the
  record's commit ``44a33bd``, against its 20-minute aim.
- ``make power-estimate`` (the plan's own estimate) ran on the product's
  partition only; the derivative's power is sign-off's.
