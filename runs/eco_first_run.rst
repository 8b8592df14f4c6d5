ECO first run
=============

The ECO stage sits between routing and fill at both levels, so the layout
chain is route, eco and final. It reads ``route.odb``, extracts the routed
wires with the kit's rules (``rcx_patterns.rules``), times both modes at SS
and FF, and repairs only what is open: setup or hold below zero, and max
slew, capacitance or fanout violations. Repairs use approved cells only.
Unchanged cells are locked while the new and resized ones are legalized,
only the changed nets are routed again, and the stage stops if the router
leaves a violation or if anything is still open after three rounds. It
writes ``eco.odb``, ``eco.def`` and ``eco.rpt`` beside the other stages,
and fill starts from ``eco.odb``. You run it with ``make flow-eco`` for
the partition and ``make flow-top-eco`` for the top. Every run below used
four threads.

Extracted parasitics are read once for each scene (``read_spef -corner``
with the scene's name). A read with ``-corner SS`` reached the functional
SS scene only, and left the FF and shift scenes without wires, where
functional FF hold showed -1.4 ps. The stage's annotation count looks at
the first scene only, so it also checks the 20 longest routed nets for
wire capacitance in every scene and stops if one has none. A single read
without ``-corner`` gives the same figures as the reads by scene.

What the stage found
--------------------

Both seeded layouts had nothing to repair, and ``eco.rpt`` says so at each
level: no cell added, resized, moved or removed, no net rerouted, and the
router not run. The figures come from ``make flow-eco`` and then
``make flow-top-eco``, run on 2026-12-26 at commit ``0600714``, and
``make flow-partition flow-top`` at commit ``84ddc87`` ran both stages
again with the parasitics check and gave the same figures. Slack is in
ps, and the limit counts (slew, capacitance, fanout) were 0 at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - partition
     - func
     - SS
     - +30.1
     - +30.1
     - +17.3
     - +17.3
   * - partition
     - func
     - FF
     - +157.1
     - +157.1
     - +9.1
     - +9.1
   * - partition
     - shift
     - SS
     - +554.4
     - +554.4
     - +17.3
     - +17.3
   * - partition
     - shift
     - FF
     - +766.0
     - +766.0
     - +9.1
     - +9.1
   * - top
     - func
     - SS
     - +86.3
     - +86.3
     - +23.3
     - +23.3
   * - top
     - func
     - FF
     - +271.3
     - +271.3
     - +7.8
     - +7.8
   * - top
     - shift
     - SS
     - +576.7
     - +576.7
     - +23.3
     - +23.3
   * - top
     - shift
     - FF
     - +769.0
     - +769.0
     - +7.8
     - +7.8

Note that ``make flow-top-eco`` also ran the partition's fill and views
again, now from ``eco.odb``, and with them the top from its floorplan,
because the views are inputs of every top stage. ``make flow-partition
flow-top`` then finished both levels. After each of the two runs, the final
DEF and GDS of both levels, the partition's abstract and its three timing
views were byte-identical to the files that the signed-off run recorded in
``report.json`` (sha256). The layout the top ECO read therefore equals the
seeded one, and sign-off's figures stand for this build.

Agreement with sign-off
-----------------------

The stage's figures before repair are set against ``report.json`` of the
signed-off run (``setup_slack_MODE_CORNER_ns``, ``hold_slack_MODE_CORNER_ns``).
A negative difference means the stage sees less slack than sign-off.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Stage
     - Sign-off
     - Difference
   * - partition
     - setup func SS
     - +30.1
     - +36.3
     - -6.2
   * - partition
     - setup func FF
     - +157.1
     - +167.1
     - -10.0
   * - partition
     - setup shift SS
     - +554.4
     - +564.6
     - -10.2
   * - partition
     - setup shift FF
     - +766.0
     - +770.3
     - -4.3
   * - partition
     - hold SS, both modes
     - +17.3
     - +15.8
     - +1.5
   * - partition
     - hold FF, both modes
     - +9.1
     - +9.1
     - 0.0
   * - top
     - setup func SS
     - +86.3
     - +82.8
     - +3.5
   * - top
     - setup func FF
     - +271.3
     - +269.2
     - +2.1
   * - top
     - setup shift SS
     - +576.7
     - +581.6
     - -4.9
   * - top
     - setup shift FF
     - +769.0
     - +762.6
     - +6.4
   * - top
     - hold SS, both modes
     - +23.3
     - +34.7
     - -11.4
   * - top
     - hold FF, both modes
     - +7.8
     - +11.1
     - -3.3

Hold at FF agrees within 0.1 ps in the partition and 3.3 ps at the top.
Setup in the partition is 4.3 to 10.2 ps pessimistic. Its worst path
(``g_coeff[1].u_adder.carry[1]`` to ``result[31]``) is the same in both,
with an arrival 7.8 ps later in the stage over 17 cells, because the
stage's extraction gives more wire capacitance: 21.68 pF over the 16,502
nets against 19.95 pF in sign-off's SPEF.

The top's SS hold differs most. The stage's worst is the port path from
``ring_in_data[6]`` to ``u_ring.n_low[6]`` at +23.3 ps, which sign-off
times at +37.6 ps (its own worst is a core clock path at +34.7 ps). On that
path the ``AO32x1`` cell ``_07346_`` and the wire into it take 30.0 ps in
the stage and 44.6 ps in sign-off. The stage errs towards repair on hold,
but it sees up to 6.4 ps more setup slack than sign-off at the top, so a
setup miss that small could pass the stage unseen. Sign-off remains the
judge.

The sign-off figures for this comparison were read again by
``signoff run signoff/NAME.toml --only slack`` into
``build/signoff/NAME.slack`` (with ``electrical`` for the partition), on
2026-12-26 at commits ``5979a58`` (partition) and ``5b8db04`` (top). Both
passed and gave the same figures as the signed-off run.

Frozen layout
-------------

Both configurations now compare the final layout with the routed DEF
(``build/flow/LEVEL/route.def``) and keep ports, pins, pin order, outline,
logic and the clock tree. ``signoff run signoff/NAME.toml --only frozen
--out build/signoff/NAME.frozen`` passed at both levels on 2026-12-26 at
commit ``5b8db04``, with 0 changes in each kind and
``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=0``. A trial that also kept netlist, placement and
base_layers passed all but base_layers, which counted the partition's
70,183 fillers as new cells. base_layers cannot hold once fill runs, and
netlist and placement are left out because a repair may add, move and
remove cells. ``signoff validate`` accepts both files.

IR drop in the partition
------------------------

Sign-off's drop maps (``build/signoff/kse_partition/ir/VDD.voltage.csv`` and
``VSS.voltage.csv``) put the worst VDD drop of 2.725 mV (0.389%) at
(12.53, 43.47) um and the worst VSS rise of 2.434 mV (0.348%) one row up,
at (12.53, 44.28) um. Both lie in the first column of cells east of the
accumulator banks, just beyond the 2.16 um halo of ``g_bank[0]``, 1.5 to
2.3 um below the line where the two banks abut (y = 45.744 um). The cells
there are ``clkbuf_leaf_22_clk`` and ``clkbuf_leaf_23_clk``, two
``BUFx24_ASAP7_75t_R`` leaf buffers of the core clock on adjacent rows at
x = 11.72 um, with 24.0 uW each in sign-off's power figures. They are two of the four
largest consumers among the standard cells, and they draw 48 of the 70 uW
of the 53 cells within 4 um and 2.5 um of the peak. The next spot
(0.697499 V on VDD) is the same pattern at the north end of ``g_bank[1]``,
where ``clkbuf_leaf_32_clk`` and ``clkbuf_leaf_33_clk`` (also ``BUFx24``)
stand at (8.3, 80.2) um. The banks themselves draw 8.85 mW each through
their own M4 rails, which the macro grid joins to the M5 and M6 straps
above them.

The first run added nothing, so the drop stays at 0.389% against the 0.4%
share. Only 0.011 percentage points remain, so a later repair should keep
large buffers away from the banks' east edge near their ends, and any ECO
that adds cells there needs a new ``ir`` run.

Repair test
-----------

``make eco-test`` damages a copy of the routed partition in
``build/flow/kse_partition/eco_test``. It downsizes every cell on the six
worst setup paths at SS to the smallest approved RVT cell of the same
function, puts a pair of ``BUFx2_ASAP7_75t_R`` in front of each of those
endpoints, takes the hold buffers off the six worst hold paths of each clock
at FF, and routes the damage like an ECO. It then runs ``flow/kse_partition/eco.tcl``
on the copy three ways. With no round allowed the stage must stop on the open
layout. With the normal three rounds it must repair everything, which
``scripts/eco_check.py --expect-repair`` judges from ``eco.rpt``. A copy of
that report with one hold miss left must fail the same check. Before that,
``scripts/eco_one_scene.tcl`` passes the extracted file to the first scene
only, and the stage's parasitics check must stop (it names the FF scene).
The run on 2026-12-26 at commit ``8978ff0`` passed in 16 s, 6 s of it in
the ECO.

The damage downsized 18 cells, added 12 buffers and removed 8 hold
buffers, and the router left 0 violations after it. The ECO repaired the
copy in one round. It added 153 hold buffers and resized 44 cells (the
setup repair reported 39 resizings, 36 of them threshold swaps), moved and
removed none, and routed
427 nets again with 0 router violations.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - SS
     - -122.5
     - +1.2
     - -34.0
     - +18.6
   * - func
     - FF
     - +157.1
     - +157.1
     - -22.0
     - +13.4
   * - shift
     - SS
     - +554.4
     - +554.4
     - -34.0
     - +18.6
   * - shift
     - FF
     - +766.0
     - +766.0
     - -22.0
     - +13.4

Hold repair works to the flow's 5 ps margin, which is why it added many
more buffers than it removed. Setup ends only 1.2 ps clear in the stage's
own timing, which is pessimistic at this level.

Not checked
-----------

The whole sign-off was not run again, because the final layouts of both
levels are byte-identical to the signed-off ones. The test damages the
partition only, makes no slew, capacitance or fanout violation, and moves
no unchanged cell, so the stage's ``repair_design`` call and its count of
moved cells have not been exercised. The stop on router violations was
never reached, since no route left one. The test's repaired copy was not
given to sign-off, so its frozen, drc and ir results are not known.
