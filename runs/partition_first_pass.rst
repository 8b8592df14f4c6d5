Partition first pass
====================

The partition was taken from placement to GDS and hand-off views by five new
stages of the layout flow, and the whole sign-off was run on the result
three times. You rebuild the layout with ``make flow-partition`` and judge it
with

.. code-block:: none

   signoff run signoff/kse_partition.toml -j 4 --out build/signoff/kse_partition

Every stage runs on four threads and writes its database, DEF, report and
log into ``build/flow/kse_partition/``. Two runs from the floorplan gave
byte-identical DEF, netlist, chain list, views and GDS. The whole flow, from
the netlist to the views, takes under a minute.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Results
   * - ``flow-scan``
     - ``flow/kse_partition/scan.tcl``
     - ``scan.odb``, ``scan.def``, ``chains.txt``
   * - ``flow-cts``
     - ``flow/kse_partition/cts.tcl``
     - ``cts.odb``, ``cts.def``
   * - ``flow-route``
     - ``flow/kse_partition/route.tcl``
     - ``route.odb``, ``route.def``
   * - ``flow-final``
     - ``flow/kse_partition/final.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``kse_partition.lef``
   * - ``flow-gds``
     - ``flow/lib/gds.py``
     - ``final.gds``
   * - ``flow-views``
     - ``flow/kse_partition/views.tcl``
     - ``kse_partition_{SS,TT,FF}.lib`` and ``.spef``
   * - ``flow-check-scan``, ``flow-check-scan-test``
     - ``scripts/check_scan.py``, ``scripts/check_scan_test.py``
     - the scan check and its test

The scan stage stitches the placed flops by location. Each flop belongs to
the clock port behind its clock pin, through clock gates and buffers. The
flops of a clock are cut into as many strips along x as the clock has
chains, and each strip is walked in bands of four rows from its input port's
end to its output port's end. A chain never ends on a flop that samples
another clock, so no synchronizer's first stage drives a scan output. Every
port then gets a buffer, and ``scan_en`` gets a tree of 81 buffers.

The clock tree stage prices clock wires on M5, bounds skew to 30 ps and
aims at 45 ps of slew at the slow corner on every clock pin. The
accumulators' clock pins stay on the clock, and the tree builder gives each
pin a leaf of the register tree at the registers' depth. The constraints are
then read again, so that each port budget counts from the register nearest
the mean arrival, and setup and hold are repaired at SS and FF in both modes
with 5 ps of hold margin. The route stage routes globally with no overflow
allowed, repairs on the global routes and routes in detail. The final stage
fills every row around the taps and writes the database, the netlist
without fill and the abstract before extraction. The views are written one
session a corner, from constraints without ``set_driving_cell``.

Scan chains
-----------

``chains.txt`` lists each chain's flops in shift order, from ``scan_in`` to
``scan_out``. An ``SDFH`` flop passes its scan input to ``QN`` inverted, and
no inverter lies between flops, so a chain inverts once a flop. A bit shifted
into a chain of odd length leaves it inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Inversions
   * - 0, 1
     - ``clk``
     - 265
     - 265, odd
   * - 2 to 8
     - ``clk``
     - 264
     - 264, even
   * - 9, 10
     - ``ring_clk``
     - 206
     - 206, even

The scan check holds the chain list to the final DEF: at most 400 flops a
chain, one clock a chain by tracing each clock pin to its port, the order
and inversions traced from port to port, no chain ending on a flop that
samples another clock, every scan flop in one chain and every ``SE`` on
``scan_en``. Its test passes the stitched layout and sees the check fail on
chains 0 and 1 joined (``FAIL length chain 0: 530 flops, at most 400``), on
a ring flop listed in chain 0 and on a chain 0 flop reclocked in the DEF
(both ``FAIL clock chain 0``), on a chain ending on
``u_enable_sync.stage[0]`` (``FAIL end chain 0``) and on a missing DEF.

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 1
     - Run 2
     - Run 3
   * - lock, design, size, structure, equiv, rtl
     - pass
     - pass
     - pass
   * - placement, macros, grid, drc, lvs
     - pass
     - pass
     - pass
   * - slack, clocks, electrical, parasitics, corners, sdc, constrained, exceptions
     - pass
     - pass
     - pass
   * - routing
     - error
     - pass
     - pass
   * - crossings
     - fail
     - fail
     - fail
   * - bench, coverage, mutants, gatesim, power, ir
     - error
     - error
     - error
   * - record
     - error
     - error
     - error

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - setup slack, ``func``, SS (ps)
     - +75.8
     - +48.7
     - +36.3
   * - hold slack, FF (ps)
     - +10.7
     - +7.9
     - +9.1
   * - register clock pin slew, TT (ps, limit 60)
     - 32.5
     - 32.0
     - 30.1
   * - any clock pin slew, SS, by the flow (ps)
     - 57.1
     - 46.9
     - 43.4
   * - worst data slew, SS (ps, limit 320)
     - 295.2
     - 200.5
     - 195.2
   * - port register skew, SS (ps, limit 47)
     - 5.0
     - 2.7
     - 11.6
   * - router violations
     - not checked
     - 0
     - 0
   * - deck markers judged, and stock ones
     - 0, 15,699
     - 0, 15,438
     - 0, 15,560
   * - cell area (um2)
     - 2,500.2
     - 2,485.0
     - 2,502.5

Run 3 is the last layout. Its worst setup path is the carry-propagate add of
the coefficient adder, ``g_coeff[1].u_adder.carry[1]`` to
``g_coeff[1].u_adder.result[31]``, and its worst hold is a scan path,
``g_coeff[0].u_expander.keystream[86]`` to the ``SI`` of
``g_coeff[0].u_expander.state[27]``. The setup figure moved by some 40 ps
over runs whose changes touched only the scan enable and the tree, which
is repair noise on a logic-bound path. The flow's own estimate at the final stage (+30.1 ps)
was within 7 ps of sign-off's.

Faults and fixes
----------------

**Routing (run 1).** The check could not run:

.. code-block:: none

   ERROR routing      5 of 6 items passed, 40 s
           error rules: openroad exited with 1: [ERROR DRT-0305] Net zero_ of signal type GROUND is not routable by TritonRoute. Move to special nets.

The netlist ties ``SE`` and ``SI`` of every scan flop to a constant net,
``zero_``. The stitch took every pin off it but left the empty net in the
database, and the checker refuses a signal net of ground type. The stitch
now removes each constant net that it empties. In run 2 routing passed 6 of
6 with no violation, no open and no short.

**Scan enable slew (run 1).** Electrical passed, but close to the limit:

.. code-block:: none

   slew/func/SS 0 pins over; worst u_ring.g_config[37].u_gate.u_icg/SE 0.2952 ns (at most 0.32)

Both modes hold ``scan_en`` by case analysis, so the repairs left the
branches to the ring's 48 clock gates as placement had built them. The scan
stage now reads its own copy of the functional constraints without that
case analysis, so the enable is buffered like any other net, and keeps a
fifth of the slew limit in hand. The worst slew at SS fell to 200.5 ps, on a
data pin.

**Clock gate slew (after run 2).** The scan enable's new tree moved cells,
and the next tree left two clock gates' clock pins at 65.8 and 63.3 ps at
the slow corner (60.1 ps after routing). The tree builder's slew aim binds
at register pins only, and both pins hung on a ``BUFx6f`` that drove 13
gates and leaf buffers. The stage now sets the aim as a limit on every
clock path before the tree is built. The worst clock pin at SS fell to
43.4 ps, for about 25 ps more latency.

Three faults were found in the flow before the first sign-off run.

- The clock tree stage first read the shift constraints as a second mode
  after reading the functional ones unnamed, which dropped the functional
  constraints. Repair then worked on shift alone and left functional setup
  at -149.0 ps, from ``u_ctrl.load_state[1]`` through the expanders'
  buffered enable to ``g_coeff[1].u_expander.state[209]``. The functional
  constraints are now read as mode ``func`` first, and setup met after the
  tree (+28.8 ps).
- The accumulators' clock pins were first taken off the clock before the
  tree and hung after it on a buffer of their own, fed from the net above
  the nearest leaf. Their 51 fF behind a ``BUFx8`` gave 84.5 ps of slew at
  the pins at SS, and behind a ``BUFx16f`` the shared net reached 64.8 ps at
  a clock gate. Left on the clock, each pin gets a leaf of the register
  tree, with no tree of its own. In the last layout, after the tree, the
  pins are clocked at 244.5 to 246.6 ps at SS against the registers' mean of
  222.1 ps, and at 110.3 to 112.1 ps at FF against 119.4 ps.
- Detailed routing stopped at its start, since none of the 420 accumulator
  pins had an access point. The stack stood at y = 12.150 um, and the pins,
  at multiples of 0.048 um in the macro, lay 6 nm off the M4 tracks (origin
  0.012 um, pitch 0.048 um). The floorplan now moves the stack to the
  nearest track step, 12.144 um. Detailed routing then ended with no
  violation, and the tightest place of the global routes, at the
  accumulators' pins, stands at 102% of what detailed routing can fill.

Open items
----------

- ``crossings`` fails on 957 crossings that have no ``[[crossing]]`` entry
  in the partition's sign-off configuration. A trial copy of that
  configuration with a synchroniser entry for ``u_ctrl.group_ready``,
  ``u_ctrl.loaded`` and ``u_ring.enable``, and a qualified entry from
  ``u_ring.g_config[*].value`` to the expanders' ``key_held``, ``iv_held``
  and ``state``, gated by ``u_enable_sync.stage[1]``, passed 4 of 4.
- ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir``
  stop because the bench does not build:
  ``Cannot find file containing module: 'fakeram7_2048x39'``. The partition's
  configuration has no ``[[macro]]`` entry for the top's input buffers. With
  one in the trial copy the bench built, and failed on the RTL at 383.4 ns
  (``ring: sent 00 0f 2e, got 40 0f 2e, expected 40 0f 4b``), so power and
  static IR drop remain unmeasured and the grid's 0.4% share is unchecked.
- ``record`` needs a row of this partition in ``runs/signoff.csv``, written by
  a run with ``--record``.
- No shift simulation was run through the chains.
- Timing of paths through the accumulators rests on their typical-only view
  and is an estimate.
- The top's layout now reads the partition's final abstract and slow view,
  so its floorplan waits for the whole partition flow.
