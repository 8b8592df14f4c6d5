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

Flat setup at FF after the ECO
------------------------------

Flat timing in functional mode at FF was run again on release 1.1's top and
on the ECO'd top, each with the released partition, and gave the figures
above once more (setup +234.46 and +231.03 ps, hold +6.33 and +5.77 ps). The
worst 50 endpoints of each path group were then reported with both clock
trees expanded and compared path by path. The worst setup path is the same
in both tops, from ``u_body.ready`` to the output ``s_body_tready``, and the
next one is 40 ps better. Its cells, nets and loads are unchanged. Its data
arrives 0.10 ps later because every ``clk`` sink is 0.09 to 0.10 ps later.
The root net ``clknet_0_clk`` gained 0.09 fF. Of the nets routed again,
only ``net14`` came nearer to it. The ECO routed it to its new load
``eco1_ring_ecc_test_3_load``, and it now passes 0.144 µm from the root net
instead of 0.240 µm.

The other 3.3 ps are on the capture side and come from the constraints. The
output delay of ``s_body_tready`` (515 ps) counts from the clock pin of the
``clk`` register nearest the mean clock arrival (``at_mean_arrival`` in
``constraints/assens_kse.func.sdc``). Over the 11,255 ``clk`` sinks of
release 1.1 and the 11,257 of the ECO'd top, the mean rose by 0.108 ps while
the two registers concerned rose by 0.095 and 0.092 ps. That moved the
reference from ``u_result.in_data[21]`` to
``u_result.g_queue_entry[1].entry_data[39]``. Both are among the ten
registers nearest the mean in both tops, all within 0.016 ps of it, so the
choice turns on hundredths of a picosecond. The old reference and
``u_body.ready`` sit below ``clkbuf_leaf_6_clk``, the new reference below
``clkbuf_leaf_5_clk``. The clock path that the reference shares with the
launch register now ends at ``clknet_3_1__f_clk`` instead of
``clknet_leaf_6_clk``, so the reconvergence credit falls from 18.08 to 15.15
ps, and the reference's clock arrives 0.42 ps earlier. A probe that set the
output delay again from each reference timed the path at +234.46 ps on the
ECO'd top from ``u_result.in_data[21]``, and at +231.04 ps on release 1.1's
top from ``u_result.g_queue_entry[1].entry_data[39]``.

Hold at FF fell by 0.56 ps on one path in both tops, from the input
``ring_in_data[6]`` to ``u_ring.node_data[6]``. Its input delay counts from
the ``ring_clk`` register nearest the mean, which moved in the same way from
``u_part1/u_ring.g_config[17].value[0]`` to
``u_part0/u_ring.g_config[18].value[7]``, whose early clock arrival is 0.25
ps earlier. The path has no reconvergence credit in either top. The other
0.30 ps is a change in the layout. ``net18`` (``rebuffer18`` to ``_06905_``)
keeps its wires, but its grounded capacitance fell by 0.16 fF (3.85 to 3.69
fF in all), so ``rebuffer18`` and ``_06905_`` are 0.29 ps faster. The only
net routed again near it is ``net14``, whose old wires on M4 ran under the
wire of ``net18`` on M6. From the old reference the ECO'd top gives +6.03
ps, and from the new one release 1.1's top gives +6.08 ps. Hold at SS
(+20.32 to +18.35 ps) is the same path with the same two causes, 1.32 ps
from the reference and 0.61 ps from ``net18``.

Among the worst 50 endpoints of each group, every other ``clk`` path moved
by 0.47 ps or less. The ``ring_clk`` paths, with 5,680 ps of setup slack or
more, show the ECO's own logic (``ring_in_valid`` to ``u_ring.node_data[3]``
through ``eco1_read_bit_3`` lost 59.2 ps) and the ring reference's move
(11.4 to 11.7 ps either way on the ring scan outputs). The two leaves that
took the new registers are on none of the paths below.

Times in ps. Clock arrivals count from the clock edge, and on a path from an
input port the launch clock is that of the reference register.

.. list-table::
   :header-rows: 1

   * - Path, release 1.1 / ECO'd top
     - Check
     - Slack
     - Data arrival
     - Launch clock
     - Capture clock
     - Reconvergence credit
   * - ``u_body.ready`` to ``s_body_tready``
     - setup
     - 234.46 / 231.03
     - 352.43 / 352.53
     - 197.09 / 197.19
     - 170.82 / 170.40
     - 18.08 / 15.15
   * - ``m_res_tready`` to ``u_result.queue_count[2]``
     - setup
     - 274.15 / 273.77
     - 789.54 / 790.17
     - 197.88 / 198.50
     - 167.30 / 167.54
     - 0 / 0
   * - ``s_body_tdata[10]`` to ``u_body.beat_data[10]``
     - setup
     - 275.88 / 275.56
     - 790.55 / 791.17
     - 197.88 / 198.50
     - 168.25 / 168.56
     - 0 / 0
   * - ``ring_in_data[6]`` to ``u_ring.node_data[6]``
     - hold
     - 6.33 / 5.77
     - 193.24 / 192.70
     - 151.74 / 151.49
     - 177.85 / 177.88
     - 0 / 0
   * - ``u_part0/g_coeff[0].u_expander.restart_state[256]`` to ``state[256]``
     - hold
     - 9.34 / 9.34
     - 202.93 / 203.02
     - 165.15 / 165.24
     - 194.61 / 194.70
     - -17.11 / -17.11

Apart from these tenths of a picosecond the timing of the design did not
change, and the worst setup path at FF keeps 231 ps of slack on release
1.1's gates and wires. The hand-off read-back, however, compares the flat
figure with the top on the partitions' views (+242.02 ps in release 1.1,
+242.30 ps after the ECO). That session picks its reference among the top's
own registers (``u_ingress.beat_data[5]``, then ``u_result.in_data[54]``),
whose clock arrives some 26 ps later than the flat reference's, and gives
the path no reconvergence credit. The gap of 7.56 ps became 11.27 ps, 3.43
ps of it from the flat side and 0.28 ps from the views' side. Both figures
hang on which register lies nearest a mean, and here that choice alone was
worth 3.4 ps, more than the 0.73 ps left to the 12 ps bar. A later change to
the top can therefore cross the bar with no path slower. The bar was left as
it is.

The commands below were run from the worktree, with ``PNR``,
``PLATFORM_DIR``, ``TIMING_THREADS=4`` and ``SEQUENTIAL_LIBERTY_DIR`` set as
``TIMING_ENV`` in ``tools/timing.mk`` sets them and ``MAIN`` naming the
project's folder whose ``build/`` holds both tops. Each session took 3 to 5
s.

.. code-block:: none

   make handoff-liberty
   bash scripts/flat_timing.sh flat --flow-dir $MAIN/build/flow --out build/trace/release11/flat
   bash scripts/flat_timing.sh flat --flow-dir $MAIN/build/eco1/levels --out build/trace/eco1/flat
   for top in release11:build/flow eco1:build/eco1/levels; do
     dir=$MAIN/${top#*:}
     TIMING_MODE=func TIMING_CORNER=FF TIMING_OUT=build/trace/${top%%:*}/paths PATH_COUNT=50 \
       TOP_NETLIST=$dir/assens_kse/final.v TOP_SPEF=$dir/assens_kse/assens_kse_FF.spef \
       PARTITION_NETLIST=$dir/kse_partition/final.v PARTITION_SPEF=$dir/kse_partition/kse_partition_FF.spef \
       TIMING_SDC=constraints/assens_kse.func.sdc $PNR -exit scripts/flat_worst_paths.tcl
   done
   python3 scripts/compare_path_reports.py build/trace/{release11,eco1}/paths/func_FF.setup.rpt --group clk
   python3 scripts/compare_path_reports.py build/trace/{release11,eco1}/paths/func_FF.hold.rpt

The same loop at SS traced the hold at SS. The comparison's lines for the
two paths that moved:

.. code-block:: none

   clk u_body.ready$_SDFF_PP0_ -> s_body_tready: capture clock taken at u_result.in_data[21]$_DFF_P_/CLK,
     then at u_result.g_queue_entry[1].entry_data[39]$_DFF_P_/CLK
   ring_clk ring_in_data[6] -> u_ring.node_data[6]$_DFFE_PP_: rebuffer18/Y 17.54 -> 17.37 ps;
     _06905_/B3 1.56 -> 1.51 ps; _06905_/Y 19.32 -> 19.23 ps

The reference probe was a scratch session on each top that listed the
registers nearest each clock's mean, set the two ports' delays again from
each release's reference register and timed the two paths. Neither the probe
nor the one-off comparisons of the parasitics of ``net18`` and
``clknet_0_clk`` and of the wires of ``net14`` in the two final DEFs are
kept. The probe's lines on the ECO'd top:

.. code-block:: none

   probe: clk default sinks 11257 mean 184.4546
   probe:   candidate u_result.in_data[21]$_DFF_P_/CLK gap 0.0138 arrival 184.4408 rank 7
   probe:   candidate u_result.g_queue_entry[1].entry_data[39]$_DFF_P_/CLK gap 0.0005 arrival 184.4541 rank 0
   probe: s_body_tready setup from u_result.in_data[21]$_DFF_P_/CLK 234.46
   probe: s_body_tready setup from u_result.g_queue_entry[1].entry_data[39]$_DFF_P_/CLK 231.03
   probe: ring_in_data[6] hold from u_part1/u_ring.g_config[17].value[0]$_DFF_P_/CLK 6.03
   probe: ring_in_data[6] hold from u_part0/u_ring.g_config[18].value[7]$_DFF_P_/CLK 5.77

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
