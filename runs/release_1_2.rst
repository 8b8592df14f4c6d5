Release 1.2
===========

Release 1.2 is commit ``4671e22``. It is ECO 1 on release 1.1's final top:
``ECC_TEST`` gains bits 2 and 3, which invert check bits 0 and 6 of every
word written to the input buffers and of b, so that the decoder's
correction of a check-bit error and double errors that include a check bit
can be made in the system (``doc/interface.rst``). The partition is release
1.1's. The release was signed off from a clean clone of that commit, laid
beside the project's own folder so that sign-off compared the locked
limits, testbench and cases (``signoff lock`` passed), with ``build/``
empty at the start. The run used four threads a stage and a sign-off run,
and began on 2026-12-26 at 13:11 UTC.

Reason
------

Validation of the input buffers' SEC-DED code needs errors in the check
bits too. Release 1.1's ``ECC_TEST`` inverts only data bits 0 and 1, so a
syndrome of weight one and a double error with a check bit in it could not
be made. The change is made as an ECO on the released top, with the
partition, its views and its sign-off untouched, and with release 1.1's
RTL, testbench, flow and configurations left as they are so that ``make``
still rebuilds release 1.1.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``signoff run signoff/assens_kse_eco1.toml --record`` in the
       project's folder on the merged patches, before the release
     - SIGNOFF PASS, 30 checks passed; 14 figures written to
       ``runs/signoff.csv`` (commit ``4671e22``)
     - 20.6 min
   * - ``make signoff``: both release 1.1 levels from the sources to GDS
       with the frozen scripts, the ECO (patched copy, its synthesis, the
       ECO stage, GDS and picture), ``signoff run`` on ``kse_partition``,
       ``assens_kse`` and ``assens_kse_eco1``, then every own check of both
       tops, ``eco1-stage-test`` and both hand-off read-backs
     - SIGNOFF PASS on all three (``record`` passed against
       ``runs/signoff.csv``), every own check passed
     - 62.7 min, 3.9 GB at most
   * - ``signoff run signoff/kse_partition.toml --release``
     - SIGNOFF PASS, ``record`` passed
     - 16.7 min
   * - ``signoff run signoff/assens_kse_eco1.toml --release``
     - SIGNOFF PASS, ``record`` passed, goals met (16 cells added, 0 removed, 0 moved, 45 nets rerouted, 86.17 mW)
     - 19.0 min
   * - ``make handoff-eco1 handoff-check-eco1``, after the release runs, so
       that the manifest names their reports
     - HANDOFF CHECK PASS; ``MANIFEST.rst`` names the commit with a clean tree and both release reports
     - 1.7 min
   * - ``.ci/run`` on a clean clone of the same commit, with an empty
       environment and ``HOME``
     - ``test: all checks passed``, with ``eco1-function`` (sign-off's
       ``lock``, ``design`` and ``bench`` on the patched copy)
     - 18.0 min

Each time is the wall clock from the run's start or the previous step's line
in the run's status log to the step's own line. The verdict lines are in
``runs/excerpts/release_1_2/``: ``*_signoff.txt`` for the runs of ``make
signoff``, ``*_release.txt`` for the release runs and ``own_checks.txt``
for the own checks, with ``handoff_manifest.rst``, a copy of the hand-off
set's manifest. ``signoff/pending`` is empty.

The patch
---------

``eco/eco1`` holds four patches. Their size, as lines added and removed:

.. list-table::
   :header-rows: 1

   * - Patch
     - File
     - Added, removed
   * - ``rtl.patch``
     - ``rtl/assens_kse.sv``, ``kse_control.sv``, ``kse_ct_ingress.sv``,
       ``kse_ring_top.sv``
     - 13, 10
   * - ``model.patch``
     - ``model/kse_model.py``, ``gen_cases.py``, ``test_model.py``
     - 198, 12
   * - ``bench.patch``
     - ``tb/assens_kse_tb.sv``
     - 204, 21
   * - ``bench.patch``
     - ``sim/fakeram7_2048x39.sv``
     - 48, 14
   * - ``cases.patch``
     - ``tests/cases/ecc_test.hex``, ``edge/res_ecc.hex``,
       ``errors/res_ecc.hex``, ``README.rst``
     - 10,423, 0

The bench only adds checks. Each of its 21 removed lines is replaced by a
form that covers the new values, such as a lookup in the model's outcome
table where release 1.1 compared the active value with 3, and the bench
fails if that table does not give values 0 to 3 their release 1.1
outcomes. The 16 values run in the existing ``errors`` run, each after its
own reconfiguration and with exact counter checks; ``smoke`` writes 0xFF
and reads 0x0F; ``random2`` runs 0x7, 0xB and 0xD on the ``edge`` case,
where the wrong data bit 18 of 0xB reaches the digits. ``errors`` also
refuses an ``ECC_TEST`` write while EN is set under 0xD, resets the core in
mid traffic under 0xD and the ring in mid traffic under 0xE. The input
buffers' model accepts all 15 non-zero syndromes. The runs stay twelve; in
sign-off's bench they took 29 to 31 s of the 40 s that the specification
allows. The bench failed on release 1.1's RTL and on five RTL mutants of
the patch (bits 2 and 3 swapped at the ingress, bit 3 missing from the
read, bit 3 not stored, check bit 5 inverted for 6, bit 2 dropped at
capture), each in scratch copies that are not kept.

Sign-off's mutants on the patched copy: 93.3% of all (28 of 30) and 95% of
control (19 of 20), with release 1.1's three top-level survivors and no new
one. Coverage 99.57% of lines and 99.52% of branches.

The ECO stage
-------------

``make eco1`` synthesized the patched top with release 1.1's settings
(6,217 cells against 6,166) and ran ``flow/assens_kse/eco1.tcl`` on the
final top database that the same ``make signoff`` had rebuilt from release
1.1's frozen scripts. The stage found its cut points by query, copied the
new registers' load gates from their bit-1 siblings, placed the new cells
with every released cell locked, hung the registers on the nearest leaves,
put them into the nearest chain links and routed the changed nets again.
It needed no repair round. Its report (``build/eco1/flow/eco1.rpt``), the
names shortened:

.. code-block:: none

   eco1: patch of 16 cells, 0 gates removed, 0 repair rounds
   cells added: 16 and 140 fillers
   cells removed: 0 and 234 fillers
   cells resized: 0 and 7 fillers
   cells moved: 0 and 0 fillers
   nets rerouted: 40
   router violations: 0
   clock leaf of u_ring.ecc_test[2,3]: clknet_leaf_13_ring_clk, worst sink slew 21.2 ps (aim 55)
   clock leaf of u_control.ecc_test[2,3]: clknet_leaf_28_clk, worst sink slew 45.6 ps (aim 55)
   scan: u_ring.ecc_test[2] in chain 49 between u_ring.n_high[0] and u_ring.ecc_test[1]
   scan: u_control.ecc_test[2] in chain 45 between u_ingress.write_data[1] and u_control.ecc_test[1]
   scan: u_ring.ecc_test[3] in chain 49 between u_ring.ecc_test[1] and u_ring.n_high[2]
   scan: u_control.ecc_test[3] in chain 45 between u_ingress.write_data[1] and u_control.ecc_test[2]

   mode   corner  setup before   setup after   hold before    hold after
   func   SS              65.3          65.3          30.5          30.5
   func   FF             234.8         234.8           9.7           9.7
   shift  SS             538.4         538.7          30.5          30.5
   shift  FF             747.9         747.9           9.7           9.7

The slack in this report is the router's own extraction and timer, which
err on the slow side of sign-off. Sign-off counts fill apart: 16 cells
added, none removed, resized or moved, and 45 nets routed again against the
stage's 40, since it also counts nets whose wires the router moved beside
the changed ones. The ECO'd database is the same on the release clone as in
the project's folder (equal ``final.def``).

The stage took 6.0 s, against 54.4 s for a rebuild of
the top from its floorplan to its final database; both were timed on the
release clone, each into a scratch folder of its own.

Before and after
----------------

Sign-off of ``assens_kse`` (release 1.1's top, rebuilt) and of
``assens_kse_eco1`` in the same ``make signoff``, slack in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - setup, func, SS / TT / FF
     - +82.1 / +184.9 / +242.4
     - +82.1 / +185.7 / +242.7
     - 0.0 / +0.8 / +0.3
   * - setup, shift, SS / TT / FF
     - +541.6 / +676.7 / +741.3
     - +541.9 / +676.7 / +741.3
     - +0.3 / 0.0 / 0.0
   * - hold, func and shift, SS / TT / FF
     - +30.1 / +14.5 / +9.0
     - +29.6 / +14.6 / +8.7
     - -0.5 / +0.1 / -0.3
   * - power, top with four partitions (mW)
     - 86.17
     - 86.17
     - +0.004
   * - static IR drop, top
     - 0.919% (6.43 mV, VSS)
     - 0.919% (6.43 mV, VSS)
     - 0
   * - cells at the top (synthesized), cell area (um2)
     - 6,166, 1,317.3
     - 6,217, 1,320.2
     - +51, +2.9
   * - wire (um)
     - 99,576
     - 100,050
     - +474
   * - timed endpoints, excepted endpoints
     - 8,174, 260
     - 8,190, 268
     - +16, +8
   * - flat timing, func: setup at SS, hold at FF
     - +39.3, +6.3
     - +39.3, +5.8
     - 0.0, -0.5
   * - digit broadcast: setup at SS, hold at FF, at least
     - +266.3, +65.1
     - +266.3, +65.1
     - 0
   * - top ``clk`` insertion at registers, SS
     - 322.4 to 336.5
     - 322.9 to 336.6
     -
   * - top ``clk`` skew at SS, FF
     - 14.1, 12.9
     - 13.8, 12.7
     -
   * - top ``ring_clk`` sinks, skew at SS
     - 102, 2.8
     - 104, 3.1
     -
   * - largest clock sink slew at SS (aim 55)
     - 49.6 at ``u_control.coeff_count[0]``
     - 49.6 at the same pin
     -

Every sign-off slack stays within 5 ps of release 1.1 in every mode and
corner, and the partition's sign-off gave release 1.1's figures again. In
flat timing of the same run the ECO'd top reads 0.56 ps less hold at FF
(+5.77 against +6.33), 2.0 ps less hold at SS (+18.35 against +20.32) and
3.4 ps less setup at FF (+231.03 against +234.46). These were not traced
path by path.

Hand-off
--------

The set holds the partition's files from its released layout and the top's
from the ECO'd one (``make handoff-eco1``, ``build/eco1/handoff/``); the
top's timing views were written one session a corner from the ECO'd
database. The read-back (``make handoff-check-eco1``) found every worst
slack within 1.11 ps of sign-off's (setup at SS at the top, against 0.92 ps
in release 1.1), every register clocked in every mode, and the top on the
partitions' views within 12.15 ps of flat timing for hold (bar 21 ps) and
11.27 ps for setup at FF (bar 12 ps, against 7.56 ps for release 1.1 in the same run,
since flat setup at FF fell by 3.4 ps).

The manifest's sign-off table says that the top's GDS is not among the top
report's inputs. The manifest script knew only release 1.1's path for it,
and sign-off read the ECO'd GDS as ``build/eco1/flow/final.gds``, whose
SHA-256 (``a2a88e8e...``) equals that of ``assens_kse/assens_kse.gds`` in the
set. A later commit passes that path to the manifest; the copy in
``runs/excerpts/release_1_2/handoff_manifest.rst`` is the one the release run
wrote.

After the release
-----------------

Two later commits change no released file's output. The hand-off manifest
takes the path under which sign-off read the ECO'd GDS. The ECO stage now
prints each repair round's changes and stops if a round changed a released
cell; ``make eco1-stage-test`` shows it stop on an open setup at an 843 ps
clock with no repair round (-34.6 ps), and on 14 released cells resized
when they are left free to repair. With them held, a probe at 843 ps
resized 1 new cell, added 17 buffers and changed no released cell. The
ECO'd database stayed the same (equal ``final.def``).

What was not run or is open
---------------------------

- The 29 to 31 s that the twelve runs take in sign-off's bench leave 9 s of
  the 40 s bar; the 16 reconfigurations in ``errors`` added about 2 s.
- Three top-level mutants survive, as in release 1.1 (``runs/mutants.rst``);
  no formal proof was run.
- The macros' typical-only views make every slack through them and every
  power figure an estimate, as before.
- The scratch copies with which the bench was seen to fail on release 1.1's
  RTL and on five RTL mutants are not kept, nor the probe that compared
  the router's timer on the kit's and the corrected sequential libraries.

Figures against the previous release
------------------------------------

The targets and bars that the sections above leave out, for the ECO'd top
against release 1.1's top. Release 1.2's figures come from eco1-release-1
and the own checks of the same clone's ``make signoff``
(``runs/excerpts/release_1_2/``), release 1.1's from that ``make signoff``'s
run on ``assens_kse``. The partition's figures (part-release-3) equal
release 1.1's. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.1 top
     - Release 1.2 top (ECO'd)
     - Run
   * - Cells added, removed, moved, and nets routed again
     - as the patch was made (16, 0, 0), at most 80 nets
     -
     - 16, 0, 0 (fill aside), 45 nets
     - sign-off ``frozen``, ``goals``
   * - Frozen ports, pins, pin order, outline, placement, clock tree
     - unchanged but the four new registers
     -
     - pass
     - sign-off ``frozen``
   * - Equal to the patched RTL and its synthesis
     - every register and output
     -
     - pass
     - sign-off ``equiv``, ``rtl``
   * - Scan chains that take the new registers
     - at most 400 flops, none ending on ``u_control.ecc_test``, every
       chain shifts
     - chain 45 347 flops, chain 49 102
     - chain 45 349 flops, chain 49 104
     - ``make eco1-check-scan``, ``make eco1-scan-shift``
   * - Flat timing, shift: setup at SS, hold at FF
     - no negative slack
     - +541.6, +6.3
     - +541.9, +5.8
     - ``make eco1-flat-timing``
   * - Group broadcast, capture clock spread at SS and FF
     - not judged
     - 24.3, 23.1
     - 24.3, 23.1
     - ``make eco1-digit-skew``
   * - Placed cells at the top, and in all with the four partitions
     - about 9,000, about 97,000
     - 8,440, 72,608
     - 8,456, 72,624
     - sign-off ``placement``
   * - SLVT share of the top's final netlist
     - at most 28%
     - 2.0% (166 of 8,440)
     - 2.0% (166 of 8,456)
     - ``make eco1-final-cells``
   * - Hand-off set: worst slack against sign-off's, top on the views
       against flat timing for hold and for setup at FF
     - every view read back, bars 21 and 12
     - 0.92, 9.49 and 7.56
     - 1.11, 12.15 and 11.27
     - ``make handoff-check-eco1``
