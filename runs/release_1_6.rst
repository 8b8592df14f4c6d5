Release 1.6
===========

Release 1.6 is commit ``33dc7ce``. It adds the one-buffer derivative of the
top (``assens_kse_onebuffer``, ID 0x4E, 943 ps), whose one input buffer
holds both resident ciphertexts at circular addresses, on the released
``kse_partition``. Beside it the 1.06 GHz grade (release 1.2), the 1.2 GHz
grade's base and ECO 2 (release 1.4) and the two-row derivative (release
1.5) are rebuilt byte for byte. The release was signed off from a clean
clone of that commit, laid beside the project's own folder so that sign-off
compared the locked limits, testbench, patches and cases (``signoff lock``
passed), with ``build/`` empty at the start. The run used four threads a
stage and a sign-off run, up to four sign-off runs side by side, and began
on 2026-12-27 at 14:33 UTC.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff SIGNOFF_PARALLEL=4
       SIGNOFF_RELEASE_LEVELS="assens_kse_onebuffer"``: every layout from
       the sources to GDS; ``signoff run`` on the three partitions side by
       side, then on the six tops, the one-buffer top first and with
       ``--release``; then the own checks of every layout, the comparison
       with the sums of releases 1.2, 1.4 and 1.5 and its test, the drop-in,
       spare, bump map and feed point checks, and every hand-off read-back
     - SIGNOFF PASS on all nine levels; ``RELEASE SUMS PASS`` on releases
       1.2, 1.4 (9 files each) and 1.5 (6 files), and its test; every own
       check passed but one comparison of the one-buffer top's hand-off
       read-back (196 summary lines in
       ``runs/excerpts/release_1_6/own_checks.txt``, one failing, see
       below), so make ended with status 2
     - 95.3 min, 3.9 GB at most
   * - ``make onebuffer-handoff onebuffer-handoff-check`` against the
       release runs
     - the set packed; the read-back equals sign-off within 0.48 ps, and fails
       one figure against flat timing (below)
     - 1.7 min
   * - ``.ci/run`` with an empty environment and HOME, on a clean clone of
       ``10066c8`` (the release commit and CI records) after the release run
     - 12 groups passed
     - 314 s
   * - ``make ir-trace-assens_kse_onebuffer`` on the release run's report
     - 504 feed points a net; the solver joins all 864 VDD strap pieces
       between via stacks at one end only, as in release 1.5
     - under a minute

Sign-off of ``assens_kse_onebuffer`` ran with ``--release``: nothing open,
the lock compared (52 locked files, no pending row off the locked list),
``rebuilt`` applicable (its committed bump map against the one its
floorplan wrote) and every goal judged: die area 35,228 of at most
35,734 um2, power 84.20 of at most 84.5 mW (R1.6-4) and 96 of at most 96
cycles a group. ``record`` passed against ``runs/signoff.csv``. The other
eight levels ran without ``--release``, as in their releases.

``signoff/pending`` holds one row, ``assens_kse*:ir``, whose reason starts
with ``tool:``. Sign-off notes on each top that nothing fails under it, and
the release bars accepted it. The trace above shows the fault still there
in signoff 1.6d, so the row stays.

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
   * - ``assens_kse_onebuffer``
     - 103.3 / 229.4 / 270.4
     - 103.3
     - 491.8
     - 39.3 / 23.4 / 11.6

Each level's sign-off summary is in ``runs/excerpts/release_1_6/``, the
one-buffer top's with its notes (``assens_kse_onebuffer_release.txt``),
with the hand-off comparison (``onebuffer_handoff_check.txt``) and the
feed point trace (``ir_trace.txt``).

Power and drop on the sustained workload (shares 0.4% a partition, 1.6% a
top) are those of release 1.5 on every released level. The one-buffer top
takes 84.20 mW (goal 84.5), of which 81.88 mW are the macros' (four
partitions and one buffer), and its drop is 0.63% on VDD and 0.50% on VSS.

Own checks of the one-buffer top
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.6
   * - Scan shift
     - 50 chains; the top's chains 44 to 48 of 391 or 392 flops, chain 49
       of 104
   * - Reset in four states and from three random starts, on the patched
       RTL
     - pass, 3,467 to 3,473 samples of the 7 control outputs a run
   * - Flat timing with the released partition: func setup SS, shift setup
       SS, hold FF
     - +39.3, +491.7, +9.3 ps
   * - Digit broadcast into the partitions: setup at SS, hold at FF, spread
       of the capture clocks' middles at SS
     - at least +325.0 and +72.7 ps, 3.1 ps
   * - Clock tree at SS and FF
     - pass: 166 tree cells and 1,963 sinks on ``clk``, 28 cells and 108
       sinks on ``ring_clk``
   * - Floorplan and layout: outline, places, orientation, channels, the
       one buffer upright with its pins east, keep-outs, pin sides
     - pass, 391 of 391 ports on their edge
   * - Spares, final cells, SLVT share, exceptions, bump map, feed points
     - pass: 10 groups, 9,184 cells and 170 spares, SLVT 4.9%; 56 of 56 pad
       rows on a via stack of their net
   * - Hand-off read-back against sign-off
     - within 0.48 ps on every mode, corner and check
   * - Hand-off read-back, the top on the views against flat timing (bars
       12 ps setup, 21 ps hold)
     - **fails** at func FF setup: +270.88 ps on the views against +254.61
       ps flat, a gap of 16.27 ps; the other seven figures are within
       10.25 ps

The failing figure is the port path from ``u_body.ready`` to
``s_body_tready``. Both timings count port delays from the register at the
mean clock arrival (the constraints' ``at_mean_arrival``). Flat timing
takes that mean over the partitions' registers too and lands on
``u_part3/g_coeff[1].u_expander.state[233]`` (180.8 ps at FF), while the
views leave only the top's registers, about 16 ps later, and sign-off
(+270.40 ps) agrees with the views. Release 1.1 met the same kind of gap at
top-signoff-9 (``runs/runs.rst``) and closed it by balancing the
partitions' clock pins in the routing stage. Why that balance leaves
16 ps on this top, against 4.02 ps on the two-row top, was not traced. The bar is left
at 12 ps, so the comparison stays a listed miss. The path has 254.6 ps of
slack either way.

The sums of the one-buffer top (``runs/release_1_6.sha256``) were written
from this build. The project's own build of the same layout equals them,
and ``make release-sums-test`` fails the list on a changed byte and a
missing file.

What was not run or is open
---------------------------

- Make ended with status 2, on the one hand-off comparison above. Every
  sign-off run passed.
- The other eight levels ran without ``--release``, as in their releases;
  their layouts are byte for byte those released.
- The solver's one-sided strap join is in the sign-off command and stays
  as a ``tool:`` row; every top's drop is pessimistic by it.
- The thin paths of the earlier grades (``s_body_tdata`` hold padding that
  costs setup at the tops, the banks' ``ren_in`` hold time) are unchanged.
- The one-buffer top's power has 0.30 mW of margin against its goal.
- The bite checks did not run in this release run or in CI;
  ``make onebuffer-bench-bite`` ran in the project's folder on the same
  patches (``onebuffer_bench_bite.txt``).
- The one-buffer bench's twelve runs took 60 to 79 s together against
  sign-off's 40 s aim; its description states 90 s.
- The plan's estimate of about 267 flops a top chain assumed fewer
  registers than the write queue gives; the chains hold 391 or 392, within
  the interface's 400.
