Top first pass
==============

The top was taken from placement to GDS by five new stages of the layout
flow, on the partition's abstract, its three timing views and its GDS, and
the whole sign-off was run on the result. You rebuild the layout with
``make flow-top`` and judge it with

.. code-block:: none

   signoff run signoff/assens_kse.toml -j 4 --out build/signoff/assens_kse

The figures below come from the netlist that synthesis makes of the top RTL
of commit ``711b69f`` (6,196 cells, 1,835 registers), unless a line names the
earlier netlist of commit ``26b62ce``. The sign-off of the later netlist ran
at commit ``18b9833``, which changes the testbench and not the RTL. The runs
used a copy of the sign-off configuration that also includes the bump sites,
which the committed configuration does not name yet, so that ``ir`` feeds the
grid from the bumps. Every stage runs on four threads and writes its
database, DEF, report and log into ``build/flow/assens_kse/``. Two runs from
the floorplan gave byte-identical DEF and GDS. The whole top flow, from the
netlist to the GDS, takes about half a minute.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Results
   * - ``flow-top-scan``
     - ``flow/assens_kse/scan.tcl``
     - ``scan.odb``, ``scan.def``, ``chains.txt``
   * - ``flow-top-cts``
     - ``flow/assens_kse/cts.tcl``
     - ``cts.odb``, ``cts.def``
   * - ``flow-top-route``
     - ``flow/assens_kse/route.tcl``
     - ``route.odb``, ``route.def``
   * - ``flow-top-final``
     - ``flow/assens_kse/final.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
   * - ``flow-top-gds``
     - ``flow/assens_kse/gds_cells.py``, ``flow/lib/gds.py``
     - ``cells.gds``, ``final.gds``
   * - ``flow-top-views``
     - copies of ``final.spef``
     - ``assens_kse_{SS,TT,FF}.spef``
   * - ``flow-check-top-scan``
     - ``scripts/check_scan.py``
     - the scan check on the top's own chains

The top reads the partition's view of each corner from beside its abstract,
so the clock tree and every repair see the partition's own clock-to-output
and clock tree path at SS and at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Cell area (um2)
     - Setup (ps)
     - Hold (ps)
   * - placement, ideal clocks
     - 9,347
     - 1,282.5
     - +16.3
     - +29.0
   * - scan chains, ideal clocks
     - 9,757
     - 1,320.6
     - +9.2
     - +17.3
   * - clock tree, repaired
     - 9,978
     - 1,349.0
     - +51.3
     - +6.7
   * - global routes, repaired
     - 10,282
     - 1,383.2
     - +70.9
     - +12.2
   * - final, extracted
     - 10,282
     - 1,383.2
     - +80.0
     - +11.3

Scan chains
-----------

The scan stage stitches the top's own flops by location after placement, cut
into strips along x and walked in bands of four rows, with the library's
procedure. The partitions' chains 0 to 43 pass through the top as the RTL
wires them. Every port then gets a buffer, and ``scan_en``, which also feeds
the four partitions, gets a tree of 97 buffers to its 1,835 flops and 10
clock gates.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 44 to 46
     - ``clk``
     - 347
   * - 47, 48
     - ``clk``
     - 346
   * - 49
     - ``ring_clk``
     - 102

The scan check passes on the final DEF: every chain is at most 400 flops on
one clock, the order and inversions trace from port to port, all 1,835 scan
flops are in a chain and every ``SE`` is fed from ``scan_en``. The shift
simulation (``scripts/scan_shift.sh``) passes on the final netlist through
all 50 chains, the partitions' included.

Clock tree
----------

The clock wires are priced on M5, skew is bounded to 30 ps and the slew aim is
45 ps at the slow corner on every clock pin. The two input buffers' clock pins
are taken off the clock before the tree is built, because the tree builder
would give them a tree of their own. Each is then hung on a copy of the
nearest leaf buffer of the register tree, fed from that leaf's input. The
partitions' clock pins stay on the clock, and the tree builder balances them
against the clock tree path that the partition's views give.

The flow reports each partition's registers as the arrival at its clock pin
plus the least and most of that clock tree path, against the top's registers
that share its ports. The figures, midway between early and late arrival,
are from the final stage's extraction:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Partition pins
     - Partition registers
     - Top registers
     - Middles apart
   * - ``clk``, SS
     - 124.9 to 132.2 ps
     - 318.7 to 356.1 ps
     - 348.8 to 351.1 ps (``u_issue.grp_*``)
     - -16.3 to -8.8 ps
   * - ``clk``, FF
     - 70.1 to 77.0 ps
     - 174.5 to 202.4 ps
     - 186.1 to 190.3 ps (``u_issue.grp_*``)
     - -3.3 to +3.8 ps
   * - ``ring_clk``, SS
     - 118.1 to 126.6 ps
     - 260.4 to 290.0 ps
     - 274.6 to 277.6 ps (``u_ring``)
     - -5.2 to +3.4 ps
   * - ``ring_clk``, FF
     - 65.2 to 73.4 ps
     - 144.4 to 165.8 ps
     - 143.5 to 146.2 ps (``u_ring``)
     - +6.2 to +14.4 ps

So the four partitions take each group from the broadcast registers in the
centre column within 16 ps of the same edge, inside the 30 ps of skew between
the levels that the partition's port budgets allow. The lower partitions'
pins are clocked about 7 ps before the upper ones'. The price is a long
register tree: the top's registers are clocked at 348.2 ps on average at SS,
since the partitions' pins need about 130 ps of trunk and the partitions add
some 200 ps inside. After the tree, the constraints are read again with the
tree built, and setup and hold are repaired at SS and FF in both modes with
5 ps of hold margin, which added 540 hold buffers, and the repair on the
global routes added 304 more. The 844 hold buffers end in chains at 224 scan
inputs (``SI``), 191 data inputs of flops and 24 pins of the input buffers,
among others.

Routing and GDS
---------------

Signals route on M2 to M7 and clocks on M4 to M7, and M8 and M9 carry power
only. Global routing ended with no overflow, its tightest place at 82% of
what detailed routing can fill, and detailed routing with no violation. The
final stage fills every row and writes the netlist without fill. The GDS
holds the top's cells and the partition's layout as one child cell with four
instances; the input buffers stay black boxes.

Power
-----

The M8 and M9 mesh and the 64 bump sites come from the floorplan, which
writes them into ``build/flow/assens_kse/bumps.toml``. Sign-off took the
partitions at 0 mW, because the partition's own run has measured no power
yet, so its ``ir`` figure covers the top's cells and input buffers alone. A
second run of ``power`` and ``ir`` with each partition at 24 mW, the upper end
of its estimate, gave the drop that the mesh must carry:

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - VDD drop
     - VSS drop
     - Worst place
   * - partitions at 0 mW
     - 12.2 mW
     - 0.51%
     - 0.49%
     - the centre column, between the input buffers
   * - partitions at 24 mW each
     - 108.2 mW
     - 0.82%
     - 1.12%
     - the middle of ``u_part3`` (VDD) and of ``u_part0`` (VSS)

Both stay under the top's share of 1.6%. Every figure that rests on the input
buffers' or the partition's power is an estimate.

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``26b62ce``
     - ``711b69f``
   * - lock, design, size, structure, equiv, rtl, placement, macros, grid
     - pass
     - pass
   * - slack, clocks, electrical, parasitics, corners, sdc, constrained, exceptions
     - pass
     - pass
   * - routing, power, ir, drc, lvs, goals
     - pass
     - pass
   * - bench, gatesim
     - fail
     - pass
   * - coverage, mutants
     - error
     - pass
   * - crossings, levels
     - fail
     - fail
   * - record
     - error
     - error
   * - antenna, frozen, rebuilt, faults
     - not applicable
     - not applicable

.. list-table::
   :header-rows: 1

   * - Figure
     - ``26b62ce``
     - ``711b69f``
   * - setup slack, ``func``, SS (ps)
     - +48.9
     - +95.9
   * - hold slack, FF, both modes (ps)
     - +10.7
     - +10.3
   * - the partition's minimum period at SS, under 943 ps (ps)
     - 30.1
     - 30.1
   * - clock latency at the registers, SS (ps)
     - 348.5
     - 348.2
   * - clock skew at the registers (ps)
     - 10.9
     - 11.7
   * - port register skew, SS, ``clk`` (ps, limit 47.2)
     - 2.8
     - 3.5
   * - register clock pin slew, TT (ps, limit 60)
     - 26.2
     - 29.4
   * - worst data slew, SS (ps, limit 320)
     - 183.9
     - 173.4
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - deck markers judged, and stock ones
     - 0, 57,236
     - 0, 56,569
   * - power without the partitions (mW)
     - 12.18
     - 12.18
   * - cell area (um2), placed cells
     - 1,404.1, 9,303
     - 1,334.8, 8,616
   * - SLVT share of the cells
     - 0.1%
     - 1.9%
   * - lines and branches covered
     - not measured
     - 99.6%, 98.3%
   * - mutants caught, all and control
     - not measured
     - 86.7%, 85.0%
   * - group cycles in the workload
     - 96
     - 96

On ``711b69f`` the worst setup path is the input ``m_res_tready`` to
``u_result.queue_count[0]``, and the worst hold path the input
``s_ct_tvalid`` to ``u_ingress.beat_valid``. The deck ran on 80 of the die's
400 windows, and every marker lies in one of the 15 rules that stock blocks
also break. The flow's own figures at the final stage (+80.0 ps setup,
+11.3 ps hold) were within 16 ps of sign-off's.

Faults and fixes
----------------

Four faults were found in the flow before the first sign-off run.

- Detailed routing stopped at its start (``DRT-0073``): 202 pins of the input
  buffers had no access point. The buffers stood on a whole row at
  y = 16.200 um, which put their M4 pins 24 nm off the tracks (origin
  0.012 um, pitch 0.048 um). The floorplan now moves the buffers to the
  nearest track step, 16.176 um.
- Detailed routing then stopped on 11 north ports (``s_ct_tdata[8]`` and
  others): the M7 straps run out to the die's edge, and place_pins had put
  those ports on M7 under them. The vertical pins are now on M5, whose straps
  end at the core.
- The first GDS held a second copy of every cell that the partition uses,
  under a new name (``INVx1_ASAP7_75t_R$1``), because the merge read the
  partition's GDS, with its own copies of the kit's cells, into a layout of
  its own. The top's merge now first reads the kit's cells and the
  partition's GDS into one layout, where the partition's instances bind to
  the kit's cells. Only the via cells of the partition still come under new
  names, and ``drc`` finds no cell that differs from the database.
- Chain 49 ended on ``u_ring_reset_sync.stage[0]``, the first stage of the
  ring reset's synchronizer, in the first placement of the ``26b62ce``
  netlist. The stitch counts only registers as foreign clocks, and that stage
  samples the port ``ring_rst_n``. A procedure of the top now counts ``rst_n`` and
  ``ring_rst_n`` as clocks of their own when a chain's end is chosen.

A fifth fault was in the final report alone. Reading the parasitics with
``read_spef -corner`` for SS and for FF left the scenes of the shift mode
without parasitics, which showed a false hold miss of 0.7 ps at
``u_part3/scan_in[6]``. The parasitics are now read once for all scenes.

Open items
----------

- ``crossings`` fails on 488 crossings with no ``[[crossing]]`` entry in the
  top's sign-off configuration. Of these, 410 run from ``rst_n`` and
  ``ring_rst_n`` to registers and to the partitions' reset pins, and the rest
  are the status handshake (``u_control.status_request``,
  ``u_ring.status_ack``), ``u_ring.enable``, and the held buses
  ``u_control.status_bus`` into ``u_ring`` and ``n_high``, ``n_low``,
  ``levels`` and ``ecc_test`` into ``u_control``.
- ``levels`` fails because no run of the partition's own has passed on its
  GDS, and ``record`` because ``runs/signoff.csv`` has no row for the top.
- The partition's power is not in the top's ``power`` and ``ir`` figures
  until the partition's own run measures it. The 24 mW case above was run by
  hand.
- On ``26b62ce`` the bench failed 7 of its 12 runs on the RTL (for example
  ``ring_in_ready high during a ring reset``), and ``gatesim`` failed on both
  netlists; both pass on ``711b69f``.
- The top is timed by the partition's views as given; flat timing across the
  hierarchy was not run.
- Timing of paths through the input buffers rests on their typical-only view
  and is an estimate.
