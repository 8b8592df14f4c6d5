Release 1.7
===========

Release 1.7 is commit ``4310b2a``. It lays the one-buffer top
(``assens_kse_onebuffer``) out again with repair budgets on its core clock
outputs, so that its hand-off read-back meets every bar
(``runs/onebuffer_clock_balance.rst``), and holds the one-buffer bench to the
interface's figure for a beat that waits for a freeing read. Beside it the
1.06 GHz grade (release 1.2), the 1.2 GHz grade's base and ECO 2 (release
1.4) and the two-row derivative (release 1.5) are rebuilt byte for byte.
The release was signed off from a clean clone of that commit, laid beside
the project's own folder so that sign-off compared the locked limits,
testbench, patches and cases (``signoff lock`` passed), with ``build/``
empty at the start. The run used four threads a stage and a sign-off run,
up to four sign-off runs side by side, and began on 2026-12-27 at 17:43 UTC.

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
       side, then on the six tops, the one-buffer top with ``--release``;
       then the own checks of every layout, the comparison with the sums of
       releases 1.2, 1.4 and 1.5 and its test, the drop-in, spare, bump map
       and feed point checks, and every hand-off read-back
     - SIGNOFF PASS on all nine levels; ``RELEASE SUMS PASS`` on releases
       1.2, 1.4 (9 files each) and 1.5 (6 files), and its test; every own
       check passed (217 summary lines in
       ``runs/excerpts/release_1_7/own_checks.txt``, none failing); make
       ended with status 0
     - 84.4 min, 3.9 GB at most
   * - ``make onebuffer-handoff onebuffer-handoff-check`` against the
       release runs
     - the set packed and read back: HANDOFF CHECK PASS, within 1.13 ps of
       sign-off, every comparison with flat timing within its bar
     - 1.6 min
   * - ``make onebuffer-port-gap onebuffer-port-gap-global-route port-gap
       port-gap-test``
     - PORT GAP PASS on the one-buffer top's final and global-route stages
       and on the product's top; PORT GAP TEST PASS
     - 8.1 min
   * - ``make ir-trace-assens_kse_onebuffer`` on the release run's report
     - 504 feed points a net; the solver joins all 864 VDD strap pieces
       between via stacks at one end only, and 942 of 966 VSS pieces
     - under a minute
   * - ``python3 scripts/release_sums.py write`` on the one-buffer top's
       final netlist, DEF and GDS
     - ``runs/release_1_7.sha256``, now in ``make release-sums``; the
       layout equals onebuffer-budget-2 (``runs/runs.rst``) byte for byte
     - seconds

Sign-off of ``assens_kse_onebuffer`` ran with ``--release``: nothing open,
the lock compared, ``rebuilt`` applicable and every goal judged: die area
35,228 of at most 35,734 um2, power 84.20 of at most 84.5 mW (R1.6-4) and
96 of at most 96 cycles a group. ``record`` passed against the rows of
``runs/signoff.csv`` that onebuffer-signoff-7 wrote. The other eight levels
ran without ``--release``, as in their releases.

``signoff/pending`` holds one row, ``assens_kse*:ir``, whose reason starts
with ``tool:``. Sign-off notes on each top that nothing fails under it, and
the release bars accepted it. The trace above shows the fault still there
in signoff 1.6d, so the row stays.

Figures
-------

The eight released levels give release 1.6's figures to the last digit
(``runs/release_1_6.rst``). The one-buffer top, against release 1.6 (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Setup func SS / TT / FF
     - +103.3 / +229.4 / +270.4
     - +83.1 / +207.5 / +272.2
   * - Setup shift SS
     - +491.8
     - +496.2
   * - Hold SS / TT / FF
     - +39.3 / +23.4 / +11.6
     - +38.3 / +22.8 / +11.5
   * - Flat timing func SS, shift SS, hold FF
     - +39.3, +491.7, +9.3
     - +39.3, +496.1, +9.3
   * - Hand-off read-back, func FF setup: views, flat, gap
     - +270.88, +254.61, -16.27 (miss)
     - +273.37, +268.23, -5.14
   * - Read-back against sign-off, largest gap
     - 0.48
     - 1.13
   * - Power, clock power (mW)
     - 84.20, 0.880
     - 84.20, 0.881
   * - Static drop VDD / VSS
     - 0.63% / 0.50%
     - 0.63% / 0.50%
   * - Cells placed, spares apart; SLVT share
     - 9,184 + 170; 4.9%
     - 9,193 + 170; 4.8%
   * - Tree skew SS / FF, largest sink slew at SS
     - 9.2 / 12.4, 40.4
     - 12.2 / 11.9, 40.7
   * - Digit broadcast: least setup, least hold, middles at SS
     - +325.0, +72.7, 3.1
     - +325.3, +70.0, 3.8
   * - Coverage, mutants caught
     - 99.6%, 28 of 30, 19 of 20
     - 99.6%, 28 of 30, 19 of 20

The top's setup at SS fell by 20.2 ps. Its worst path there is now the
input ``m_res_tready`` to ``u_result.queue_count[2]``, which the budgets
leave alone. Sign-off's worst setup at SS is the partition's own
(+44.7 ps) in both releases. The power margin stays 0.30 mW.

The port gap (``runs/excerpts/release_1_7/port_gap.txt``) shows the router's
timer reading the one-buffer top's outputs 21.9 ps lower than sign-off's at
FF and 44.9 ps lower at SS, with every output group now above the worst path
at FF in both timers.

Function
--------

The one-buffer bench now holds a beat that waits for a buffer slot to
exactly 2 ``clk`` edges after the read that frees it (R1.7-2). Sign-off's
bench ran the twelve runs on the RTL and on both netlists from three random
starts and all ones. CI ran every bench's bite check on a clean clone of
``4965244`` (``runs/excerpts/release_1_7/bench_bites.txt``): 6 of 6 copies
for ECO 1, 10 of 10 for ECO 2, 11 of 11 for the two-row bench and 8 of 8
for the one-buffer bench, among them ``ready_freed_late``, which release
1.6's bench passed.

CI
--

``.ci/run`` with an empty environment and HOME passed all 16 groups on a
clean clone of ``4965244`` before the release run, in 503 s with a load
average median of 9.4 and peak of 13.0, and on a clean clone of ``6173a0d``
(the release commit and its records) after it, in 489 s with a median of
9.2 and peak of 10.7 on an idle machine (``runs/ci_time.rst``).

What was not run
----------------

- The eight released levels ran without ``--release``, as released before.
- The port gap of the 1.2 GHz grade's and the two-row tops was not measured.
- The memories have typical views only, so every figure through them is an
  estimate, as in every release.

Excerpts
--------

``runs/excerpts/release_1_7/`` holds each level's sign-off output, the own
checks' summary lines, the one-buffer hand-off read-back, the port gap, the
drop trace and the bite checks.
