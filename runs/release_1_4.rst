Release 1.4
===========

Release 1.4 is commit ``6236750``. It gives the 1.2 GHz grade spare cells and
makes ECO 2 on them in metal only. The base (``kse_partition_1200`` and
``assens_kse_1200``) is release 1.3's function laid out again with eight
spare groups in each partition and 13 at the top, and with four settings that
recover the partition's margins. ECO 2 (``assens_kse_1200_eco2``) wires 19
spare cells of the base's top into STATUS bit 3 (ECC_ERR) and ID 0x4C. The
1.06 GHz grade stays release 1.2, rebuilt byte for byte. The release was signed
off from a clean clone of that commit, laid beside the project's own folder so
that sign-off compared the locked limits, testbench and cases (``signoff lock``
passed), with ``build/`` empty at the start. The run used four threads a stage
and a sign-off run, up to four sign-off runs side by side with the release
runs beside them, and began on 2026-12-27 at 00:37 UTC.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``signoff run --record`` on the three grade levels in the project's
       folder, on the final layouts, before the release
     - SIGNOFF PASS on each; 14 figures a level written to
       ``runs/signoff.csv`` (commits ``a334130`` and ``0a18382``)
     - 17, 20 and 23 min
   * - ``make signoff SIGNOFF_PARALLEL=4``: the 1.06 GHz partition, top
       and ECO 1, the base's two levels and ECO 2 from the sources to GDS;
       ``signoff run`` on the two partitions side by side, then on the four
       tops side by side; then the own checks of every top and grade, the
       release 1.2 comparison and its test, the drop-in checks and their
       test, the spare checks, ECO 2's hand-off test and every hand-off
       read-back
     - SIGNOFF PASS on all six (``record`` passed against
       ``runs/signoff.csv``); every own check passed, ``RELEASE SUMS PASS: 9
       files equal the release``, ``SPARES PASS`` on the base partition and
       on ECO 2's top
     - 94.8 min, 3.8 GB at most
   * - ``signoff run signoff/kse_partition_1200.toml --release``, beside
       ``make signoff`` once the layout was built
     - SIGNOFF PASS, ``record`` and goals passed
     - 20 min
   * - ``signoff run --release`` on ``assens_kse_1200`` and
       ``assens_kse_1200_eco2``, side by side once ``make signoff`` had the
       partition's verdict
     - SIGNOFF PASS on each, ``record``, ``levels`` and goals passed (3 and
       8 goals; ECO 2: no cell added, removed, moved or resized, 54 nets
       routed again of 88, 93.63 mW)
     - 41 min each
   * - ``make eco2-handoff eco2-handoff-check`` against the release runs
       (``GRADE_SIGNOFF_kse_partition`` and ``ECO2_SIGNOFF_assens_kse`` set to
       their ``.release`` folders)
     - ``HANDOFF CHECK PASS``; the manifest names the ``--release`` runs'
       reports and each level's spare list
     - 1.8 min
   * - ``make spare-check-top`` in the same clone afterwards, since
       ``make signoff`` checks the base partition's and ECO 2's spares only
     - ``SPARES PASS assens_kse_1200: 13 checks``
     - 3 s
   * - ``.ci/run`` with an empty environment and HOME, on the same commit,
       beside the release run
     - ``test: all checks passed``
     - 25.9 min

The machine ran up to six sign-off runs of four threads at once, so each
time is longer than a run alone takes.

The base's layouts and ECO 2's, built in the clean clone, are byte for byte
those that the records were made on (SHA-256 of each final DEF and GDS).

The base against release 1.3, and ECO 2 against the base
--------------------------------------------------------

Sign-off's slack in ps, each mode and corner, setup and hold:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS / TT / FF, release 1.3
     - Setup SS / TT / FF, release 1.4
     - Hold SS / TT / FF, release 1.3
     - Hold SS / TT / FF, release 1.4
   * - partition, func
     - 13.9 / 84.5 / 116.7
     - 30.3 / 87.8 / 118.9
     - 24.5 / 14.1 / 5.6
     - 28.3 / 16.2 / 4.7
   * - partition, shift
     - 495.9 / 610.9 / 672.9
     - 502.3 / 611.7 / 674.1
     - 24.5 / 14.1 / 5.6
     - 28.3 / 16.2 / 4.7
   * - top, func
     - 36.4 / 129.8 / 166.6
     - 22.0 / 107.0 / 152.0
     - 26.4 / 17.1 / 7.6
     - 27.4 / 16.0 / 9.6
   * - top, shift
     - 419.3 / 559.9 / 626.5
     - 427.9 / 565.3 / 630.6
     - 26.4 / 17.1 / 7.6
     - 27.4 / 16.0 / 9.6
   * - ECO 2 top, func
     - (base) 22.0 / 107.0 / 152.0
     - 21.6 / 106.8 / 152.7
     - (base) 27.4 / 16.0 / 9.6
     - 27.9 / 16.6 / 9.6
   * - ECO 2 top, shift
     - (base) 427.9 / 565.3 / 630.6
     - 428.3 / 565.5 / 630.8
     - (base) 27.4 / 16.0 / 9.6
     - 27.9 / 16.6 / 9.6

The partition's worst setup at SS is now a core ``scan_in`` port into a chain
head (``scan_in[3]``), where release 1.3's was ``res_tready`` into a bank's
read enable. Its worst hold at FF stays ``res_tready`` into ``ren_in``, 0.9 ps
thinner. The top's worst setup at SS is the ``s_body_tdata`` port paths, each
with two or three hold buffers that its port budget at FF asks for; the
spares' places moved the top's placement and tree, and the cause was not
traced further. ECO 2 moves no slack by more than 0.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Base
     - ECO 2
   * - Power, partition and top (mW; goals 23.0, 102.0)
     - 21.79, 93.99
     - 21.71, 93.62
     - 93.63
   * - Static drop, partition and top (share 0.4%, 1.6%)
     - 0.381% (VDD), 1.004% (VSS)
     - 0.339% (VSS), 1.001% (VSS)
     - 1.001% (VSS)
   * - Placed cells, partition and top
     - 15,885, 8,797
     - 15,697 and 136 spares, 9,162 and 221 spares
     - the base's
   * - Spare groups and area
     - none
     - 8 and 19.36 um2, 13 and 31.46 um2
     - 19 spares taken, 202 free
   * - Partition utilization, spares counted (band 55.5 to 56.5%)
     - 56.04%
     - 56.41%
     - 
   * - Flat timing: func setup SS, shift setup SS, hold FF
     - +25.7, +419.3, +5.7
     - +28.8, +427.8, +4.9
     - +27.9, +428.3, +4.9
   * - Digit broadcast, setup and hold at least
     - +184.8, +94.7
     - +167.9, +85.9
     - +167.5, +86.1
   * - Clock trees at SS: partition skew, top skew, largest sink slew
     - 24.2, 15.2, 51.4
     - 23.3, 18.7, 49.3
     - 23.3, 17.7, 49.4
   * - SLVT share, partition and top, spares counted
     - 0.6%, 1.1%
     - 0.6%, 2.1%
     - 2.1%
   * - Hand-off read-back against sign-off, top on the views against flat
     - 0.45, 2.21
     - 
     - 0.84, 9.21 (hold at SS)
   * - Scan chains, longest
     - 265, 347
     - 265, 347, no spare flop in a chain
     - 347

Verdicts are in ``runs/excerpts/release_1_4/``. The pictures are
``doc/img/assens_kse_1200_spares.png`` (the base top, every spare cell
ringed) and ``doc/img/assens_kse_1200_eco2_routed.png`` (ECO 2's top, the 19
spares that it took ringed).

What was not run or is open
---------------------------

- The partition's hold at FF fell from 5.6 to 4.7 ps (``res_tready`` into
  a bank's ``ren_in``), and the top's setup at SS from 36.4 to 22.0 ps on the
  ``s_body_tdata`` port paths. Both pass; neither was traced to a fix.
- The top's SLVT share rose from 1.1% to 2.1%; the cause was not traced.
- ``grade-final-cells`` reports the base's spares among the other cells; only
  ``eco2-final-cells`` gives them in a row of their own. The README's cell
  figures take the spares from the spare checks.
- The bite checks of ECO 2's bench (``make eco2-bench-bite``, three
  minutes) ran in the project's folder, not in this release run or in CI.
- CI ran beside the release run, at 25.9 min; the unloaded run of release
  1.3 took 17.8 min before ECO 2's function checks and the spare tests joined.
