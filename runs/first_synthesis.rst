First synthesis
===============

The partition was synthesized at 943 ps with ``GROUP_ROWS`` at 2, 3 and 4,
and the top once with ``kse_partition`` as a black box. Every run used the
SS corner Liberty of the RVT, LVT and SLVT flavours under the approved cell
list, with registers kept as written and mapped onto ``SDFH*`` scan flops.
The depth trials read a copy of the package with the value changed. The run
was ``make synth synth-rows equivalence``.

Results
-------

Slack is given twice. The estimate counts the synthesis tool's model of the
layout (wires, clock tree, port buffers). The worst and total negative slack
are those of its timing report, with ideal clocks and wires by fan-out. Area
includes the macros, whose views are typical only, so every timing figure
here is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - ``GROUP_ROWS``
     - Cells
     - Registers
     - Area (um2)
     - Estimate
     - Worst / total (ps)
     - SLVT
   * - partition
     - 2
     - 10,769
     - 2,632
     - 2,388.1
     - met, 4 ps spare
     - +17.3 / 0
     - 0.3%
   * - partition
     - 3
     - 13,322
     - 2,714
     - 2,732.5
     - met, 3 ps spare
     - -13.3 / -46.0
     - 0.4%
   * - partition
     - 4
     - 15,036
     - 2,790
     - 2,911.0
     - met, 3 ps spare
     - +0.1 / 0
     - 0.6%
   * - top
     - 4
     - 6,935
     - 2,012
     - 7,919.4
     - missed by 10 ps
     - -31.9 / -79.8
     - 3.8%

The synthesis and equivalence logs behind these figures are excerpted in
``tools/excerpts/first_synthesis.txt``.

Choice
------

All three depths come out below the 22,000-cell estimate, and 4 comes
nearest to it, at 15,036 cells, 32% below. ``GROUP_ROWS`` stays at 4. The top
has 6,935 cells against its estimate of 9,000. Both levels are far inside
sign-off's synthesis bars of 66,000 and 27,000 cells.

At 4 the partition has 2,361 um2 of standard cells and 550 um2 of macros. At
56% that is a core of 5,200 um2, about 59 x 88 um at an aspect of 1.5,
before the clock tree and repair add to the cells. The planned 68 x 102 um
leaves room for about 40% more standard-cell area.

Every netlist passes the cell-list report, with no instance outside the
approved list and SLVT far below 28%. Both netlists are proved equivalent to
their RTL (exit 0) with ``scan_en`` held at 0. The check lets an unknown value
of the RTL take any value, because the RTL's reference holds one (the
default of the case on ``init_count`` in the accumulator control). A copy of
the partition netlist with one ``XOR2x2`` changed to ``XNOR2x2`` failed the
same check (exit 1).

Unchecked
---------

- The top's miss is on ``u_part0/scan_out[0]`` to ``scan_out[0]``, which
  runs through the black box, whose outputs synthesis times from 40% of the
  period. The worst path of the top's own logic is the body MAC's product,
  from ``u_body.select_digit`` to ``u_body.product[31]``, 7 ps short by the
  estimate and mostly in SLVT.
- Nothing here is laid out: the clock tree, hold repair, port buffers and
  scan stitching are still to come. ``SE`` and ``SI`` of every scan flop are
  tied low in the netlist.
- The top's source list in its design description lacked
  ``kse_secded_pkg.sv`` and ``kse_control.sv``, so this run used every file
  of ``rtl/``, packages first.
- The RTL was still being written, so these counts hold for that snapshot
  only.
