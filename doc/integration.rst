Integration notes
=================

Assens-KSE is delivered as one hard block, the top ``assens_kse``, which
holds four placed copies of the hardened partition ``kse_partition`` around
a central spine with the two input buffers. You place the top as a macro,
feed it from flip-chip bumps and time it from its own views. The behaviour
at the ports is specified in ``doc/interface.rst``. These notes cover the
views, the outline, clocks, constraints, power and test access.

Release 1.2 is release 1.1's partition with the top changed by ECO 1,
which adds check-bit error injection to ``ECC_TEST`` (bits 2 and 3). Nothing
else at the ports or in the views' shape changes: the outline, pins, bumps,
clocks and budgets are release 1.1's. Release 1.3 adds a 1.2 GHz grade of
the same block (section 1.2 GHz grade), and release 1.4 puts spare cells
into it and adds a second form of its top (section Spare cells and ECO 2).
Release 1.5 adds a derivative with two rows a group (section Two-row
derivative), and release 1.6 one with a single input buffer (section
One-buffer derivative). Elsewhere these notes describe the 1.06 GHz grade.

Figures below are marked with their source. ``SO`` is release 1.10's
sign-off of each level, on a clean clone of commit ``1974ff4``
(``runs/release_1_10.rst``), whose layouts and sign-off figures are release
1.9's (``runs/release_1_9.rst``, recorded in ``runs/signoff.csv``), and
``HO`` is the hand-off check of that run. The 1.06 GHz grade's figures are those of
the partition and of the ECO'd top (``assens_kse_eco1``).

Hand-off set
------------

``make handoff-eco1`` collects release 1.2's set in ``build/eco1/handoff/``,
one folder a level, the partition's files from its released layout and the
top's from the ECO'd one, and writes ``MANIFEST.rst`` there with the SHA-256
of every file, the commit it was built from, the sign-off report of each
level and the figures that rest on estimates. ``make handoff-check-eco1``
reads the set back. ``make handoff`` and ``make handoff-check`` give release
1.1's set in ``build/handoff/`` the same way.

.. list-table::
   :header-rows: 1

   * - View
     - Files in each level's folder
     - How it is made
   * - GDS
     - ``LEVEL.gds``
     - the final layout merged with the cells' GDS; the top's holds the
       partition's layout under one cell for all four copies
   * - Abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - Timing views
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``write_timing_model``, one session a corner, from the functional
       constraints without ``set_driving_cell``, on the parasitics of the
       set; the top's are written with the partitions read as blocks with
       their own corner's view
   * - Netlist
     - ``LEVEL.v``
     - the final netlist, without fill
   * - Parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - extracted from the final DEF with the kit's rules; the kit has one
       set of rules, so the three files are the same
   * - Constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - written by the timer on the built clock tree, with every reference
       register and number resolved; they source no other file
   * - Scan chains
     - ``chains.txt``
     - the stitch of the layout flow
   * - Cell report
     - ``final_cells.txt``
     - ``scripts/cell_list.py report`` on the final netlist, with the
       ``spare_*`` cells in a row of their own, which is empty in a level
       without spares
   * - Bump sites (top only)
     - ``bumps.toml``
     - the top's floorplan
   * - Approved cells
     - ``cells/cell_list.py``, ``cells/approved.txt``,
       ``cells/dont_use.txt``, ``cells/cells.tsv``
     - ``cell_list.py derive``; run ``cell_list.py report`` on your own
       netlist to check it against the list

The constraints in ``constraints/`` are the source of the hand-off SDC.
They source a helper of the sign-off installation to find the reference
registers, so you should read the hand-off SDC, which needs nothing else.

The kit's register files (``fakeregfile_128x64``) and SRAMs
(``fakeram7_2048x39``) have no layout. Each GDS keeps them as empty cells of
their own name, in which the memories' layout must be placed.

How the set is checked
~~~~~~~~~~~~~~~~~~~~~~

The read-back checks every file against its digest in the manifest
and every port of each level for a ``-min`` and a ``-max`` delay in both SDC
files. It also holds each SDC to its level's clock periods, which it takes
from the design description that the level's sign-off configuration names.
Every clock of the functional SDC must have its level's period, and in both
modes the bounds between the two clocks must be one core period, which is
all that tells the grades' shift SDCs apart. It loads each abstract and
timing view into a fresh session, and times each level in both modes at SS
and FF from the set alone. The
partition reads its own netlist, SPEF and SDC, and the top reads its own
with the partitions' views at the same corner. Every worst setup and hold
slack must come within 2 ps of sign-off's. Sign-off times each mode with the
case analysis of its SDC, so in shift ``scan_en`` and ``scan_mode`` are high
and the scan paths are timed. The check times each SDC as written in the same
way. It reads its own copies of the kit's sequential libraries, in which the
clock gates' conditional clock arc has no ``when`` (section Scan), and fails
on any register that has no clock or on fewer timed endpoints than
registers. The top on the partitions'
views must also agree with flat timing of both netlists, within 12 ps for
setup and 21 ps for hold, for the reasons that
``runs/handoff_first_run.rst`` gives. Flat timing runs in sign-off's timer,
as the read-back does. The flat design's port reference can be a partition
register, and a timer that captures an output at that register's early
clock, where sign-off's timer takes its late one, reads the top's core clock
outputs 15 to 18 ps lower at FF (``make port-gap``). If you time the top
flat in another timer, check how it clocks an output's reference register.
Each functional session reports the
clock periods as the timer read them, and they must be the level's too.
``make handoff-check-test`` shows the check failing on an SDC without one
port budget, on a missing view, and on the partition's SDCs at the 1.2 GHz
grade's period. ``make grade-handoff-check-test`` does the same on the
grade's set, with the partition's SDCs at 943 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst gap to sign-off
     - Source
   * - ``kse_partition``
     - 0.07 ps (setup at FF)
     - HO
   * - ``assens_kse``
     - 0.44 ps (setup at FF)
     - HO

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Pins
     - Routing
   * - ``kse_partition``
     - 60.804 x 91.260 um (aspect 1.50)
     - every signal pin on the east edge, on M4; supply pins on M6
     - signals on M2 to M6
   * - ``assens_kse``
     - 199.26 x 199.26 um
     - every signal port on the north and south edges of the spine, on
       M5; supply pins on M9
     - signals on M2 to M7, power grid to M9

The partition's pins run south to north in the order of the data: scan and
ring inputs, the group broadcast with the clocks and ``rst_n`` at
mid-height, then the result stream, the ring outputs and the scan outputs.
The top places the copies two to a side of the spine, ``u_part0`` south-west,
``u_part1`` north-west, ``u_part2`` north-east and ``u_part3`` south-east.
The east copies are mirrored (MY), so that every copy's pins face the spine.
The channel between the upper and lower copies is 8.1 um
(``make layout-check``). The top does not route over a partition below M7.

The ciphertext and body streams enter on the spine's north edge. The
result stream, the ring, the scan ports, the clocks and the resets use its
south edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
   * - ``clk``
     - 943 ps
     - 10 ns
   * - ``ring_clk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous. Every path between them ends in a
synchronizer or in a bus that a synchronized bit qualifies, and is bounded to
one core period without a hold check. In scan shift, ``scan_mode`` takes
every internal reset from its port and ``scan_en`` opens every clock gate.

``rst_n`` and ``ring_rst_n`` are asynchronous at the ports and synchronized
inside. Each acts on its domain from the fifth rising edge of its clock after
the port falls and is released at the fifth edge after it rises. Hold each
reset low for at least 8 ``ring_clk`` periods (80 ns).

Port budgets and drivers
------------------------

Each budget is the outside share of the period, counted from the mean clock
arrival at the block's registers. Every minimum delay is 0. Every input is
expected to be driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with
4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional
     - Scan shift
   * - ``s_ct_*``
     - ``clk``
     - 380 ps
     - 4 ns
   * - ``s_body_*``
     - ``clk``
     - 515 ps
     - 4 ns
   * - ``m_res_*``
     - ``clk``
     - 425 ps
     - 4 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``scan_en``, ``scan_mode``, core chains of ``scan_in`` and ``scan_out``
     - ``clk``
     - 377.2 ps (40% of the period)
     - 4 ns
   * - ring chains of ``scan_in`` and ``scan_out``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``rst_n``, ``ring_rst_n``
     - own clock
     - bounded to 943 ps, no hold check
     - 4 ns

``doc/constraints.rst`` derives the partition's own budgets. The hand-off
SDC names each reference register by its pin, such as
``u_digit.coeff[10]$_SDFFE_PP0P_/CLK`` at the top.

Power
-----

The top is fed from 64 flip-chip micro-bumps, 32 VDD and 32 VSS, alternating
on a 25 um grid. Each bump feeds the M9 straps under its 15 um pad, and the
M7 to M9 mesh feeds the partitions over their M6 straps. ``bumps.toml`` of
the set gives the points at which each bump meets the straps, as sign-off
reads them: a row of nine points, 1.6 um apart, on each strap under a pad.
From release 1.5 on, the map has these rows in place of one point at each
pad's centre, and the bump sites are unchanged.

Of the 2% static drop, the top takes 1.6% and each partition 0.4%.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop
     - Limit
     - Source
   * - ``assens_kse``
     - 0.641% (4.49 mV, VDD at ``u_part3``), 0.425% VSS
     - 1.6%
     - SO
   * - ``kse_partition``
     - 0.329% (2.30 mV, VDD), 0.271% VSS
     - 0.4%
     - SO

The top's analysis takes each partition at its own power of 19.99 mW.

Scan
----

The block has 50 chains, each on one clock and at most 400 flops long.

.. list-table::
   :header-rows: 1

   * - Chains (bits of ``scan_in`` and ``scan_out``)
     - Level
     - Clock
     - Flops a chain
     - Source
   * - 0 to 8, 11 to 19, 22 to 30, 33 to 41
     - ``u_part0`` to ``u_part3``, nine each
     - ``clk``
     - 264 or 265
     - ``chains.txt``
   * - 9 and 10, 20 and 21, 31 and 32, 42 and 43
     - ``u_part0`` to ``u_part3``, two each
     - ``ring_clk``
     - 206 or 207
     - ``chains.txt``
   * - 44 to 48
     - top
     - ``clk``
     - 347 or 348
     - ``chains.txt``
   * - 49
     - top
     - ``ring_clk``
     - 107
     - ``chains.txt``

The longest chains are 44 and 45 at 348 flops, with the ECO's two core
``ECC_TEST`` registers in 45; chain 49 holds the two ring ones. Every scan flop passes its
scan input to its inverted output, so a chain of odd length inverts the
shifted data. ``chains.txt`` gives the order of each chain.

The shift SDC holds ``scan_en`` and ``scan_mode`` at 1. Note that OpenSTA,
reading the kit's sequential Liberty as it stands, then disables the clock
arc of every ``ICG*`` cell (``report_disabled_edges`` shows
``CLK GCLK constant SE=1``), so every register behind a clock gate goes
untimed without a warning. Sign-off reads copies of those libraries in
which the gates' conditional clock arc has no ``when``, and times every
register, and so does ``make handoff-check``
(``scripts/handoff_liberty.py`` derives its copies from the kit's files).
Time shift the same way, or check that your timer still clocks the gated
registers.
The worst shift hold at FF is then +6.8 ps in the partition and +7.9 ps at
the top (SO).

1.2 GHz grade
-------------

The 1.2 GHz grade is the same block laid out again to run ``clk`` at 833 ps
at SS, for a system whose bootstrapping pipeline runs at 1.2 GHz. At n =
2,048 and l = 4 a key switch takes 163.8 us in it, against 185.4 us at
943 ps. It takes the 1.06 GHz grade's place on your chip without a change
around it:

.. list-table::
   :header-rows: 1

   * - Item
     - Both grades
   * - function at the ports
     - release 1.2's, ``ECC_TEST`` bits 2 and 3 included
       (``doc/interface.rst``)
   * - ports, their names and widths
     - the same
   * - outline
     - 199.26 x 199.26 um
   * - signal pins and their order
     - the same, on M5 on the spine's north and south edges
   * - bumps
     - the same 64 sites, 32 VDD and 32 VSS (``bumps.toml``)
   * - partition outline and pins
     - 60.804 x 91.260 um, the same pins
   * - ``ring_clk``, and both clocks in scan shift
     - 10 ns
   * - budgets on ``s_ct_*``, ``s_body_*``, ``m_res_*`` and the ring, drivers
       and loads
     - as in section Port budgets and drivers
   * - reset
     - hold each reset low for at least 8 ``ring_clk`` periods
   * - testbench
     - the same bench, run at the grade's period

What differs is the timing and the power:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.06 GHz grade
     - 1.2 GHz grade
   * - ``clk``, functional
     - 943 ps
     - 833 ps
   * - ``scan_en``, ``scan_mode``, core chains of ``scan_in`` and
       ``scan_out``, functional
     - 377.2 ps (40% of the period)
     - 333.2 ps (40% of the period)
   * - ``rst_n``, ``ring_rst_n``, and the crossings in both modes
     - bounded to 943 ps
     - bounded to 833 ps
   * - timing views and SDC
     - those of the 1.06 GHz layout
     - those of the grade's own layout
   * - power goal, partition
     - 20.0 mW
     - 23.0 mW
   * - power goal, top with four partitions
     - 90.0 mW
     - 102.0 mW
   * - power, partition and top on the sustained workload
     - 19.99 mW, 86.45 mW (SO)
     - 21.74 mW, 93.85 mW (SO, base)
   * - setup at SS and hold at FF, partition and top
     - +71.6 and +6.8 ps, +57.7 and +7.9 ps (SO)
     - +20.6 and +2.0 ps, +36.3 and +9.8 ps (SO, base)
   * - static drop, partition
     - 0.329% (SO)
     - 0.320% (SO), of the 0.4% share
   * - static drop, top
     - 0.641% (SO)
     - 0.697% (SO), of the 1.6% share
   * - sign-off levels
     - ``kse_partition``, ``assens_kse_eco1``
     - ``kse_partition_1200``, ``assens_kse_1200``, and
       ``assens_kse_1200_eco2`` after ECO 2
   * - hand-off set
     - ``build/eco1/handoff/``
     - ``build/grade_1200/handoff/`` (base), ``build/eco2/handoff/``
       (ECO 2)

The outside budgets of the streams are your neighbours' delays, so they are
the same in both grades, and the block keeps less time inside at 833 ps
(``doc/plan.rst``, section Release 1.3: 1.2 GHz speed grade).

Time the grade from its own views and SDC. Both grades' views have the same
pins, but a 1.06 GHz view says nothing about 833 ps. The grade's set holds
the same files under the same names as release 1.2's (section Hand-off set),
and its layouts and abstracts keep the cell names ``assens_kse`` and
``kse_partition``, so a library can hold only one grade at a time. The scan chains are stitched by
location in each layout, so take the order of each chain from the grade's
own ``chains.txt``.

Spare cells and ECO 2
---------------------

From release 1.4 both levels of the 1.2 GHz grade hold spare cells, so that
a later change of function can be made in the metal layers alone. The
partition holds 8 groups of 17 cells, 136 spares in each copy, and the top
10 groups, 170 spares. The groups stand beside the units where late fixes
land and wherever a register would otherwise lie beyond 30 um of one. A
free spare has every input tied within its own group and every output open,
and a spare flop is never clocked. Your own timer will list the open outputs
as drivers without parasitics and the spare flops' clock pins as unclocked.
Both are expected.

The grade's top comes in two forms with the same partition. The base
(``assens_kse_1200``) keeps release 1.2's function. ECO 2
(``assens_kse_1200_eco2``) is a metal-only change of the base that takes 19
of the top's spares to add the ECC error flag and a new ID. You tell the two
apart over the ring:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO 2
   * - ID (0x0F)
     - 0x4B, as the 1.06 GHz grade
     - 0x4C
   * - STATUS bit 3
     - reads 0
     - ECC_ERR, set while ECC_UNCORRECTABLE reads non-zero
   * - top netlist, GDS, parasitics, timing views and SDC
     - from the base's final layout
     - from the ECO'd final layout
   * - top spares
     - 170 free
     - 19 used, 151 free
   * - partition and its views
     - the grade's partition
     - the same files
   * - sign-off level of the top
     - ``assens_kse_1200``
     - ``assens_kse_1200_eco2``

ECO 2 changes only the ring node's read path on ``ring_clk``, and the top's
worst slack moves by less than 1 ps. Time the form that you build in from
its own views all the same, because its netlist and wires are its own.
Everything else stays as the base has it:

- the outline of 199.26 x 199.26 um, the bumps and the partition's outline
  and pins
- the ports, the signal pins and their order
- the clocks, the port budgets, drivers and loads, and the resets
- the scan chains (``chains.txt``) and the test access
- placement, the clock tree, and the layers from V6 to M9

Release 1.4's hand-off set
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-handoff`` collects release 1.4's set in ``build/eco2/handoff/``,
the grade's partition and ECO 2's top. Each level's folder holds the files
of the grade's set under the same names (section Hand-off set), with the
833 ps constraints, and one more file, ``spares.csv``, with one row a spare.
The partition's list holds one copy's spares, which every copy has in the
same places of its own layout. ECO 2 changes the top alone, so every
partition spare is free. A later ECO takes its cells from the free spares
of these lists. ``make eco2-handoff-check`` reads the set back as for the
grade's set.

.. list-table::
   :header-rows: 1

   * - Column of ``spares.csv``
     - Contents
   * - ``name``
     - instance name, ``spare_gNN_KIND``
   * - ``cell``
     - the spare's cell
   * - ``x_um``, ``y_um``
     - lower left corner of the placed cell in the level, in um
   * - ``group``
     - the group number ``NN``
   * - ``status``
     - ``used``, taken by ECO 2 and wired into the logic, or ``free``, with
       its inputs on its group's tie cells and its outputs open

``MANIFEST.rst`` names the sign-off report of each level, that of
``signoff run --release`` on ``kse_partition_1200`` and on
``assens_kse_1200_eco2``, with its SHA-256 and verdict, and says whether
sign-off read the same GDS, abstract and timing views as the set holds. Its
section Spare cells gives each level's groups and its used and free spares,
and names the used ones. The manifest is written only when each list names
exactly the ``spare_*`` instances of the level's netlist in the set, each
with its cell.

Two-row derivative
------------------

Release 1.5 adds a derivative of ECO 2's function with two rows a group
(levels ``kse_partition_rows2`` and ``assens_kse_rows2``, at 943 ps) for a
system that needs half the key-switch rate. A key switch of R = n*l rows
takes ceil(R/2) groups of 96 cycles instead of ceil(R/4), and each body beat
serves two groups. The ports, the streams, the packet lengths and the
registers are ECO 2's, and ID reads 0x4D.

Your software must generate the key bodies for the G of the top that it
drives, because the masks, and so the bodies, follow G. Read ID over the
ring once after reset and take G = 4 for 0x4B and 0x4C, and G = 2 for 0x4D
(``doc/interface.rst``, section Bodies). A packet made for the other G
raises no error and gives wrong results without a flag. The derivative's
reference model (``model/`` with ``derivatives/rows2/model.patch``) maps an
ID to its G in ``id_group_rows`` and writes bodies for either G.

The derivative does not drop into the product's place on your chip. Its
outline, bumps and pin positions differ from the 1.06 GHz and 1.2 GHz tops,
its ID is 0x4D, and a body beat serves two groups (G = 2), so the software
that drives it must know it is there. Plan it as a block of its own.

Outline and places
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Pins
   * - ``kse_partition``
     - 55.512 x 83.160 um
     - every signal pin on the east edge, on M4, as in the product;
       supply pins on M6
   * - ``assens_kse``
     - 188.676 x 184.680 um
     - every signal port on the north and south edges of the spine, on M5;
       supply pins on M9

The four copies of the partition are placed as follows, in um from the
top's lower left corner:

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left corner
     - Orientation
   * - ``u_part0``
     - (4.32, 4.32)
     - R0
   * - ``u_part1``
     - (4.32, 97.2)
     - R0
   * - ``u_part2``
     - (128.844, 97.2)
     - MY
   * - ``u_part3``
     - (128.844, 4.32)
     - MY

The channel between the upper and lower copies is 9.72 um.

The top's ports keep the product's edges and order. Each pin takes its
place in the product's top and moves with the die's centre, 5.28 um west
to the nearest track of its layer. The pins on the north edge also move
14.58 um south with that edge. Take the positions from the derivative's
own ``assens_kse.lef`` rather than from the product's.

Bumps
~~~~~

The derivative's top is fed from 49 flip-chip micro-bumps, alternating VDD
and VSS on the product's 25 um grid, each with a 15 um pad. The map of the
sites and of the points at which each bump meets the M9 straps is
``signoff/assens_kse_rows2.bumps.toml``, which sign-off reads and the
hand-off set carries as ``assens_kse/bumps.toml``. Each pad feeds every M9
strap of its net under it at a row of nine points, as in the product's map
(Assens-KSE plan, section Bumps and feed points). Take the feed points from
the set that you receive, because the set is packed from the map as it
stands at that time.

The derivative's hand-off set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rows2-handoff`` collects the derivative's set in
``build/grade_rows2/handoff/``, and ``make rows2-handoff-check`` reads it
back. Each level's folder holds the files of the product's set under the
same names (section Hand-off set), at 943 ps, with the spare list of
release 1.4's set (section Release 1.4's hand-off set):

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``kse_partition/``
     - ``kse_partition.gds``, ``kse_partition.lef``,
       ``kse_partition_SS.lib``, ``kse_partition_TT.lib``,
       ``kse_partition_FF.lib``, ``kse_partition.v``,
       ``kse_partition_SS.spef``, ``kse_partition_TT.spef``,
       ``kse_partition_FF.spef``, ``kse_partition.func.sdc``,
       ``kse_partition.shift.sdc``, ``chains.txt``, ``final_cells.txt``,
       ``spares.csv``
   * - ``assens_kse/``
     - ``assens_kse.gds``, ``assens_kse.lef``, ``assens_kse_SS.lib``,
       ``assens_kse_TT.lib``, ``assens_kse_FF.lib``, ``assens_kse.v``,
       ``assens_kse_SS.spef``, ``assens_kse_TT.spef``,
       ``assens_kse_FF.spef``, ``assens_kse.func.sdc``,
       ``assens_kse.shift.sdc``, ``chains.txt``, ``final_cells.txt``,
       ``spares.csv``, ``bumps.toml``
   * - ``cells/``
     - ``cell_list.py``, ``approved.txt``, ``dont_use.txt``, ``cells.tsv``
   * - (top)
     - ``MANIFEST.rst``

Both levels hold spare cells, the partition 6 groups (102 spares in each
copy) and the top 12 groups (204 spares), all free. ``final_cells.txt``
gives them a row of their own. ``MANIFEST.rst`` names the sign-off report of
``kse_partition_rows2`` and of ``assens_kse_rows2`` and says, as each report
does, whether it was a release run and which checks it left out. The
read-back compares the top on the partition's views with the derivative's
own flat timing (``make rows2-flat-timing``) within the product's 12 ps for
setup and 21 ps for hold. ``make rows2-handoff-check-test`` shows it failing
on broken copies of the set, with the partition's SDCs at the 1.2 GHz
grade's 833 ps.

One-buffer derivative
---------------------

Release 1.6 adds a derivative of the top with one input buffer of 2,048
words in place of two (level ``assens_kse_onebuffer``, at 943 ps). It has
ECO 2's function with four rows a group, and ID reads 0x4E. Its four
partitions are the released ``kse_partition``, with the same layout,
abstract and timing views as the product's set. The ports, the streams, the
packet lengths, the registers and the results are ECO 2's. The one
difference at the ports is that ``s_ct_tready`` may stay low for one more
cycle per buffer read (``doc/interface.rst``, section Ciphertext stream).

The derivative does not drop into the product's place on your chip. Its
die is 22.464 um narrower than the product's, its bumps stand at other
sites and are fewer, its south edge's pins lie at other positions, and its
ID is 0x4E. Plan it as a block of its own.

Outline and places
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Pins
   * - ``kse_partition``
     - 60.804 x 91.260 um, the released partition
     - every signal pin on the east edge, on M4; supply pins on M6
   * - ``assens_kse``
     - 176.796 x 199.260 um
     - every signal port on the north and south edges of the spine, on M5;
       supply pins on M9

The spine between the west and east copies is 46.548 um wide, against the
product's 69.012 um, and holds the one buffer on its west side with its pins
towards the logic to the east. The copies keep the product's heights and
orientations, in um from the top's lower left corner:

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left corner
     - Orientation
   * - ``u_part0``
     - (4.32, 4.32)
     - R0
   * - ``u_part1``
     - (4.32, 103.68)
     - R0
   * - ``u_part2``
     - (111.672, 103.68)
     - MY
   * - ``u_part3``
     - (111.672, 4.32)
     - MY

The channel between the upper and lower copies is 8.1 um, as in the
product.

The top's ports keep the product's edges and order. The 198 pins of the
north edge keep their spacing and move 11.232 um west with the die's
centre, so that they run from 70.860 to 100.908 um. The 193 pins of the
south edge spanned the product's whole spine. They are spread over the
narrower spine in the same order, with the gaps scaled down on the track
grid, from 65.196 to 111.564 um. Take every position from the derivative's
own ``assens_kse.lef``.

Bumps
~~~~~

The derivative's top is fed from 56 flip-chip micro-bumps, 28 VDD and 28
VSS, on the product's 25 um grid with 15 um pads. The sites form 7 columns
and 8 rows centred on the die, the first at (13.398, 12.13) um. VDD stands
where the column and row numbers, counted from 0, add up to an even number,
and VSS where they add up to an odd one. The map of the sites and of the
points at which each bump meets the M9 straps is
``signoff/assens_kse_onebuffer.bumps.toml``, which sign-off reads and the
hand-off set carries as ``assens_kse/bumps.toml``. Each pad feeds the two
M9 straps of its net under it at a row of nine points, as in the product's
map.

The derivative's hand-off set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make onebuffer-handoff`` collects the derivative's set in
``build/onebuffer/checks/handoff/``, and ``make onebuffer-handoff-check``
reads it back. Each level's folder holds the files of the product's set
under the same names (section Hand-off set), at 943 ps. The partition's
GDS, abstract and timing views are the released files, byte for byte, and
its netlist, parasitics and chains are the released layout's. The top's
folder also holds the spare list of release 1.4's set (section Release
1.4's hand-off set):

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``kse_partition/``
     - ``kse_partition.gds``, ``kse_partition.lef``,
       ``kse_partition_SS.lib``, ``kse_partition_TT.lib``,
       ``kse_partition_FF.lib``, ``kse_partition.v``,
       ``kse_partition_SS.spef``, ``kse_partition_TT.spef``,
       ``kse_partition_FF.spef``, ``kse_partition.func.sdc``,
       ``kse_partition.shift.sdc``, ``chains.txt``, ``final_cells.txt``
   * - ``assens_kse/``
     - ``assens_kse.gds``, ``assens_kse.lef``, ``assens_kse_SS.lib``,
       ``assens_kse_TT.lib``, ``assens_kse_FF.lib``, ``assens_kse.v``,
       ``assens_kse_SS.spef``, ``assens_kse_TT.spef``,
       ``assens_kse_FF.spef``, ``assens_kse.func.sdc``,
       ``assens_kse.shift.sdc``, ``chains.txt``, ``final_cells.txt``,
       ``spares.csv``, ``bumps.toml``
   * - ``cells/``
     - ``cell_list.py``, ``approved.txt``, ``dont_use.txt``, ``cells.tsv``
   * - (top)
     - ``MANIFEST.rst``

The released partition holds no spare cells, and its ``final_cells.txt``
shows none. The top holds 13 groups of 17 cells, 221 spares, all free, in a
row of their own in its ``final_cells.txt``. ``MANIFEST.rst`` names the
sign-off report of ``kse_partition`` and of ``assens_kse_onebuffer`` and
says, as each report does, whether it was a release run and which checks it
left out. A release run gives its own report folders in
``ONEBUFFER_SIGNOFF_kse_partition`` and ``ONEBUFFER_SIGNOFF_assens_kse``.
The read-back compares the top on the partition's views with the
derivative's own flat timing (``make onebuffer-flat-timing``) within the
product's 12 ps for setup and 21 ps for hold. The views and flat timing
agree within 10.8 ps on every port group (``make onebuffer-port-gap``). The
top's core clock outputs are repaired against output delays 46 ps larger
than its SDC gives, which covers a timer that captures them at the
reference register's early clock. ``make
onebuffer-handoff-check-test`` shows it failing on broken copies of the set,
among them the top's netlist with a spare flop clocked from its group's high
tie.

Estimates
---------

The accumulator register files of the partition and the input-buffer SRAMs
of the top have a typical Liberty view only, which serves at SS and FF too.
Sign-off derates their cell delays by 10%, so every slack through them is an
estimate, and so is their power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Of it, the macros' views
     - Source
   * - Partition power
     - 19.99 mW
     - 11.58 mW
     - SO
   * - Top power, partitions included
     - 86.45 mW
     - 84.29 mW
     - SO
   * - Partition setup at SS, hold at FF
     - +71.6 ps, +6.8 ps
     -
     - SO
   * - Top setup at SS, hold at FF
     - +57.7 ps, +7.9 ps
     -
     - SO

The macros' figures are their views' power on the workload plus the
specification's 3 mW a register file and 2 mW an input buffer. The views
charge internal power at every clock edge, and each macro's clock is gated
by its access enable (``doc/plan.rst``, section Memories), so the idle
cycles cost nothing in these figures. A memory that gates its own clock
would save less than its view shows. The partition's own estimate of its
cells and macros is 15.01 mW at TT (``make power-estimate``; the method is
in ``runs/power_estimate.rst``).

Known weaknesses
----------------

- A few mutants survive: at the top, the status copy taken while the
  acknowledge is high and an expander clock gate's enable during reset; in
  the partition, a clock-gate enable during reset, the reset value of the
  accumulator's write flag, one accumulator write enable and the ring
  node's out-of-reset synchronizer cut to one stage. ``runs/mutants.rst``
  gives each reason.
- The memories' timing views are typical only, as above.
- The routed partition's utilization (58.7%) is above the floorplan's 56%,
  because of the clock tree, repair and hold buffers. Routing is clean.
- The partition's power (19.99 mW) lies close to its 20.0 mW goal.
