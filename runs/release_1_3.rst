Release 1.3
===========

Release 1.3 is commit ``10793f2``. It adds a 1.2 GHz speed grade of the
block: release 1.2's function laid out again at 833 ps, as
``kse_partition_1200`` and ``assens_kse_1200``, with no change to the RTL,
the model or the testbench. The 1.06 GHz grade stays release 1.2: its
partition, its top before and after ECO 1 are rebuilt by the same
``make signoff`` and compared byte for byte with release 1.2's. The release
was signed off from a clean clone of that commit, laid beside the project's
own folder so that sign-off compared the locked limits, testbench and cases
(``signoff lock`` passed), with ``build/`` empty at the start. The run used
four threads a stage and a sign-off run, two sign-off runs side by side, and
began on 2026-12-26 at 18:31 UTC.

Reason
------

The accelerator's next product runs its bootstrapping pipeline at 1.2 GHz.
At n = 2,048 and l = 4 a key switch then takes 163.8 us instead of
185.4 us. The grade must drop into the same place on the chip, so its top
keeps the 1.06 GHz top's outline, pins, pin order and bumps, and its
partition its outline and pins (``doc/plan.rst``, section Release 1.3: 1.2
GHz speed grade).

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``signoff run --record`` on both grade levels in the project's
       folder, before the release
     - SIGNOFF PASS on each; 14 figures a level written to
       ``runs/signoff.csv`` (commit ``cd373ee``)
     - 14.5 and 18.7 min
   * - ``make signoff``: the 1.06 GHz partition, top and ECO 1 and both
       grade levels from the sources to GDS; ``signoff run`` on the two
       partitions side by side, then on ``assens_kse``,
       ``assens_kse_eco1`` and ``assens_kse_1200``; then the own checks of
       every top and grade, the release 1.2 comparison and its test, the
       drop-in check and its test, and the hand-off read-backs
     - SIGNOFF PASS on all five (``record`` passed against
       ``runs/signoff.csv``); every own check passed, ``RELEASE SUMS PASS: 9
       files equal the release``, ``DROP-IN PASS``, both hand-off read-backs
       passed
     - 72.6 min, 3.9 GB at most
   * - ``signoff run signoff/kse_partition_1200.toml --release``
     - SIGNOFF PASS, ``record`` passed
     - 16.6 min
   * - ``signoff run signoff/assens_kse_1200.toml --release``, beside the
       previous run
     - SIGNOFF PASS, ``record`` and ``levels`` passed, goals met (93.99 mW)
     - 20.3 min
   * - ``signoff run --release`` on ``kse_partition`` and
       ``assens_kse_eco1``, beside the grade's release runs
     - SIGNOFF PASS on each, ``record`` passed
     - 16.6 and 20.8 min
   * - ``make grade-handoff grade-handoff-check``, after the grade's release runs
     - HANDOFF CHECK PASS; ``MANIFEST.rst`` names the commit with a clean tree and both grade reports
     - 1.7 min
   * - ``.ci/run`` on a clean clone, with an empty environment and ``HOME``
     - ``test: all checks passed``, with ``grade-ci`` (sign-off's ``lock``,
       ``design`` and ``bench`` on both grade levels, the grade partition's
       placement, its placed check, equivalence of its synthesized and
       placed netlists, and sign-off's early checks)
     - 18.5 min on ``39cf851``, 17.8 min on ``d1312e0``

Each time is the wall clock between the lines of the run's status log. The
verdict lines are in ``runs/excerpts/release_1_3/``: ``*_signoff.txt`` for
the runs of ``make signoff``, ``*_release.txt`` for the release runs,
``own_checks.txt`` for the own checks, and ``handoff_manifest.rst``, a copy
of the grade's hand-off manifest. ``signoff/pending`` is empty.

The grade against the 1.06 GHz grade
------------------------------------

Sign-off's slack in ps, partition and top, each mode and corner (setup and
hold). The 1.06 GHz figures are release 1.2's (``kse_partition`` and
``assens_kse_eco1``), which this run gave again.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Partition, 943 ps
     - Partition, 833 ps
     - Top, 943 ps
     - Top, 833 ps
   * - func SS
     - +44.7 / +25.9
     - +13.9 / +24.5
     - +82.1 / +29.6
     - +36.4 / +26.4
   * - func TT
     - +132.2 / +15.1
     - +84.5 / +14.1
     - +185.7 / +14.6
     - +129.8 / +17.1
   * - func FF
     - +170.7 / +8.3
     - +116.7 / +5.6
     - +242.7 / +8.7
     - +166.6 / +7.6
   * - shift SS
     - +614.8 / +25.9
     - +495.9 / +24.5
     - +541.9 / +29.6
     - +419.3 / +26.4
   * - shift TT
     - +728.4 / +15.1
     - +610.9 / +14.1
     - +676.7 / +14.6
     - +559.9 / +17.1
   * - shift FF
     - +788.6 / +8.3
     - +672.9 / +5.6
     - +741.3 / +8.7
     - +626.5 / +7.6

The worst setup paths at SS are ``res_tready`` into a bank's read enable in
the grade's partition (a port with 500 ps outside) and ``m_res_tready`` into
``u_result.queue_count[0]`` at the grade's top. The worst hold at FF is
``res_tready`` into a bank's read enable and ``s_ct_tlast`` into
``u_ingress.beat_last``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz grade
     - 1.2 GHz grade
     - Run
   * - flat timing, func SS setup, FF hold, FF setup
     - +39.3, +5.77, +231.0
     - +25.7, +5.67, +168.8
     - ``eco1-flat-timing``, ``grade-flat-timing``
   * - flat timing, shift SS setup
     - +541.9
     - +419.3
     - the same
   * - group broadcast, worst setup and hold
     - +266.3, +65.1
     - +184.8, +94.7
     - ``eco1-digit-skew``, ``grade-digit-skew``
   * - power, partition and top (goals 20.0 and 90.0, 23.0 and 102.0 mW)
     - 19.92, 86.17 mW
     - 21.79, 93.99 mW
     - sign-off ``power``, ``goals``
   * - static drop, partition and top (shares 0.4% and 1.6%)
     - 0.275%, 0.919%
     - 0.381%, 1.004%
     - sign-off ``ir``
   * - partition clock tree at SS: insertion at registers, skew, largest
       sink slew
     - 183 to 202, 19.2, 47.7 ps
     - 208 to 231, 24.2, 51.4 ps
     - ``clock-tree``, ``grade-clock-tree``
   * - top clock tree at SS: insertion at registers, skew, largest sink slew
     - 323 to 337, 13.8, 49.6 ps
     - 386 to 401, 15.2, 44.2 ps
     - the same
   * - SLVT share, partition and top
     - 0.4%, 2.0%
     - 0.6%, 1.1%
     - ``final-cells``, ``grade-final-cells``
   * - partition utilization at the floorplan, routed (not judged)
     - 55.85%, 58.5%
     - 56.04%, 59.2%
     - ``layout-check``, ``grade-layout-check``
   * - synthesized cells, partition and top
     - 15,030, 6,217
     - 14,748, 6,241
     - sign-off ``size``
   * - placed cells, partition, top and in all
     - 16,042, 8,456, 72,624
     - 15,885, 8,797, 72,337
     - sign-off ``placement``
   * - wire, partition and top
     - 98.3 mm, 100.0 mm
     - 102.5 mm, 99.5 mm
     - sign-off ``routing``
   * - longest scan chain, partition and top
     - 265, 349
     - 265, 347
     - ``scan-shift``, ``grade-scan-shift``
   * - hand-off read-back against sign-off, top on the views against flat
     - 1.11, 12.15 ps (hold), 11.27 ps (setup FF)
     - 0.45, 1.78 ps (hold), 2.21 ps (setup FF)
     - ``handoff-check-eco1``, ``grade-handoff-check``

.. image:: ../doc/img/assens_kse_1200_routed.png
   :width: 360
   :alt: Routed top of the 1.2 GHz grade, written by make grade-picture

Neither grade uses useful skew. The partition's clock tree is deeper at the
grade (insertion 208 to 231 ps against 183 to 202 ps) because the banks'
clock gates are tapped through buffers at bounded slew (``runs/grade_1200.rst``),
and the top's insertion follows it.

The 1.06 GHz grade, rebuilt
---------------------------

``make release-sums`` found the nine final files of release 1.2 (the
partition's, release 1.1's top's and the ECO'd top's netlist, DEF and GDS)
equal to ``runs/release_1_2.sha256``, and ``make release-sums-test`` saw the
comparison fail on a changed byte and on a missing file. The three 1.06 GHz
levels gave SIGNOFF PASS with ``record`` compared against release 1.2's
rows. The grade's settings reach the shared flow through each level's setup
and a floorplan branch for the top's pins; the sums show that the 1.06 GHz
grade's databases did not move.

Drop-in
-------

``make grade-dropin`` compared the grade's final DEFs and abstract with the
1.06 GHz grade's: top outline 199.260 x 199.260 um, 393 pins (391 signal,
2 supply) in the same shapes and places, 198 on the north and 193 on the
south edge in the same order; partition outline 60.804 x 91.260 um and 135
pins alike, in its DEF and its LEF; and both sign-off configurations include
the same bump file. ``make grade-dropin-test`` saw it fail on a moved pin at
each level, two swapped pins, a changed outline and abstract, and another
bump file.

What was not run or is open
---------------------------

- The grade's partition leaves 13.9 ps of setup at SS and 0.019 points of its
  static drop share; both are the grade's thinnest margins.
- No useful skew, placement region or other synthesis script was tried, and
  the first-pass record's SLVT trials were not applied to the grade's
  netlists.
- ``signoff run --release`` was not run on ``assens_kse`` (release 1.1's
  top, ECO 1's start), which passed ``make signoff`` with its record
  compared and whose databases equal release 1.2's.
- The first clean-clone ``make signoff``, on commit ``39cf851``, stopped
  every check of ``kse_partition_1200`` because the rule did not write the
  grade's design descriptions first. Commit ``10793f2`` adds them to the
  rule, and the run above started again from an empty ``build/``. CI passed
  on ``39cf851`` and again on ``d1312e0``, after the record's commits.
- The manifest of the grade's hand-off set names the reports of ``make
  signoff``, not those of the release runs, which wrote to
  ``build/signoff/*.release`` and gave the same figures.
