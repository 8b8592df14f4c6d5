Release 1.8
===========

Release 1.8 is commit ``0bbbb0c``. It repairs four faults at the ports
(R1.8-1 to R1.8-4 in ``doc/design_review.rst``) in the sources from which
every level is built and in the patches of ECO 1, ECO 2 and both derivatives
that carry the same code, and lays every level out anew. It was signed off
from a clean clone of that commit, laid beside the project's own folder so
that sign-off compared the locked limits and cases (``signoff lock``
passed), with ``build/`` empty at the start. The run used four threads a
stage and a sign-off run, up to four sign-off runs side by side, every level
under ``--release``, and began on 2026-12-28 at 07:24 UTC.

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
     - SIGNOFF PASS on all nine levels, every one under ``--release``; every own check passed (150 summary lines in ``runs/excerpts/release_1_8/own_checks.txt``, none failing); make ended with status 0
     - 103 min, 3.9 GB at most

``make release-sums`` held no list in this run, because no earlier
release's layouts follow from the repaired sources, and ``make signoff``
says so instead of running it. The run's final netlists, DEFs and GDS of
all nine levels were then written to ``runs/release_1_8.sha256``, which
``make release-sums`` now compares (27 files, RELEASE SUMS PASS on the release build, ``runs/excerpts/release_1_8/release_sums.txt``). The lists of releases 1.2 to
1.7 stay in their records; each of those releases rebuilds from its own
commit.

Before the release run
----------------------

A ``make signoff`` run with ``--record`` on the repaired sources wrote the
figures of ``runs/signoff.csv`` and gave SIGNOFF PASS on all nine levels.
Its own checks stopped on one: ``make rows2-outline-check`` found that the
repaired two-row partition's netlist derives an outline one site and one
row smaller than the frozen one. The two-row levels took the derived
outlines (``doc/plan.rst``, section Release 1.5) and were signed off again
with ``--record``. Three other stops on the way are in the plan's section
Release 1.8 and in ``runs/runs.rst`` (r18-*): ECO 1's stage on release 1.1's
final top no longer matched the synthesized ring node, the placer left the
ring's output stage beyond reach of every spare group on the 1.2 GHz and
two-row tops, and sign-off read the partition's scan enable 0.4 ps over the
slew limit.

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
     - +51.2, +605.0, +9.0
     - (at its tops)
     - 19.94, 0.31%
     - 100%, 27 of 30, 18 of 20
   * - ``assens_kse`` (release 1.1's function)
     - +71.1, +542.5, +8.3
     - +50.3, +542.4, +6.9
     - 86.33, 0.64%
     - 99.6%, 28 of 30, 19 of 20
   * - ``assens_kse_eco1``
     - +78.9, +538.6, +8.8
     - +50.3, +538.6, +10.2
     - 86.25, 0.64%
     - 99.6%, 28 of 30, 19 of 20
   * - ``kse_partition_1200``
     - +8.7, +478.7, +4.9
     - (at its tops)
     - 21.77, 0.32%
     - 100%, 27 of 30, 18 of 20
   * - ``assens_kse_1200``
     - +34.5, +443.0, +7.2
     - +25.5, +443.0, +6.3
     - 94.06, 0.70%
     - 99.6%, 28 of 30, 19 of 20
   * - ``assens_kse_1200_eco2``
     - +34.6, +442.8, +7.5
     - +25.5, +442.8, +6.3
     - 94.06, 0.70%
     - 99.6%, 28 of 30, 19 of 20
   * - ``kse_partition_rows2``
     - +59.2, +620.0, +6.2
     - (at its top)
     - 18.10, 0.26%
     - 100%, 27 of 30, 18 of 20
   * - ``assens_kse_rows2``
     - +117.5, +540.4, +7.4
     - +70.6, +540.4, +7.6
     - 78.79, 0.78%
     - 99.6%, 28 of 30, 19 of 20
   * - ``assens_kse_onebuffer``
     - +36.9, +547.1, +8.3
     - +36.8, +547.1, +8.4
     - 84.21, 0.63%
     - 99.6%, 29 of 30, 19 of 20

Against release 1.7 the 1.2 GHz partition lost most of its setup margin at
SS (+30.3 to +8.7 ps); its worst path is inside the partition, and sign-off
holds no negative slack. The 1.06 GHz partition's power rose from 19.92 to
19.94 mW of 20.0. The one-buffer top's hand-off read-back, which release
1.7 repaired, stays within its bar on the new layout: func FF setup 6.39 ps
from flat timing, against 12 ps. The release figures equal those of the
``--record`` runs to the digits above.

Function
--------

The testbench holds the four repairs in its ``review`` and ``resets`` runs,
in every top's bench, and each step fails on release 1.7's RTL
(``runs/excerpts/release_1_8/bench_faults_before.txt`` and
``bench_faults_after.txt``):

- a capture with the body stream at a packet boundary, then three whole
  packets for three ciphertexts;
- EN cleared by a write, and by a ring reset alone, 1 ``clk`` period before
  to 4 after a ciphertext's first beat, with two beats of the next packet
  held;
- a ring reset 0.2 and 10 ns after the first beat of a ciphertext taken
  after a capture during a key switch, with the same keys and with other
  keys written after the reset;
- STATUS and the counters through a 2 us core reset and after ring resets
  of 200 and 330 ns, each read from 17 ring edges after the reset acts, and
  ECC_ERR with them in ECO 2's bench.

Sign-off's bench ran the twelve runs of each top's bench on the RTL and on
both netlists from three random starts and all ones. The bite checks of the
patched benches caught 6 of 6 copies for ECO 1, 10 of 10 for ECO 2, 11 of 11
for the two-row bench and 8 of 8 for the one-buffer bench, in CI on a clean
clone of the release commit. The mutant survivors are argued in
``runs/mutants.rst``.

Open
----

- Thin margins: the 1.2 GHz partition's setup at SS and hold at FF (+8.7
  and +4.9 ps), and power at the 1.06 GHz partition and the one-buffer top
  (0.06 and 0.29 mW).
- The bench does not test a ring reset while a partition's load waits for
  its EN; the load then still waits, as the plan's partition rule says.
- The ``tool:`` row ``assens_kse*:ir`` stays. It was not traced again in
  this release.

CI
--

``.ci/run`` on a clean clone of the release commit, with an empty
environment and HOME and the release run sharing the machine, passed all 16
groups in 750 s (``runs/excerpts/release_1_8/ci.txt``).

The pictures in ``doc/img`` of the six routed tops were drawn from the
release build. The partitions' pictures and the placed pictures are still
those of earlier releases.
