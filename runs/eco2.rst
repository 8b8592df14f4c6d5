ECO 2: metal-only change on the grade's base top
================================================

ECO 2 sets STATUS bit 3 (ECC_ERR) and reads ID as 0x4C on the 1.2 GHz
grade's top, as a change of the base's final top in the metal layers alone
(design plan, section Release 1.4: spare cells and ECO 2). ``make eco2``
patches the base on 19 of its spares, routes the changed nets with every
other net held, splices their wires into the patched layout, and writes the
final database, GDS and a picture to ``build/eco2/flow/``. Every stage ran
on four threads. Flow figures are the flow's own timer on extracted wires.
Sign-off ran its ``equiv``, ``structure`` and ``frozen`` checks on the
result.

Cut points
----------

The stage finds each cut point by the name of the register or port behind
it. Every flop of the kit drives QN only, so each register net carries the
register's complement.

.. list-table::
   :header-rows: 1

   * - Cut point
     - Found from
     - Net
   * - ``valid``
     - the buffer of port ``ring_in_valid``
     - ``net1725``
   * - ``ready``
     - ``u_ring.ready_delay[3]``
     - ``_01634_``
   * - ``position0``, ``position1``
     - ``u_ring.position[0]``, ``[1]``
     - ``_01647_``, ``_01648_``
   * - ``access``, ``access_write``
     - ``u_ring.access``, ``u_ring.access_write``
     - ``_01748_``, ``_01747_``
   * - ``address0`` to ``address6``
     - ``u_ring.address[0]`` to ``[6]``
     - ``_01679_`` to ``_01685_``
   * - ``copy19`` to ``copy26``
     - ``u_ring.status_copy[19]`` to ``[26]``
     - ``_00064_`` to ``_00071_``
   * - ``data0`` to ``data3``, the old next states
     - the D pins of ``u_ring.node_data[0]`` to ``[3]``
     - ``_02527_``, ``_02536_``, ``_02545_``, ``_02552_``

Spares taken
------------

Each gate of the patch takes the nearest free spare of its kind to the
centre of the cells on its nets, in the patch's order. The distance is from
that centre.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Cell
     - Centre (um)
     - Distance (um)
   * - ``copy_low``
     - ``spare_g01_nand3``
     - NAND3x1
     - 98.74, 76.01
     - 1.7
   * - ``copy_mid``
     - ``spare_g00_nand3``
     - NAND3x1
     - 100.41, 60.62
     - 20.4
   * - ``copy_high``
     - ``spare_g01_oai22``
     - OAI22x1
     - 98.06, 76.28
     - 5.1
   * - ``error_n``
     - ``spare_g01_nor3``
     - NOR3x1
     - 99.33, 76.01
     - 5.3
   * - ``read_main``
     - ``spare_g00_nor3``
     - NOR3x1
     - 101.01, 60.62
     - 18.2
   * - ``read_rest_n``
     - ``spare_g07_nand3``
     - NAND3x1
     - 99.12, 17.42
     - 30.1
   * - ``high_n``
     - ``spare_g02_nand3``
     - NAND3x1
     - 98.85, 103.55
     - 34.7
   * - ``read_low``
     - ``spare_g02_nor3``
     - NOR3x1
     - 99.44, 103.55
     - 39.8
   * - ``read_any``
     - ``spare_g01_oa22``
     - OA22x2
     - 100.39, 76.28
     - 6.0
   * - ``status_n``
     - ``spare_g05_nand3``
     - NAND3x1
     - 103.49, 112.73
     - 45.1
   * - ``status_error``
     - ``spare_g02_nor2``
     - NOR2x1
     - 98.39, 103.55
     - 12.2
   * - ``id_low``
     - ``spare_g05_nor3``
     - NOR3x1
     - 104.09, 112.73
     - 39.5
   * - ``status_set``
     - ``spare_g02_oa22``
     - OA22x2
     - 100.49, 103.82
     - 15.0
   * - ``id_read``
     - ``spare_g05_oa22``
     - OA22x2
     - 105.14, 113.00
     - 14.5
   * - ``id_read_n``
     - ``spare_g02_oai22``
     - OAI22x1
     - 98.17, 103.82
     - 6.6
   * - ``data3_next``
     - ``spare_g00_ao22``
     - AO22x1
     - 100.25, 60.89
     - 15.8
   * - ``data2_next``
     - ``spare_g01_ao22``
     - AO22x1
     - 98.58, 76.28
     - 26.1
   * - ``data1_next``
     - ``spare_g00_oa22``
     - OA22x2
     - 102.06, 60.89
     - 13.2
   * - ``data0_next``
     - ``spare_g07_oa22``
     - OA22x2
     - 100.76, 17.69
     - 31.3

Five groups give the 19 gates: 01 five, 02 five, 00 four, 05 three and 07
two. Group 07, beside the result mux, gave ``read_rest_n``, whose valid
input comes from the ring port on the south edge, and ``data0_next``, once
the OA22s of the four nearer groups were taken.
The spare check of the ECO'd top passes all seven checks against the base:

.. code-block:: text

   SPARES PASS taken list: 19 spares taken of 187
   SPARES PASS places: 187 of 187 spares FIXED on the base's master, place and orientation
   SPARES PASS taken: 19 of 19 taken spares with an input off the tie nets and a driven output
   SPARES PASS free: 168 of 168 spares left fully tied with no output net
   SPARES PASS unchanged: 168 of 168 spares outside the list, and their tie nets, as in the base

Nets routed again
-----------------

The patch changes 54 nets: the 21 cut points, the four old next states, the
19 new nets and the tie nets of groups 00, 01, 02, 05 and 07. The routing
session held the other 9,750 routed nets as special wiring (174,895
shapes) and routed the 54 nets on M2 to M6:

.. code-block:: text

   eco2: 9750 nets held as special wiring, 174895 shapes
   eco2: 54 changed nets to route
   [INFO GRT-0014] Routed nets: 54
   Total wire length = 1441 um.

Detailed routing left 7 violations on M2 after its first pass, 1 after the
second and none after the third. The new wires take 105 um on M2, 411 um
on M3, 136 um on M4, 771 um on M5 and 15 um on M6, with 858 vias. The
global router names M7 as its top layer, because the clock layers reach
it, but no changed net is a clock net and M7 took no wire.

A comparison of the NETS sections of the base's and the ECO's final DEFs
finds exactly the 54 changed nets different, and every other net, 9,750 of
the base's 9,785, as the base has it.

Masks
-----

.. list-table::
   :header-rows: 1

   * - Layers
     - ECO 2
     - Shown by
   * - M1 to M6, V1 to V5
     - changed on the 54 nets, whose old and new wires lie on M1 to M6
       with vias from V1 to V5
     - the NETS comparison above
   * - V6, M7, V7, M8, V8, M9
     - kept
     - sign-off ``frozen``, 0 changes on each layer
   * - ``base_layers``, placement, clock tree, ports, pins, pin order,
       outline
     - kept
     - sign-off ``frozen``, 0 changes on each

Sign-off's ``frozen`` check gives ``nets_rerouted`` 54 against the goal of
88, and 0 cells added, removed, moved or resized. Its ``equiv`` check proves
the ECO'd netlist equal to the patched RTL's synthesis: 79 of 79 outputs,
1,841 of 1,841 register next states, 1,839 clocks and resets, and 294 of 294
macro inputs, compared with ``scan_en`` and ``scan_mode`` at 0. The
``structure`` check finds no unlisted latch, loop, constant output, unread
input, undriven net or fighting drivers.

Slack before and after
----------------------

The stage times the base on its extracted wires before the patch and the
spliced layout on its own after it. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - +22.0
     - +22.3
     - +23.7
     - +23.9
   * - func FF
     - +156.4
     - +156.4
     - +11.2
     - +10.7
   * - shift SS
     - +420.6
     - +420.3
     - +23.7
     - +23.9
   * - shift FF
     - +634.7
     - +634.6
     - +11.2
     - +10.7

The changed logic is on the 10 ns ring clock and is not on any worst path,
so the figures move by less than 1 ps. The final layout has no slew,
capacitance or fanout violation.

What failed on the way
----------------------

The stage's first tries failed on four things before it ran through:

- The cut points were first found by matching register names with a glob.
  A bracketed name such as ``u_ring.address[0]`` matched nothing, because
  the brackets read as a character class. The stage now compares the plain
  name up to the flop's ``$`` suffix, and stops unless exactly one register
  matches.
- The first rewiring of a spare failed, because ``dont_touch`` on the spare
  and its tie net also bars a change of connections. The stage lifts the
  mark for the change and sets it again after it.
- The call that copies a held net's shapes into special wiring needs a
  shape type, and the first call gave none. Every box is now written with
  type ``NONE``.
- The splice reads the patched layout's NETS section back entry by entry
  before it writes anything, and its first read-back differed from the
  file by a trailing newline. Each entry is now written back with its own
  newline.

Not run or open
---------------

- Sign-off ran only ``equiv``, ``structure`` and ``frozen`` on
  ``assens_kse_1200_eco2`` (verdict PARTIAL). Timing, power, static drop,
  DRC, LVS, antenna and ``record`` are still to run, so the ECO'd top has no
  sign-off slack or power yet.
- ECO 2's own checks, its hand-off set and its bench bite check are not
  part of this run.
