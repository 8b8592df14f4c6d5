ECO 2: metal-only change on the grade's base top
================================================

ECO 2 sets STATUS bit 3 (ECC_ERR) and reads ID as 0x4C on the 1.2 GHz
grade's top, as a change of the base's final top in the metal layers alone
(design plan, section Release 1.4: spare cells and ECO 2). ``make eco2``
patches the base on 19 of its spares, routes the changed nets with every
other net held, splices their wires into the patched layout, and writes the
final database, GDS and a picture to ``build/eco2/flow/``. This record is
of the run on the final base (runs record Spared base of the 1.2 GHz grade),
whose top holds 13 groups and 221 spares. Every stage ran on four threads.
Flow figures are the flow's own timer on extracted wires. Sign-off ran in
full on ``assens_kse_1200_eco2`` and passed:

.. code-block:: text

   SIGNOFF PASS assens_kse_1200_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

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
     - ``net1740``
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
centre of the cells on its nets, in the patch's order. The place is the
spare's centre, and the distance is Manhattan from the centre of those
cells.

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
     - 97.66, 76.28
     - 2.6
   * - ``copy_mid``
     - ``spare_g00_nand3``
     - NAND3x1
     - 100.31, 59.53
     - 25.0
   * - ``copy_high``
     - ``spare_g01_oai22``
     - OAI22x1
     - 96.98, 76.55
     - 2.0
   * - ``error_n``
     - ``spare_g01_nor3``
     - NOR3x1
     - 98.25, 76.28
     - 5.6
   * - ``read_main``
     - ``spare_g11_nor3``
     - NOR3x1
     - 105.60, 43.34
     - 5.7
   * - ``read_rest_n``
     - ``spare_g11_nand3``
     - NAND3x1
     - 105.00, 43.34
     - 6.2
   * - ``high_n``
     - ``spare_g02_nand3``
     - NAND3x1
     - 98.47, 103.28
     - 35.5
   * - ``read_low``
     - ``spare_g00_nor3``
     - NOR3x1
     - 100.90, 59.53
     - 14.2
   * - ``read_any``
     - ``spare_g00_oa22``
     - OA22x2
     - 101.95, 59.80
     - 9.7
   * - ``status_n``
     - ``spare_g05_nand3``
     - NAND3x1
     - 101.44, 111.92
     - 44.2
   * - ``status_error``
     - ``spare_g02_nor2``
     - NOR2x1
     - 98.01, 103.28
     - 11.0
   * - ``id_low``
     - ``spare_g02_nor3``
     - NOR3x1
     - 99.06, 103.28
     - 27.2
   * - ``status_set``
     - ``spare_g01_oa22``
     - OA22x2
     - 99.31, 76.55
     - 5.7
   * - ``id_read``
     - ``spare_g02_oa22``
     - OA22x2
     - 100.12, 103.55
     - 18.1
   * - ``id_read_n``
     - ``spare_g02_oai22``
     - OAI22x1
     - 97.79, 103.55
     - 14.1
   * - ``data3_next``
     - ``spare_g11_ao22``
     - AO22x1
     - 104.84, 43.60
     - 13.1
   * - ``data2_next``
     - ``spare_g00_ao22``
     - AO22x1
     - 100.14, 59.80
     - 14.1
   * - ``data1_next``
     - ``spare_g11_oa22``
     - OA22x2
     - 106.65, 43.60
     - 19.7
   * - ``data0_next``
     - ``spare_g07_oa22``
     - OA22x2
     - 101.09, 18.23
     - 27.3

Six groups give the 19 gates: 02 five, 00 four, 01 four, 11 four, 05 one
and 07 one. Group 11 stands by the ring node's output registers and gave
``read_main``, ``read_rest_n``, ``data3_next`` and ``data1_next``, each
within 20 um of the cells on its nets. Groups 05 and 07 gave the fifth
NAND3 (``status_n``) and the fifth OA22 (``data0_next``), once those of the
four nearer groups were taken. The spare check of the ECO'd top passes all
seven checks against the base:

.. code-block:: text

   SPARES PASS taken list: 19 spares taken of 221
   SPARES PASS present: 221 of 221 spares of the base kept
   SPARES PASS places: 221 of 221 spares FIXED on the base's master, place and orientation
   SPARES PASS taken: 19 of 19 taken spares with an input off the tie nets and a driven output
   SPARES PASS free: 202 of 202 spares left fully tied with no output net
   SPARES PASS unchanged: 202 of 202 spares outside the list, and their tie nets, as in the base

Nets routed again
-----------------

The patch changes 54 nets: the 21 cut points, the four old next states, the
19 new nets and ten tie nets (both of groups 00, 01, 02 and 11, the high
tie of group 05 and the low tie of group 07). The routing session held the
other 9,837 routed nets as special wiring (175,408 shapes) and routed the
54 nets on M2 to M6:

.. code-block:: text

   eco2: 9837 nets held as special wiring, 175408 shapes
   eco2: 54 changed nets to route
   [INFO GRT-0014] Routed nets: 54
   Total wire length = 1303 um.

Detailed routing left 7 violations on M2 after its first pass and none
after the second. The new wires take 114 um on M2, 249 um on M3, 148 um on
M4, 776 um on M5 and 14 um on M6, with 847 vias.
The global router names M7 as its top layer, because the clock layers reach
it, but no changed net is a clock net and M7 took no wire.

A comparison of the NETS sections of the base's and the ECO's final DEFs
finds exactly the 54 changed nets different, and every other net, 9,837 of
the base's 9,872, as the base has it.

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

Sign-off's ``frozen`` check counts ``nets_rerouted`` 54 and 0 cells added,
removed, moved or resized, and its ``goals`` check holds the rerouted nets
to at most 88. Its ``equiv`` check proves
the ECO'd netlist equal to the patched RTL's synthesis: 79 of 79 outputs,
1,841 of 1,841 register next states, 1,839 clocks and resets, and 294 of 294
macro inputs, compared with ``scan_en`` and ``scan_mode`` at 0. The
``structure`` check finds no unlisted latch, loop, constant output, unread
input, undriven net or fighting drivers.

Slack before and after
----------------------

The stage times the base on its extracted wires before the patch and the
spliced layout on its own after it, at SS and FF. The TT rows are
sign-off's, on ``assens_kse_1200`` before and ``assens_kse_1200_eco2``
after. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - +24.8
     - +24.4
     - +25.7
     - +26.1
   * - func TT (sign-off)
     - +107.0
     - +106.8
     - +16.0
     - +16.6
   * - func FF
     - +157.9
     - +157.7
     - +10.0
     - +10.0
   * - shift SS
     - +423.6
     - +423.9
     - +25.7
     - +26.1
   * - shift TT (sign-off)
     - +565.3
     - +565.5
     - +16.0
     - +16.6
   * - shift FF
     - +637.0
     - +637.1
     - +10.0
     - +10.0

The changed logic is on the 10 ns ring clock and is not on any worst path,
so the figures move by less than 1 ps. The final layout has no slew,
capacitance or fanout violation. Sign-off gives the ECO'd top +21.6 ps of
setup at SS (base +22.0 ps) on the same path from ``s_body_tdata[7]``,
+9.6 ps of hold at FF (base +9.6 ps) and 93.63 mW on the sustained workload
(base 93.62 mW).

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

- ECO 2's own checks, its hand-off set and its bench bite check were not
  run on this layout for this record.
