Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second review of the plan added the
cases S1 to S4, the review of release 1.1 the findings R1.1-1 and
R1.1-2, the review of the release 1.2 ECO the findings R1.2-1 to R1.2-3
and the notes R1.2-N1 to R1.2-N3, and the review of the 1.2 GHz grade's plan
the findings R1.3-1 to R1.3-4 and the note R1.3-N1. The findings R1.4-1 to
R1.4-4 and the notes R1.4-N1 to R1.4-N3 concern release 1.4's spare cells
and ECO 2. The review of release 1.5's plan added the items R1.5-1 to
R1.5-4 on the two-row derivative, and the review of its first pass R1.5-5.
The review of release 1.6's plan added the items R1.6-1 to R1.6-4 on the
one-buffer derivative, and the review of release 1.5 the item R1.6-5.
The review of release 1.6 added the items R1.7-1 to R1.7-3, and four
faults found at the ports of release 1.7 the items R1.8-1 to R1.8-4.
Each row gives the failing case, its severity, the fix now in the design,
and the test or run that covers it.
Bench runs are named by their ``+test`` plusarg (``designs/assens_kse.json``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ring reset 10 us into a long key switch clears the enable, and the
       host rewrites n, l, key and IVs; the core captures the new values
       mid-run and never meets its new last group. A core reset during a key
       write captures a half-written key. The top's enable, one hop ahead,
       overtakes the last key bytes bound for partition 3.
     - high
     - Every ring node has its own EN, and its configuration registers
       accept writes only while EN is clear. The top captures n and l only
       when idle; the partitions load keys only on the top's load strobe.
     - bench run ``r1``
   * - R2
     - n = 256, l = 4: a core reset after 100 body beats leaves 156 in
       flight, and every later result is 100 rows off without a flag.
     - high
     - After a core reset or a missing ``s_body_tlast`` the body path
       discards through the next ``s_body_tlast``, and a capture discards
       the rest of a packet under way; the result is flagged, and no result
       beat leaves before the body MAC has finished.
     - bench run ``r2``
   * - R3
     - At about 3 W/mm2 in the partitions, bumps 50 um apart per rail drop
       about 2.4% at the top alone, over its 1.6% share.
     - high
     - Micro-bumps alternate on a 25 um grid (35 um per rail), and the M8
       and M9 mesh is sized from the power of the first synthesis.
     - power estimate in ``runs/``; sign-off ``ir`` at both levels with the
       bump sites as sources (top 1.23% of 1.6%, partition 0.389% of 0.4%)
   * - R4
     - After the register file's 218 ps clock-to-output, derated to 240 ps,
       about 580 ps remain, against 585 to 635 ps for bank select, a 3:2 row
       and a 32-bit adder.
     - medium
     - The read data is registered as its own stage R; a word is reused only
       after 96 cycles.
     - placed timing at SS; sign-off ``slack`` (partition setup +36.3 ps at
       SS) and flat timing (+30.1 ps)
   * - R5
     - ``ring_rst_n`` released just before an edge: the top node acts two
       cycles later and the partitions three, so a write sent at once loses
       its header and address bytes.
     - medium
     - ``ring_in_ready`` stays low until every ring node is out of reset.
     - bench run ``r5``
   * - R6
     - n = 0 or l = 0 gives no groups and the result mux waits forever;
       n = 3,000 wraps the address; at n = 2,048 the word b wraps onto
       coefficient 0.
     - medium
     - n is limited to 1 to 2,048 and l to 1 to 4 at capture (CFG_ERR
       otherwise), and b is held in a register beside each buffer.
     - bench run ``r6``
   * - R7
     - Key, IV0 and IV1 are 384 ring flops, so one ring chain per partition
       exceeds 400 flops.
     - low
     - Two ring chains per partition.
     - scan check and shift simulation (two ring chains of 206 flops a
       partition, every chain shifts)
   * - R8
     - The plan said no lockup element is approved, yet ``SDFL*`` is.
     - low
     - Statement corrected; chains never mix clocks, so none is used.
     - scan check
   * - R9
     - The planned die leaves about 6% of growth in partition height.
     - note
     - The top outline is derived from the partition's measured outline
       after the first synthesis.
     - floorplan check on the placed and the final layouts
   * - S1
     - C1 runs and C2 is loaded under key K1. The host reconfigures the
       partitions to K2 while C1 runs; when C1 ends, each partition is
       between key switches, loads K2, and C2 is switched with K2 masks
       without a flag. A ring reset followed by reconfiguration fails alike.
     - high
     - The partitions load keys only on the strobe that the top sends when
       it captures a configuration, and the top captures only when it holds
       no ciphertext that it has taken and not finished.
     - bench run ``review``, case (a)
   * - S2
     - After a key change with the same n and l, the fabric completes a K1
       body packet that it had started, and the first K2 key switch uses K1
       bodies without a flag.
     - high
     - Every capture empties the body path and discards the rest of a
       packet under way, through its ``s_body_tlast``; beats that come while
       the top is stopped are discarded.
     - bench run ``review``, case (b)
   * - S3
     - A body framing error at n = 2,048 discards up to 2,048 beats while the
       next key switch issues groups gated only by ``grp_ready``; digits are
       lost. A result stalled on its last beat lets a third key switch start
       while two body results wait.
     - high
     - A group issues only when the body MAC can store its digits, a first
       group only when the body MAC can take a new key switch, and the
       partitions hold their state between groups.
     - bench runs ``review``, case (c), and ``backpressure``
   * - S4
     - A core reset clears the held status bus while the ring domain, whose
       synchronized request is still high, captures it; the host reads a
       count that never existed.
     - medium
     - The held bus is reset-free; after a reset the core loads it again
       only once the synchronized acknowledge is low.
     - bench run ``review``, case (d)
   * - R1.1-1
     - The macro clock gates are left at ``ICGx1``, as the RTL instantiates
       them. On a 25 fF macro clock pin ``ICGx1`` gives about 385 ps of
       transition at SS against the view's 227 ps limit, and the pin's edge
       comes 192 ps after the gate's input.
     - medium
     - The layout sizes every macro clock gate at ``ICGx8DC``, the only gate
       that holds a 25 fF pin within the 55 ps slew aim at SS, the clock
       trees tap each gate earlier by its own delay, and every macro clock
       pin is held to the tree's slew aim.
     - clock-tree report at SS and FF on the final layout
       (``make clock-tree``), which fails at 288.5 ps on ``wclk`` with an
       ``ICGx1`` put back (``make clock-tree-test``); sign-off ``slack``,
       hold at FF
   * - R1.1-2
     - The plan's power table had a leakage column inside the groups.
     - note
     - Column dropped.
     - power tables of ``runs/release_1_1.rst``
   * - R1.2-1
     - The ECO's ``[frozen]`` table kept placement and listed the new cells
       and registers under ``except``. Placement compares the start cells
       only, so a new gate is no change and its entry matches nothing, and
       start gates left without a load by the patch were not listed.
     - serious
     - ``except`` lists exactly what the checks report, each with its
       reason: the four new registers, which the clock tree reports. The
       patch as made leaves every start gate loaded, so it removes none and
       placement reports nothing; the cells-removed goal is 0.
     - sign-off ``frozen`` and ``goals`` on ``assens_kse_eco1``
   * - R1.2-2
     - Copying the changed registers' whole fan-in cones from the new
       synthesis brings the two check-bit trees and the read multiplexer's
       decode, about 100 cells, against the 40-cell ceiling.
     - serious
     - The patch is made at cut points on the existing nets (one gate on
       each check-bit net, one term in each new read bit, the four
       registers with their load gates): 16 cells, proven equal to the
       patched synthesis.
     - sign-off ``equiv`` and ``rtl`` on ``assens_kse_eco1``; ``goals`` on
       cells added, removed and moved
   * - R1.2-3
     - The bench already has the twelve runs that the design check allows,
       and the input buffers' walk model accepts only the syndromes of data
       bits 0 and 1, so ``ECC_TEST`` = 0x4 raises an error from its ninth
       write.
     - medium
     - The 16 values go into the existing runs, and the patch covers the
       bench's run list and macro models as well as the RTL, the model and
       the cases.
     - sign-off ``bench`` on the patched copy (``make eco1-function``, in
       CI)
   * - R1.2-N1
     - The top's ``clk`` chains hold 346 to 347 flops and its ring chain
       102, and a new ``u_control.ecc_test`` register must not end a chain,
       since it samples a ``ring_clk`` register.
     - note
     - Chains 45 and 49 take two registers each (349 and 104 flops), and no
       new register takes a chain's last link.
     - ``make eco1-check-scan`` and ``make eco1-scan-shift`` on the ECO'd
       top
   * - R1.2-N2
     - The nearest leaf for the new ``u_control`` registers may be the one
       with the top's worst sink slew.
     - note
     - The stage reads each new register's leaf against the 55 ps aim and
       stops above it: ``clknet_leaf_28_clk`` reads 45.6 ps at SS.
     - ECO stage report; ``make eco1-clock-tree``
   * - R1.2-N3
     - ``runs/signoff.csv`` has no rows for the new configuration.
     - note
     - Recorded with ``--record`` before the release run.
     - sign-off ``record`` on ``assens_kse_eco1`` under ``--release``
   * - R1.3-1
     - The plan kept the shift constraints unchanged at the grade. The
       released shift SDCs bound the clock crossings with a literal 943 ps,
       while sign-off holds the crossing bound of every mode to the locked
       ``max_delay_ns`` of 0.833 ns, so the ``sdc`` check fails at both
       levels of the grade.
     - medium
     - The grade's shift SDCs keep their 10 ns clocks and bound the
       crossings to 833 ps, like the functional ones.
     - sign-off ``sdc`` on ``kse_partition_1200`` and ``assens_kse_1200``
   * - R1.3-2
     - The plan dropped the partition's 56% utilization target. The core is
       frozen at 5,225.2 um2, so the band of 55.5% to 56.5% allows at most
       2,390 um2 of synthesized cells, and a synthesis at 833 ps that sizes
       and buffers freely leaves it.
     - medium
     - The 56% target stands. Synthesis finds time in the threshold voltage
       and the structure of the logic at equal area, and sizing and
       buffering are left to the layout's repair, whose cells count in the
       routed utilization only.
     - floorplan check on the grade's partition (``make
       grade-floorplan-check``, 56.04%); area figures of
       ``runs/grade_1200_first_pass.rst``
   * - R1.3-3
     - The grade reads its settings through the common flow. ECO 1's
       ``[frozen]`` start is the rebuilt release 1.1 top, so a change to the
       common flow moves start and ECO together, and the record's slack
       tolerance hides it.
     - medium
     - The 1.06 GHz grade's scripts, constraints and configurations stay as
       released, and each level reads a grade's settings only when the flow
       names them. ``make signoff`` compares the SHA-256 sums of the rebuilt
       1.06 GHz final netlists and DEFs, and of the GDS files where they are
       deterministic, with release 1.2's and fails on any difference.
     - ``make release-sums`` in ``make signoff``, and ``make
       release-sums-test`` on a changed and a missing file
   * - R1.3-4
     - The plan counted SLVT as an unused lever on both levels, from release
       1.1's shares of 0.4% and 2.0%. The top's worst path, the body MAC's
       product, is mostly SLVT already, so its 28 ps at 833 ps cannot come
       from the threshold voltage.
     - medium
     - The top's 28 ps is planned from structure, sizing, placement or
       useful skew.
     - first-pass record ``runs/grade_1200_first_pass.rst``, with the
       flavour mix of each path class
   * - R1.3-N1
     - The budget after a macro output was first given as 500 ps.
     - note
     - The stage budget's rule gives about 470 ps: the macro's derated
       240 ps access is 119 ps more than a flop's 121 ps.
     - ``doc/plan.rst``, section Release 1.3: 1.2 GHz speed grade
   * - R1.3-N2
     - Found in the grade's first layout, not in the review. The core scan
       ports kept their 650 ps outside, which left 153 ps inside, and the
       chain heads had too little setup at SS for the hold buffers that they
       need at FF. The 650 ps came from the top's 40% of the period, which
       scales.
     - note
     - The grade partition's core scan ports take 333 + 250 ps, rounded up
       to 600 ps, in its SDC and its sign-off configuration.
     - sign-off ``slack`` and ``sdc`` on ``kse_partition_1200``;
       ``runs/grade_1200.rst``
   * - R1.4-1
     - ECO 2 is to be metal-only, but no layer was named to keep. Asked to
       route the changed nets again, the router also moves neighbouring
       wires and clock trunks on any layer, whatever their wire type, so an
       ECO could change the masks above M6 and the clock tree's wiring
       without a failing check.
     - serious
     - The ``[frozen]`` table of ``assens_kse_1200_eco2`` keeps V6, M7, V7,
       M8, V8 and M9 beside placement and the clock tree. The changed nets
       are routed on M2 to M6 in a session in which every other routed net
       is held as special wiring, and their wires are spliced into the
       patched layout. At most 88 nets may be routed again, twice the 44
       nets that the patch names.
     - sign-off ``frozen`` on ``assens_kse_1200_eco2`` (0 changes on each
       kept layer, placement and the clock tree, ``nets_rerouted`` 54) and
       ``goals``
   * - R1.4-2
     - The spares count in the partition's 56% band, but the floorplan
       check measured the synthesized netlist at the floorplan, which holds
       none, because the layout inserts them after global placement. A
       partition with any number of groups passed, and nothing checked that
       every register has a group within reach.
     - medium
     - The floorplan check adds the spares of the judged layout to the
       netlist at the floorplan and holds the sum to the band in the level's
       settings: 56.41% with eight groups, and at most ten fit. The spare
       check accepts 7 or 8 groups in the partition, 10 to 16 and at most
       40 um2 at the top, and holds every register within 30 um of a group.
     - ``make grade-floorplan-check``, and ``make flow-check-test``, in
       which 30 groups fail; ``make spare-check-partition`` and ``make
       spare-check-top``, and ``make spare-check-test`` with a group
       removed
   * - R1.4-3
     - Nothing in the bench judged STATUS bit 3 or ID 0x4C. A flag taken
       from the core's status bus, one ring cycle late or held until a ring
       reset agrees with ECC_UNCORRECTABLE in a steady state, and disagrees
       only in the edges after a reset.
     - medium
     - ECO 2's bench patch raises the uncorrectable count to 16 in run
       ``r5`` and judges ECC_ERR against ECC_UNCORRECTABLE on every STATUS
       read of the top, and edge by edge across core resets, ring resets and
       both together. It also reads ID 0x4C.
     - ``make eco2-bench-bite``: the bench passes on the patched copy and
       fails on the base's RTL and on nine mutants of the RTL patch; ``make
       eco2-bench-bite-test``
   * - R1.4-4
     - ``runs/signoff.csv`` held release 1.3's figures for the grade's
       levels, which the spares move, so sign-off's ``record`` check would
       compare the base with another layout.
     - low
     - Each grade level is recorded with ``--record`` once its layout first
       passes sign-off, and again before the release run.
     - sign-off ``record`` under ``--release`` on ``kse_partition_1200``,
       ``assens_kse_1200`` and ``assens_kse_1200_eco2``
   * - R1.4-N1
     - The group holds its gates at x1, but the kit has no OA22 at x1.
     - note
     - The group takes OA22x2, the smallest OA22 of the kit.
     - ``make spare-check-partition`` and ``make spare-check-top``, their
       ``groups complete`` and ``area`` items (2.420 um2 a group)
   * - R1.4-N2
     - Found in the base's first own checks. The spare
       gates are ``dont_touch`` and the spare flops are not, and the
       clock-tree check found 16 register clock pins off the trees in the
       partition and 22 at the top.
     - note
     - Each spare flop has its clock, data, scan input and enable on its
       group's low tie, which keeps it off the tree and out of the stitch.
       The own clock-tree check counts a clock pin on a ``spare_gNN_lo`` net
       apart, the flat timing check excuses it as unclocked, and the scan
       check holds every spare flop out of the chains with its four inputs
       tied.
     - ``make grade-clock-tree``, ``make grade-flat-timing`` and ``make
       grade-check-scan``; ``make grade-check-scan-test`` with a spare flop
       untied
   * - R1.4-N3
     - Sign-off's cell limit is judged on the synthesized netlist, which
       holds no spares, while the own cell report of the final netlist
       counted them with the logic, so a spared level no longer compared
       with its base.
     - note
     - The own cell report gives the spares in a row of their own and holds
       them to the approved list like every other cell.
     - the own cell report of ECO 2's top (``make eco2-final-cells``);
       ``make cells-test`` on a small spared netlist
   * - R1.5-1
     - The plan let the scan chain count fall with the registers. At G = 2 a
       partition has 2,632 registers, about 400 of them on the ring, and six
       core chains of about 372 flops with two ring chains would give 38
       chains in all. ``scan_in`` and ``scan_out`` would shrink from 50
       bits, against the rule that the top's ports are unchanged, the
       interface's scan map and the constraints, which name chains 0 to 8
       as core and 9 and 10 as ring.
     - medium
     - The product's chains are kept, with about 250 flops a core chain.
     - ``make rows2-scan-shift`` through all 50 chains on both derivative
       levels; sign-off's port and constraint checks
   * - R1.5-2
     - The throughput target, read as written, cannot hold at G = 2. At
       n = 256 and l = 4 a key switch has 1,024 rows in 512 groups and takes
       49,152 cycles, 192 cycles for four rows, against one four-row group
       per 96 cycles.
     - medium
     - The rate follows the group depth, one two-row group per 96 cycles
       per partition, and the goal in the derivative's limits file says so.
     - the sustained workload on the derivative, with
       ``bench_group_cycles`` at most 96.0 in sign-off's goals
   * - R1.5-3
     - A bite check on the ECO 2 grade's RTL and on the patch's own
       constants proves little. The bench checks the case's G against
       ``GROUP_ROWS`` before any traffic, and a wrong ID fails at its first
       read.
     - note
     - The bench is also seen to fail on mutants that keep G = 2 and ID
       0x4D and break what only G = 2 uses: the K* and IV* phase select,
       the body MAC's pop across two groups of one beat, and the last
       group's padding.
     - ``make rows2-bench-bite``
   * - R1.5-4
     - The top's outline was off the 2.16 um step. A die of 2 x 4.32 +
       2 x 83.2 + 8.1 um put the upper partitions 91.3 um up, 42.27 steps.
       The input buffers also set a floor under the partition's height.
     - note
     - The top is derived from the step (``scripts/derive_outline.py``),
       and its floorplan stage and the floorplan check confirm that the
       core holds the buffers.
     - the top's floorplan stage, ``make rows2-layout-check``, ``make
       rows2-outline-check`` and the failing case in ``make
       flow-check-test``
   * - R1.5-5
     - The derivative's top read 1.476% of static drop on VDD against
       0.984% on VSS on a grid that is alike for both nets. Each bump fed
       its straps at one point at the pad's centre, and sign-off's solver
       joins each M9 strap piece between two via stacks to the grid at one
       end only, so the drop followed the pads' places against the M8
       straps.
     - medium
     - Every pad feeds each strap under it along a row of points that
       covers the via stack under the pad (0.61% and 0.79%). The solver's
       one-sided join stays as a ``tool:`` row in ``signoff/pending``.
     - ``make ir-sources-check``, ``make rows2-ir-sources-check``, the
       failing cases in ``make ir-sources-test``, sign-off ``ir``
   * - R1.6-1
     - The plan said the ports of the one-buffer derivative behave as the
       product's at n up to 1,024, but every buffer read takes a write
       cycle. At n = 1,024, l = 1 about 43 reads fall in the 1,024 write
       cycles of the second ciphertext, each pushes a write back, and
       ``s_ct_tready`` is low in about 43 cycles in which the product's is
       high.
     - medium
     - At every n ``s_ct_tready`` may stay low for one more cycle per buffer
       read (``doc/interface.rst``, Ciphertext stream). The ingress offers
       ready only while its write queue can take a beat's two words.
     - the derivative bench's port rule in every run, the n = 1,024
       back-to-back case (``+then=back``, 52 extra low cycles against 52
       reads), the bite check's ``ready_late`` mutant
   * - R1.6-2
     - A second ciphertext held behind the first one's reads lives almost a
       whole key switch (about 196,000 cycles at n = 2,048, l = 4). If a
       ring reset alone or an enable clear made the ingress refuse the rest
       of it, it would never complete, the core would never go idle and
       the upstream would stop mid-packet.
     - medium
     - A ciphertext whose first beat was taken is taken whole, also after a
       ring reset alone or an enable clear (``doc/interface.rst``,
       Ciphertext stream and Resets). Only the start of a packet waits for
       the run state and a free record.
     - the derivative's ``+then=held`` test: a ring reset alone and an
       enable clear with a 2,048-coefficient second ciphertext held, each
       followed by its completion and run
   * - R1.6-3
     - Write priority at the one buffer survives every case the plan
       listed. At n = 2,048, l = 1 it only stretches the digit unit's
       bursts, and at n = 256, l = 4 the read-ahead hides it.
     - medium
     - A back-to-back case at n = 1,024, l = 1 with the second ciphertext at
       full rate, with the cadence measured through both key switches. The
       bench also follows every buffer access against its own model of the
       slots.
     - ``+then=back`` on cases ``back1024`` and ``back2048``; the bite
       check's ``write_priority`` mutant fails it by its cadence
   * - R1.6-4
     - A power goal of 86.0 mW for the one-buffer top was 1.8 mW looser than
       its own reasoning, and would pass a buffer clock gate left open in
       60% of cycles.
     - medium
     - The goal is 84.5 mW: the product top's 86.17 mW less the removed
       buffer's 2.0 mW, with 0.3 mW for the spares.
     - sign-off ``power`` against the goal in
       ``signoff/assens_kse_onebuffer.toml``
   * - R1.6-5
     - The review of release 1.5 found no G = 4 case made for a key switch
       whose last group holds fewer than four rows. Case ``rand_a`` (n = 37,
       l = 3, R = 111) does end in a group of three rows, but only by its
       random draw, and nothing stated it.
     - low
     - Case ``tail771`` (n = 257, l = 3, R = 771, last group of three rows)
       runs in the product's smoke run on both levels' benches and first in
       the derivative's. Every released level passes it.
     - ``make tail771-check``; the ``smoke`` run of every level
   * - R1.7-1
     - The one-buffer top's hand-off read-back missed its 12 ps bar at func
       FF setup: the top on the partitions' views read +270.88 ps and flat
       timing +254.61 ps. Flat timing's port reference is a partition
       register, whose clock shares only the tree's first 60 ps with the
       top's registers, and the router's timer captures an output at that
       register's early clock, where sign-off's timer takes its late one.
       Every core clock output reads 22 ps lower at FF, and
       ``s_body_tready`` stood 6.4 ps above the worst path on the views.
     - medium
     - The tree and route stages repair the top's core clock outputs against
       output delays 46 ps larger, the timers' difference at SS
       (``flow/onebuffer/assens_kse.tcl``, ``repair_constraints``). Checks
       and written files keep the constraints as written. The gap is 5.14 ps
       (``runs/onebuffer_clock_balance.rst``).
     - ``make onebuffer-handoff-check``, ``make onebuffer-port-gap``
   * - R1.7-2
     - The one-buffer bench allowed 4 cycles from the read that frees a slot
       to the transfer of the waiting beat, counted from the beat's own
       slots. Those are still held when a waiting beat is taken, so no
       waiting beat was judged, and the interface gave no figure.
     - low
     - Beat m waits for the slot of word 2m-3 and is taken at the latest on
       the 2nd ``clk`` edge after the read of that slot
       (``doc/interface.rst``, Ciphertext stream). The bench holds the
       design to exactly that figure.
     - the bench's port rule in every run, the bite check's
       ``ready_freed_late`` copy (caught in 6 of 12 runs)
   * - R1.7-3
     - ``ci.mk`` listed the targets of ``grade-ci`` and ``rows2-ci`` one by
       one, so a target added to either could miss every CI group. CI's
       groups together ran more threads than the machine has cores.
     - low
     - ``make ci-groups-check`` finds every target of ``make test`` in
       exactly one group. ``.ci/run`` binds each group to processors of its
       own, as many as ``nproc`` gives, and runs the four bench bite checks.
     - ``make ci-groups-check-test``, ``make ci-run-test``,
       ``runs/ci_time.rst``
   * - R1.8-1
     - n = 64, l = 2: the fabric ends a body packet before the top's EN is
       set and sends three whole packets after RUN reads 1. The capture
       discarded the first, the first two results used packets 2 and 3, and
       the third ciphertext waited for bodies for ever.
     - high
     - The body path notes whether the last beat that it took ended a
       packet, and a capture discards only the rest of a packet under way.
       After a core reset the position is unknown and the first capture
       discards up to the next last beat.
     - bench run ``review``, capture at a packet boundary
   * - R1.8-2
     - n = 10, l = 2: EN cleared 1 to 3 ``clk`` cycles before a ciphertext's
       first beat. For up to three cycles the core counted as stopped and
       idle while it took the ciphertext, the body path took a beat into
       its full store, and b_out used the wrong bodies, in some runs
       unflagged.
     - high
     - The core counts as stopped and idle only once no first beat can
       still be taken or is on its way to the count, and the body store is
       emptied while the core is stopped and idle.
     - bench run ``review``, EN cleared at a first beat, 7 offsets
   * - R1.8-3
     - A ring reset 4 to 8 ``clk`` cycles after the first beat of a
       ciphertext taken after a capture that came during a key switch. The
       partitions kept the capture's key load pending with READY low, so the
       ciphertext waited for ever, or ran under the cleared key once EN was
       set again.
     - high
     - A partition cancels a load that has not begun while its ring node is
       in reset, keeps its loaded key and raises READY for the key switches
       already taken.
     - bench run ``resets``, ring reset 0.2 and 10 ns after the capture
   * - R1.8-4
     - A core reset of 2 us: STATUS and the counters read their values from
       before the reset until ``rst_n`` rose. A ring reset of 200 to 380 ns:
       the first STATUS read showed RUN set.
     - medium
     - The core tells the ring that it is out of reset, and the ring's copy
       reads 0 while it is not. After a ring reset the ring takes the
       second request's bus, which the core loaded after the reset.
     - bench run ``resets``, status through a core reset and after ring
       resets of 200 and 330 ns
   * - R1.9-1
     - A ring reset reaching the partitions' nodes within a cycle of the
       start of a key load that a capture asked for during a key switch.
       The bytes cleared on the same ring edge as ``node_up`` fell, the core
       still saw the node up for two to three ``clk`` cycles, and the load
       took an all-zero key and IVs. The next ciphertext's mask was wrong
       and not flagged.
     - high
     - The node clears its key and IV bytes one ``ring_clk`` cycle after
       ``node_up`` falls, and a load that begins before the core sees the
       fall takes its key within five ``clk`` cycles, so it reads the bytes
       of before the reset.
     - bench run ``resets``, ring reset swept in one-``clk`` steps across
       the partitions' load start
   * - R1.10-1
     - The hand-off read-back compared the top on the partitions' views,
       timed in sign-off's timer, with flat timing in the router's timer.
       Where flat timing's port reference is a partition register, the
       router's timer captures each core clock output at that register's
       early clock, where sign-off's timer takes its late one, so the two
       sides differed by the timers and not by the views alone. Three tops
       missed the 12 ps setup bar.
     - medium
     - Flat timing runs in sign-off's timer. The bars stay at 12 and 21 ps.
     - ``make handoff-check`` and the read-backs of every top; ``make
       port-gap`` compares both timers on the flat design

The review of the 1.2 GHz grade's plan also worked the following through
and found them sound:

- the port budgets left inside at 833 ps (423, 288, 378 and 470 ps on
  ``clk``, 5.97 ns on the ring)
- the partition's port budgets at 833 ps (303 ps inside on the core ports,
  against about 96 ps needed on an input and 134 ps on an output; the
  153 ps then left on the core scan ports proved too little, see R1.3-N2)
- the stage budget of about 590 ps
- the shortfalls of about 65 ps in the partition, 28 ps at the top and
  71 ps in flat timing
- the partitions' boundary paths in flat timing at 833 ps (+101.9 ps on
  inputs, +10.7 ps on outputs, +156.3 ps on the digit broadcast)
- the skew of the port registers against 5% of the period
- the power goals of 23.0 and 102.0 mW, and 98.9 mW for the block with four
  partitions at their goal
- the static drop at the goals (0.32% and 1.09%)
- the cell ceilings and the macros' 157 ps minimum period
- the locked testbench at 833 ps, which reads the period and counts its
  reset lengths in ring periods
- the functional crossing bounds
- the key-switch time of 163.8 us
