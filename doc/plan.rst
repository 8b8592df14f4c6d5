Assens-KSE design plan
======================

Assens-KSE is laid out in ASAP7 as four identical hardened partitions
(``kse_partition``, instances ``u_part0`` to ``u_part3``) and a top
(``assens_kse``). It runs at 943 ps at the SS corner (0.63 V, 100 C) under
the approved cell list. The behaviour at the ports is specified in
``doc/interface.rst``; this document gives the structure that meets it.
Release 1.3 lays the same design out a second time to run at 833 ps
(section Release 1.3: 1.2 GHz speed grade).

Data flow
---------

The top takes a ciphertext on ``s_ct``, encodes each coefficient with a
(39,32) SEC-DED code and writes it to one of two input buffers
(``fakeram7_2048x39``). The word b is held with its check bits in a register
beside the buffer, because at n = 2,048 the buffer has no word left for it.
The digit unit reads the other buffer one coefficient at a time, corrects
it, rounds it and splits it into l signed digits, and queues the digits in
groups of ``GROUP_ROWS``. The group issue stage broadcasts each group to the
four partitions with one strobe and passes the same digits to the body MAC,
which computes b_out from the key bodies. At the end of a key switch the
result mux sends the 96 words of each partition in turn, then b_out.

Inside a partition, cycle c (0 to 95) of a group handles coefficients
192p+2c and 192p+2c+1. Expander e produces the mask words of coefficient
192p+2c+e for the group's rows, 32 x ``GROUP_ROWS`` keystream bits a cycle.
Each of the 2 x ``GROUP_ROWS`` MAC lanes multiplies one mask word by one
digit, Booth recoded into two radix-4 digits. Each coefficient adder reduces
its lanes' partial products in a carry-save tree, and adds the result to the
accumulator word read from the active bank.

Partition pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - K
     - expander state update, keystream register
   * - M
     - Booth selection and carry-save tree, sum and carry registers; the
       active bank's read data register (R), whose address was issued in K
   * - A
     - 3:2 row and carry-propagate add, write data register
   * - W
     - accumulator write

A word is read again 96 cycles after it was written, so the
read-modify-write loop has no hazard at any ``GROUP_ROWS``. A first group
writes the sum without reading. After the last group of a key switch the
partition switches banks and drains the finished bank on ``res_t*`` while
the next key switch accumulates into the other bank. Each bank is 1R1W, so
the drain read and the accumulation never share a port.

The expander is clocked 32 x ``GROUP_ROWS`` rounds a cycle. Kreyvium's
shortest feedback distance is 66 rounds, so at 128 rounds the update is two
dependent levels of 64 rounds, each an AND and an XOR tree. K* and IV*
rotate by a whole turn per cycle at 128 rounds, so they act as fixed
registers; at 64 and 96 rounds they rotate by half and three quarters of a
turn, and come back to phase 0 at every group boundary. The initialization
(1,152 rounds) runs once after the key and IVs are loaded, and the state
after it is kept in a restart register. Each key switch restarts the
expander from that register in one cycle, so consecutive key switches have
no bubble. Between groups the expander holds its state, so a group that
comes late costs time but no keystream.

Partition interface
-------------------

The partition's ports are registered on entry and exit. All four partitions
get the group broadcast from one register stage in the top, so they take
each group on the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - core and ring clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - resets from the top, already synchronized to their clocks, active low
   * - ``grp_valid``
     - in
     - 1
     - one-cycle strobe: a group is offered
   * - ``grp_first``, ``grp_last``
     - in
     - 1
     - with ``grp_valid``: first and last group of a key switch
   * - ``grp_digit``
     - in
     - 4 x ``GROUP_ROWS``
     - digit of row gG+j in bits 4j+3 to 4j, two's complement
   * - ``grp_load``
     - in
     - 1
     - one-cycle strobe: load key and IVs from the ring registers
   * - ``grp_ready``
     - out
     - 1
     - a first group offered now will be taken
   * - ``res_tdata``
     - out
     - 64
     - drained word c: coefficient 192p+2c in bits 31:0, 192p+2c+1 in 63:32
   * - ``res_tvalid``
     - out
     - 1
     - a drained word is offered
   * - ``res_tready``
     - in
     - 1
     - the top takes the word
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring byte from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring byte to the next node, one ``ring_clk`` cycle later
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11
     - chains 0 to 8 on ``clk``, 9 and 10 on ``ring_clk``

Rules at this boundary:

- The top sends ``grp_valid`` at most once in 96 cycles, and
  ``grp_first`` only while it has seen ``grp_ready`` high for the last four
  cycles and has sent no ``grp_load`` in them.
- ``grp_ready`` is high while the partition has loaded and initialized its
  key, has no load pending, and the bank that the next key switch will use
  has been drained. Once high it falls only on a ``grp_first`` or a
  ``grp_load``.
- A ``grp_load`` that arrives during a key switch takes effect after that
  key switch's last group. It loads the key only while the partition's EN is
  set, and otherwise waits for EN. A ring reset of the partition cancels a
  load that has not begun, because the reset clears the key bytes that it
  would read, so the partition keeps its loaded key and ``grp_ready`` comes
  back for the key switches already taken. The partition sees its ring node
  out of reset through ``kse_sync`` on ``clk``, left running through a core
  reset. The node clears its key and IV bytes one ``ring_clk`` cycle
  (10 ns) after the flag falls. A load that begins before the core sees the
  fall takes its key at most five ``clk`` cycles (4.7 ns) after it, so it
  reads the bytes of before the reset.
- ``res_t*`` follows AXI4-Stream rules. A key switch's 96 words are offered
  in order once its last group has been accumulated.

Memories
--------

Each partition holds two accumulator banks, each a ``fakeregfile_128x64``
(128 words of 64 bits, one read and one write port with clocks of their
own) behind ``kse_acc_ram``. The top holds the two input buffers, each a
single-port ``fakeram7_2048x39`` behind ``kse_ibuf_ram``. Only the kit's
typical Liberty view exists for either macro.

Every macro clock pin is driven through its own clock gate inside the
wrapper:

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Gate enable
     - Same as the macro's
   * - bank ``rclk``
     - ``read_enable``
     - ``ren_in``
   * - bank ``wclk``
     - ``write_enable``
     - ``wen_in``
   * - buffer ``clk``
     - ``write_enable | read_enable``
     - ``ce_in``

Each gate is enabled by exactly the enable that the macro samples at the
same edge, so a gated edge is one at which the macro would have done
nothing, and the read data hold their last value as before. The enables are
driven from registers, so the gate's latch sees a settled value long before
the edge. In scan shift ``scan_en`` opens every gate, and the macros are
clocked at every edge as in release 1.0.

The gates are there for power. The macros' views charge their internal
power at every clock edge, whatever the enables, so release 1.0's sign-off
charged each bank 5.85 mW and each input buffer 2.98 mW on the sustained
workload. Yet a partition reads its second bank only while it drains, 96
reads a ciphertext against 24,576 cycles of accumulation, and both input
buffers are idle in most cycles. Release 1.1 aims at 20.0 mW a partition and
90.0 mW at the top (26.4 mW and 117.8 mW in release 1.0), with timing closed
and the static drop within its shares (section Power grids). The figure
that sign-off adds for each macro instance does not depend on its clock, so
the gates can only remove the views' part.

The RTL instantiates each gate as ``ICGx1``, which cannot drive a macro
clock pin (review finding R1.1-1). The layout sizes these gates at ``ICGx4``
or larger, ``ICGx8DC`` where the pin's slew is tight, and the clock trees
tap each gate earlier by the gate's own delay, so that the macro pin keeps
its arrival.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous. Each reset is asynchronous at its
port and synchronized in the top by ``kse_reset_sync``, then distributed
registered to the partitions, where it is synchronous. Scan flops have no
asynchronous reset, so every register is reset synchronously or is
reset-free behind its reset synchronizer. In ``scan_mode`` each internal
reset is taken from its port. In the top that bypass is one AND-OR kit cell
with its own inverter, kept through synthesis and layout, because a bypass
that synthesis merges into the logic it feeds leaves the port reset a path
that holding ``scan_mode`` low no longer cuts.

Each ring node holds its own configuration and EN bit. Single-bit crossings
go through ``kse_sync``. Multi-bit crossings are held buses qualified by a
synchronized bit: n, l, ECC_TEST, key and IVs by the node's EN (writes are
refused while EN is set), and the top's status by a four-phase request and
acknowledge. On a core reset the handshake's control bits are cleared but
the held status bus is not, and the core loads the bus again only once the
synchronized acknowledge is low, so the ring never captures a bus that is
changing. A core register that is clear only in reset tells the ring, through
``kse_sync``, that the core is out of reset, and the ring's copy reads 0 while
it is clear. After a ring reset the ring acknowledges the first request
without copying the bus, since the core may have loaded that bus before the
reset, and copies the next one.

Clock gates are ``ICGx*`` cells behind ``kse_clock_gate``, opened in shift
by ``scan_en``. Besides the register groups that they gate at both levels,
each macro clock pin has a gate of its own (section Memories).

Size
----

The specification estimates 22,000 cells a partition, 9,000 at the top and
97,000 in all, with ``GROUP_ROWS`` planned at 4 and 2 to 4 accepted. The
build uses 4, the top of that range, and it still comes out smaller than
the estimate. In the release sign-off each partition has 16,327 placed
cells (15,034 synthesized), the top 8,533 placed cells of its own (6,162
synthesized), and the block 73,841 in all: 26% below the estimate a
partition, 5% below it at the top and 24% below it in all.

The planned size is therefore corrected to the measured one. A deeper group
is outside the accepted range, and the expanders, lanes and throughput
follow from the group depth, so the design is neither padded with logic
that does no work nor cut. The outlines below are sized from the measured
netlists at the specification's 56% utilization.

Floorplan
---------

Both outlines are frozen. They were derived once, as below, from the
synthesized netlists at RTL freeze, and the floorplan stages take them as
set values (``flow/kse_partition/setup.tcl`` and
``flow/assens_kse/setup.tcl``). A rebuild or an ECO never moves them, and
with them the partition's abstract. The floorplan stage prints the
utilization that the netlist gives inside the fixed outline, and
``make flow-check`` judges it.

Utilization is the area of the synthesized netlist's standard cells and
macros over the core area, measured at the floorplan, before taps, scan,
the clock tree and timing repair. The placed and routed figures (taps,
buffers and hold repair included, fill left out) are reported beside it but
are not judged, because what those stages add only has to route, and
sign-off judges the routing.

The partition's netlist holds 2,360.6 um2 of cells and two accumulator
banks of 280.9 um2 each, 2,922.4 um2 in all. At 56% that asks for a core of
5,218.6 um2. With an aspect of 1.5 and a core margin of 1.08 um (four rows),
a die W wide and 1.5 W tall holds that core at W = 60.785 um. The core is
then rounded to whole sites (0.054 um) and rows (0.27 um), which gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
   * - die
     - 60.804 x 91.260 um (5,549.0 um2), aspect 1.501
   * - core
     - 58.644 x 89.100 um (1,086 sites, 330 rows)
   * - netlist utilization at the floorplan
     - 55.93%

In the release sign-off the same partition was
57.1% utilized once placed and 59.1% once routed, fill left out
(``make layout-check``).

The two banks are stacked at mid-height on the west edge, 67.2 um tall
together, with their 210 pins facing east, and the ports are spread over
the east edge between 5% and 95% of its height. Placement packs the cells
to a density of 0.88 (``place_density``, section Clock trees) instead of
spreading them over the core, and the wires to the banks' pins and to the
ports pull them into the rows between the two. In release 1.1's flow the
cells take 2,494.6 um2 (``final.rpt``), about 2,835 um2 of rows at 0.88,
and the rows east of the banks' halo offer 3,234 um2 (48.12 x 67.2 um). The
cells therefore lie in a band level with the banks, and the rows to the
north and south are left to fill, as ``doc/img/kse_partition_placed.png``
shows.

In release 1.1's final DEF, 20 rows (5.40 um) at each end hold nothing but
fill and taps. Only the port buffers at the east edge and one slew buffer
beside them stand in the next rows, so 40 rows (10.80 um) in the south and
32 rows (8.64 um) in the north hold no cell farther than 1.08 um from a row
end. These counts come from ``scripts/empty_rows.py`` (``make
empty-rows``), which puts every standard cell on the row at its origin and
counts the rows from each end of the core, first those with fill and taps
alone and then those with cells at the row ends alone.

The band's tightest routing lies in the banks' halo, where the wires reach
the bank pins. In release 1.1's global route (``route.log``) the area from
(9.1, 35.3) to (11.4, 37.6) um, beside bank 0, asks 112% of the tracks that
detailed routing can use, and 1.3% of the die is above 100%. The first
routes overflowed 269 gcell edges by 3,562 tracks, and the final congestion
report shows no overflow on any layer. The worst static drop lies next to
that area, at the west end of the rows beside bank 0: 1.91 mV on VDD at
(11.853, 31.05) and 1.92 mV on VSS at (12.015, 23.22) in release 1.1's
sign-off (section Power grids), within the partition's 2.8 mV share.

The top takes the partition's outline as it is. Its die margin of 4.32 um
is a whole number of rows and of M4 pitches, so that the partitions stand
on the top's tracks. The upper partitions stand a whole number of 2.16 um
alignment steps (the least length that holds whole rows and whole M4
pitches) above the lower ones, as far as a channel of at most 10 um allows:
46 steps, 99.36 um, which leaves an 8.1 um channel. The spine holds both
input buffers (20.33 um wide), a 5 um routing gap to each partition, the
buffers' 1.08 um halos and a centre column of at least 14 um, so that its
rows keep their taps: 68.98 um, rounded up to an even number of sites. The
top's own 1,089.5 um2 of cells at the planned 50% would need only 59.8 um,
so the buffers set the spine's width.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
   * - die
     - 199.26 x 199.26 um (39,704.5 um2)
   * - core margin
     - 4.32 um
   * - spine width
     - 69.012 um
   * - channel between the partitions
     - 8.1 um
   * - partition places (x, y, orientation)
     - ``u_part0`` (4.32, 4.32, R0), ``u_part1`` (4.32, 103.68, R0),
       ``u_part2`` (134.136, 103.68, MY), ``u_part3`` (134.136, 4.32, MY)
   * - netlist utilization of the core at the floorplan
     - 82.73%, of which the spine's rows are 27.7% used by the top's cells

Power grids
-----------

The static drop may reach 2% of the 0.7 V supply on each rail, 14 mV. The
top takes 1.6% (11.2 mV) of it and each partition 0.4% (2.8 mV), and
sign-off judges each level against its share. The two shares add at a
partition's cells, because sign-off measures the partition's drop from its
own M6 supply pins and the top's drop up to those pins.

The grids are the same in releases 1.0 and 1.1. Release 1.1 draws less
current, because each memory's clock is gated. The figures below are those
of release 1.1's sign-off (commit ``49a1653``, ``runs/release_1_1.rst``),
from its IR reports at both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Worst drop
     - Where
     - Mean drop
   * - ``kse_partition``
     - VDD
     - 1.91 mV (0.273%)
     - ``hold900``, (11.853, 31.05)
     - 0.28 mV
   * -
     - VSS
     - 1.92 mV (0.275%)
     - ``_16114_``, (12.015, 23.22)
     - 0.27 mV
   * - ``assens_kse``
     - VDD
     - 4.77 mV (0.682%)
     - ``u_part3``, (164.538, 49.497)
     - 0.91 mV
   * -
     - VSS
     - 6.43 mV (0.919%)
     - ``u_part0``, (34.722, 49.113)
     - 2.25 mV

Added, the two levels' worst drops come to 6.68 mV (0.95%) on VDD and
8.36 mV (1.19%) on VSS, within the 2%. No breakdown of the drop by part of
the grid is given, because the project has no kept tool that computes it.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The top is fed from micro-bumps on a 25 um grid with 15 um pads, VDD and VSS
alternating. The floorplan writes the bump map from the built grid. Each pad
covers two or three M9 straps of its net, and each of them gets a row of
nine feed points one strap width (1.6 um) apart, over 14.4 um of the pad.
Every such row overlaps the via stack where an M8 strap of the same net
crosses the strap under the pad, which ``make ir-sources-check`` checks on
the floorplan's grid.

Up to release 1.4 the map gave one point a strap at the pad's centre. The
sign-off solver joins each centre-line piece of an M9 strap between two via
stacks to the grid at its upper end only, so such a point drove all its
current up the strap to the stack above it, and the drop of a net followed
its pads' places against the M8 straps (``runs/supply_feed_points.rst``).
The layouts did not change with the map.

Currents
~~~~~~~~

Sign-off takes the power of the sustained workload at TT and draws it from
each rail at 0.7 V. For a macro it counts the power that the macro's
Liberty view gives on the workload plus the figure ``power.macro_mw`` of the
sign-off configuration, added once for each instance whatever the macro
does: 3.0 mW for each ``fakeregfile_128x64``
(``signoff/kse_partition.limits.toml``) and 2.0 mW for each
``fakeram7_2048x39`` (``signoff/assens_kse.limits.toml``). A hardened
partition has no such entry, and the top counts it at the power of the
partition's own sign-off run. The IR analysis draws exactly the counted
power at each macro's supply pins. In release 1.1's sign-off:

.. list-table::
   :header-rows: 1

   * - Level
     - Part
     - Counted power
     - Current a rail
   * - ``kse_partition``
     - accumulator banks
     - 2.27 and 3.32 mW of view, 3.0 mW added to each
     - 7.5 and 9.0 mA
   * -
     - cells
     - 8.34 mW
     - 11.9 mA
   * -
     - in all
     - 19.92 mW
     - 28.5 mA
   * - ``assens_kse``
     - each partition
     - 19.92 mW
     - 28.5 mA
   * -
     - each input buffer
     - 0.16 mW of view, 2.0 mW added
     - 3.1 mA
   * -
     - cells
     - 2.16 mW
     - 3.1 mA
   * -
     - in all
     - 86.17 mW
     - 123.1 mA

For the IR figures this means:

- The added part (4.3 mA a bank, 2.9 mA an input buffer) is drawn in every
  analysis, so the macro clock gates (section Memories) can lower the drop
  only by the views' part.
- The top's figures hold only for the partition run that they take the
  partition's power from. After any change to the partition, the partition
  is signed off first and the top after it.
- The reports show each macro's current entering at the middle of every
  supply pin shape, so part of each level's drop is taken along the macro's
  own pins: the bank's M4 rails in the partition, and the partition's M6
  straps at the top.

Partition grid
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Shape
     - Where, for each net
   * - rails
     - M1 and M2 followpins, 0.018 um
     - every other row boundary
   * - via stack to M5
     - V2 3 cuts, V3 2, V4 2, 20.2 ohm
     - where an M5 strap crosses a rail
   * - M5 straps
     - 0.12 um
     - every 4.32 um
   * - M6 straps, the supply pins
     - 0.288 um, V5 onto M5
     - every 4.32 um, 21 a net
   * - bank grid
     - M5 straps of 0.12 um over each bank, V4 of 2 cuts onto its pins
     - every 2.16 um
   * - bank pins
     - 45 M4 rails of 0.096 um and 8.26 um length
     - every 0.768 um

In release 1.1's sign-off the cells draw 11.9 mA a rail over about 165 rails
a net, 72 uA a rail or 1.2 uA for each um of rail. The M1 and M2 rails
together have 28 ohm/um, and with a stack every 4.32 um no point of a rail
is more than 2.16 um from one. A rail loaded evenly drops ``i R s^2 / 8`` =
0.08 mV between stacks, and each stack takes its 5.3 uA with 0.11 mV.
Together they stay below the mean drop that sign-off reports (0.28 mV on
VDD) and far below the peak, so the strap pitch does not set the peak.

The peak of both nets lies at the west end of the rows beside bank 0's halo
(table above). Each bank's current enters its 45 M4 rails, which meet the
four M5 straps over the bank through V4. Release 1.1's sign-off gives bank 0
a drop of 1.41 mV on VDD and 1.36 mV on VSS, and bank 1 1.80 and 1.71 mV.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Shape
     - Where, for each net
   * - spine rails and straps
     - M1 and M2 followpins, M5 and M6 as in the partition
     - spine and channels
   * - M7 straps
     - 0.544 um, V6 of 4 x 7 cuts (0.29 ohm) onto M6 and the partitions'
       M6 pins
     - every 10.8 um, five or six over each partition
   * - M8 straps
     - 1.6 um, V7 of 21 x 7 cuts
     - every 12.5 um
   * - M9 straps
     - 1.6 um, V8 of 14 x 14 cuts
     - every 6.25 um
   * - bumps
     - 15 um pads, each on the M9 straps of its net below it
     - 32 a net, alternating on a 25 um grid
   * - input buffers
     - their M4 rails joined straight to M7 by stacked vias
     - over each buffer

In release 1.1's sign-off the top draws 123.1 mA a rail, 3.8 mA a bump. A
partition's 28.5 mA enters its 21 M6 straps of each net, 1.4 mA a strap,
which carry it to the M7 straps that cross them. The report gives each
partition one voltage, and the worst of each net is at a lower partition,
``u_part0`` on VSS and ``u_part3`` on VDD (table above). More than nine
tenths of the top's current is the partitions', so the top's drop falls
nearly in proportion to the partitions' power.

Clock trees
-----------

Each level has two clocks, ``clk`` and ``ring_clk``, and each is built from
its port by the tree builder with the cells, clusters and aims below
(``flow/kse_partition/setup.tcl`` and ``flow/assens_kse/setup.tcl``). The
flow passes them to the builder as they stand, so you change a tree by
changing these settings. Figures named by run come from the runs recorded in
``runs/clock_trees.rst``.

Sinks
~~~~~

The clock tree stage counts the sinks of each clock by kind and region
before it builds anything. The partition's core is cut into 2 columns and 3
rows of about 29 x 30 um, the top's into 3 columns and 2 rows of about
64 x 95 um, so that the top's middle column is the spine. The counts are
those of run trees-p2 and trees-t1.

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Registers on the tree
     - Clock gates
     - Registers behind gates
     - Macro clock pins
     - Partition clock ports
   * - partition ``clk``
     - 394 (381 in the west column)
     - 13
     - 1,984 (1,505 in the east column)
     - 4 (``rclk``, ``wclk`` of each bank)
     - none
   * - partition ``ring_clk``
     - 28
     - 48
     - 384
     - none
     - none
   * - top ``clk``
     - 999 (all in the spine)
     - 12
     - 734
     - 2 (each input buffer's ``clk``)
     - 4
   * - top ``ring_clk``
     - 102
     - none
     - none
     - none
     - 4

Every macro clock pin is behind a clock gate of its own, so the macros'
pins are never sinks of the tree itself: the tree drives their gates.

Aims
~~~~

The aims hold at the SS corner and are set in each level's setup as
``clock_slew_aim``, ``clock_skew_aim`` and ``clock_insertion_aim``.

.. list-table::
   :header-rows: 1

   * - Aim
     - Partition
     - Top
   * - largest slew at any clock pin, macro pins included
     - 55 ps
     - 55 ps
   * - skew between registers, the builder's limit
     - 30 ps
     - 30 ps
   * - insertion delay to the registers' mean
     - 220 ps
     - 350 ps

The slew aim is set by the macro clock pins. A macro clock pin is 25 fF,
and with the wire from its gate the gate drives about 27 fF. At SS, with a
40 ps edge at the gate's input, the kit's gates give:

.. list-table::
   :header-rows: 1

   * - Gate
     - Delay at 27 fF
     - Output slew at 27 fF
   * - ICGx1
     - 196 ps
     - 385 ps
   * - ICGx4
     - 79 ps
     - 102 ps
   * - ICGx6p67DC
     - 53 ps
     - 62 ps
   * - ICGx8DC
     - 50 ps
     - 53 ps

Only ICGx8DC drives the pin within a slew that suits the registers too, so
the six macro gates are sized to ICGx8DC in the placement stage and kept
from later repairs, and the common slew aim is 55 ps. The builder aims at
nine tenths of it at the register pins (49.5 ps). At the typical corner the
same edges are about a third faster, well inside sign-off's 60 ps.

The skew aim is the builder's limit, which includes its own reserve for
routing. The port budgets only need the registers at the ports within 47 ps
(5% of the period) of the mean arrival.

Levels and cells
~~~~~~~~~~~~~~~~

A tree has a root buffer at its port, a trunk of two or three levels that
spreads it over the regions, and leaf buffers that drive clusters of sinks.
A gated branch has its clock gate in place of a trunk level. All clock cells
are RVT.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells allowed
     - Load it is sized against
   * - root
     - BUFx16f
     - the first trunk level and the wire from the port
   * - trunk
     - BUFx4, BUFx6f, BUFx8, BUFx12, and BUFx16f at the top
     - a few leaf inputs of 1.1 to 2.2 fF each and the trunk wire, up to
       120 um of it at the top
   * - leaf
     - BUFx10, BUFx12, BUFx12f, BUFx16f
     - a cluster of up to 64 sinks within 30 um in the partition, 48 within
       24 um at the top
   * - macro gate
     - ICGx8DC
     - one macro clock pin, about 27 fF
   * - macro gate tap
     - BUFx3, BUFx4, BUFx6f
     - one gate input of 5.6 fF

A register's clock pin is 0.45 fF at SS. In run trees-p2 the partition's
BUFx16f leaves drove 43 sinks on average, 14.3 fF of pins and 10.8 fF of
wire, 27 fF at most; its BUFx12f leaves drove 40 sinks and 20 fF on
average. At 27 fF and SS a BUFx16f gives a 35 ps edge and a BUFx12f 40 ps,
so both leave room under the register aim for the wire's own slope, and
smaller clusters take BUFx10 or BUFx12. The trunk cells drive loads of a
few fF and are sized by the builder from their small list.

The cluster size sets the trunk. Clusters of 32 within 16 um gave the
partition 141 leaves and 2,181 um of trunk wire (run trees-p1), clusters of
48 within 24 um 82 leaves and 1,650 um (run trees-p2), and with them 7% less
clock power.

The partition's cells are now packed to a placement density of 0.88, which
shortens the busy data nets (``runs/power_logic.rst``). With 48 sinks within
24 um that placement needed 76 leaves and an insertion of 229 to 237 ps,
over the aim, so the partition's leaves take up to 64 sinks within 30 um.
The clock network is priced with sign-off's power script and the workload's
activity on each routed layout:

.. list-table::
   :header-rows: 1

   * - Leaf clusters, at density 0.88
     - Leaves
     - Insertion at SS (ps)
     - Skew (ps)
     - Clock network (mW)
   * - 32 within 20 um
     - 93
     - 216 to 224
     - 8.6
     - 0.91
   * - 48 within 24 um
     - 76
     - 229 to 237
     - 8.1
     - 0.84
   * - 64 within 30 um
     - 69
     - 193 to 206
     - 12.8
     - 0.81
   * - 80 within 36 um
     - 64
     - 250 to 259
     - 8.9
     - 0.84

With 64 sinks a leaf the worst clock pin slew at SS is 54.0 ps, at an
accumulator gate's input, and the worst register slew 47.4 ps.

A longer way between tree cells is allowed at the top
(120 um, against 40 um in the partition), so that its trunk reaches the
partitions' pins in two levels.

Trunk nets are routed on M4 to M6 in the partition and M4 to M7 at the top
(``clock_layers``, which binds the clock nets that reach no register), and
priced on M5 while the tree is built. The root nets get the non-default
rule. Leaf nets take the signal layers like any other net.

Insertion
~~~~~~~~~

In the partition the registers are five or six cells deep: root, two or
three trunk levels or a gate, and a leaf, each about 35 to 45 ps at SS with
its wire, so the aim is 220 ps. Run trees-p2 measured 207 ps at sign-off.

The top balances the partitions' registers against its own. Each
partition's view gives the tree inside it as ``min_clock_tree_path`` and
``max_clock_tree_path``: 197 to 223 ps at SS for ``clk`` at a sharp edge,
and about 10 ps more at the pin's edge. The builder reads them and treats
each partition's clock pin as a sink that deep. The top's trunk reaches the
four pins in three cells, at 128 ps at SS in run trees-t1, so the top's own
registers belong at 128 ps plus the middle of the partition's tree, about
345 ps: the aim is 350 ps. Run trees-t1 measured 347 ps at sign-off.
``report_block_clocks`` (``flow/lib/top_clock.tcl``) prints both sides
after the tree and after extraction.

The partition's own tree then came out 15 to 20 ps shorter (193 to 206 ps
with the packed placement), and the builder's balance, priced on the
placement's estimate, put the partitions' pins 6 to 8 ps later than
extraction does. On the extracted wires the partitions' registers came
15 ps (SS) and 8 ps (FF) before the top's, and flat timing read the output
port budgets 16 and 27 ps below the top on the views. The routing stage
therefore balances each partition's ``clk`` pin on the global routes, whose
estimate comes within 3 ps of extraction: one buffer of each cell in
``clock_delay_buffers`` is tried beside the driver of the pin's net,
legalized and routed globally, and the cell that brings the partition's
registers nearest the group broadcast registers in the worse corner is
kept, or none. All four pins take a BUFx12f. A retap on other tree nets was
tried first and did not converge, because moving a partition's pin changes
the load, and so the arrival, of the top's own leaves.

Early taps
~~~~~~~~~~

A macro's inputs are launched by registers, so its clock pin must reach the
registers' mean arrival, not later. The macro holds its inputs for 50 ps
(55 ps with its derate) plus 8 ps of uncertainty at FF, against 30 to 45 ps
of clock to output, and every ps by which the pin comes late costs hold
buffers. The gate adds its own delay at its load, so its clock input is
taken that much ahead of a register's.

The clock tree stage takes each macro gate's clock input off the clock
before the tree is built, and joins it again afterwards. Every tree net
with a pin within 30 um of the gate is tried, and a net that clocks the
gate early is tried again behind each of the tap buffers, placed at the
gate. The timer gives the macro pin's arrival at SS and FF against the
registers' mean, and the tap with the least offset in its worse corner is
kept. A tap is never taken behind another clock gate.

.. list-table::
   :header-rows: 1

   * - Macro clock pin
     - Tap
     - Offset at SS
     - Offset at FF
   * - ``g_bank[0].u_bank.u_macro/rclk``
     - leaf net through BUFx4
     - +3.5 ps
     - -5.0 ps
   * - ``g_bank[0].u_bank.u_macro/wclk``
     - leaf net through BUFx4
     - +1.0 ps
     - -6.4 ps
   * - ``g_bank[1].u_bank.u_macro/rclk``
     - leaf net through BUFx3
     - +4.8 ps
     - -2.5 ps
   * - ``g_bank[1].u_bank.u_macro/wclk``
     - leaf net through BUFx3
     - +0.9 ps
     - -4.7 ps
   * - ``u_ibuf0.u_macro/clk``
     - trunk net through BUFx6f
     - +3.4 ps
     - -2.5 ps
   * - ``u_ibuf1.u_macro/clk``
     - leaf net through BUFx4
     - -6.1 ps
     - -7.1 ps

The offsets are those of the final stage, on the extracted wires of runs
trees-p2 and trees-t1 (``report_macro_clocks``). Each gate stands on its
macro pin: placement pulls the read gates towards their enables, up to
38 um away, so the placement stage puts each gate back on its pin before
legalizing.

Release 1.2 ECO
---------------

Release 1.2 adds check-bit error injection to ``ECC_TEST`` (bits 2 and 3,
``doc/interface.rst``) as a functional ECO on release 1.1's final top. The
partition, its views and its sign-off stay as released. Release 1.1 has no
spare cells, so the ECO places new cells in the base layers: a metal-only
change would need spare cells placed in the first layout.

The RTL change is a patch (``eco/eco1``). It widens the ring node's
``ecc_test`` register, the qualified configuration bus and the core's
captured copy from 2 to 4 bits, and inverts stored bits 32 and 38 at the
ingress with bits 2 and 3. The patched top is synthesized with release 1.1's
settings, and that netlist is the reference for equivalence. The layout is
not synthesized again. The ECO stage (``flow/assens_kse/eco1.tcl``) patches
release 1.1's final database at cut points on the existing nets, which it
finds by query from the registers that they feed:

.. list-table::
   :header-rows: 1

   * - Change
     - Cut point, found from
     - Cells added
   * - ``u_ring.ecc_test[2]``, ``[3]`` on ``ring_clk``
     - load gate copied from ``u_ring.ecc_test[1]``'s, with its hold term
       and ``ring_in_data[1]`` taken from the new bit
     - 2 SDFHx1, 2 AO33x2, 2 INVx1
   * - ``u_control.ecc_test[2]``, ``[3]`` on ``clk``
     - load gate copied from ``u_control.ecc_test[1]``'s, capturing the new
       ring bit
     - 2 SDFHx1, 2 OAI22x1
   * - check bits 0 and 6 (stored bits 32 and 38)
     - the net on the D pin of ``u_ingress.b_word0[32]`` (``[38]``), which
       also feeds ``b_word1`` and the write data's load gate, and nothing
       else; one gate ahead of all three loads
     - 2 XNOR2x1
   * - read of bits 2 and 3 at ``ECC_TEST``
     - a term at the D pin of ``u_ring.node_data[2]`` (``[3]``): the byte's
       enable is the partner of ``node_data[0]``'s output in its hold term,
       and the address decode the partner of ``ecc_test[0]`` in bit 0's
       read multiplexer
     - 1 AND5x1, 1 INVx1, 2 AO32x1

At these cut points the patch adds 16 cells. Every start gate keeps a load,
so none is removed, and no start cell moves. Copying the changed
registers' whole fan-in cones from the new synthesis would instead bring
the two check-bit trees (13 and 14 data bits) and the read multiplexer's
decode, about 100 cells.

The stage holds every released cell in place (locked) while the new cells
are legalized on free sites beside their loads. The fill is taken out for
that and placed again at the end. Filler names follow from row and site, so
only the fill under and beside the new cells changes. Each new register
hangs on the leaf of its clock nearest to it (``clknet_leaf_13_ring_clk``
and ``clknet_leaf_28_clk``), whose worst sink slew is then read against the
55 ps aim. Each joins the chain link of its clock that it lengthens least,
never a chain's last link, so that a ``u_control.ecc_test`` register never
ends a chain. The changed nets are routed again incrementally, and timing
repair is allowed only on new and changed cells, with every released cell
held by ``dont_touch``. The stage reads the sequential libraries from a
platform folder of the build that holds the corrected copies, and stops on
the kit's files.

Sign-off of the ECO'd top is ``signoff/assens_kse_eco1.toml``, with the same
locked limits and bump file, the patched copy's design, bench and
synthesis, and a ``[frozen]`` table on release 1.1's final top: ports,
pins, pin order, outline, placement and clock tree kept. The clock tree
reports the four new registers as its only change, and ``except`` lists
them. Placement reports no change, because no start cell moved or was
removed and fill is not compared. Its goals are the patch as made: 16 cells
added, none removed or moved, and at most 80 nets routed again (twice the
40 nets that the patch changes).

Release 1.3: 1.2 GHz speed grade
--------------------------------

The accelerator's next product runs its bootstrapping pipeline at 1.2 GHz,
so the block gets a second speed grade with ``clk`` at 833 ps at SS. The
1.06 GHz grade (943 ps) stays as released. At n = 2,048 and l = 4 a key
switch has 8,192 digit rows, 2,048 groups of four rows at 96 cycles each,
and its 196,608 cycles take 163.8 us at 833 ps against 185.4 us at 943 ps.

The grade is a new implementation of release 1.2's function. The RTL, the
reference model and the testbench do not change. The partition is
synthesized from ``rtl/`` and the top from the copy that ECO 1's patches
make (``build/eco1/src``). Sign-off knows the two levels as
``kse_partition_1200`` and ``assens_kse_1200``, while the modules,
instances, clocks, modes and ports keep their names. The testbench reads the
core period from the design's description and counts its reset lengths in
ring periods, so it runs at 833 ps as it stands.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.06 GHz grade
     - 1.2 GHz grade
   * - ``clk``, functional
     - 943 ps
     - 833 ps
   * - ``ring_clk``, and both clocks in scan shift
     - 10 ns
     - 10 ns
   * - crossing bound, both modes
     - 943 ps
     - 833 ps
   * - constraints
     - ``constraints/LEVEL.MODE.sdc``
     - ``constraints/LEVEL_1200.MODE.sdc``
   * - sign-off configuration
     - ``signoff/LEVEL.toml``
     - ``signoff/LEVEL_1200.toml``
   * - flow settings read last
     - none
     - ``flow/grade_1200/LEVEL.tcl``
   * - synthesis and layout folders
     - ``build/synth/``, ``build/flow/``
     - ``build/synth_1200/``, ``build/flow_1200/``
   * - power goal, partition and top
     - 20.0 mW, 90.0 mW
     - 23.0 mW, 102.0 mW

Drop-in
~~~~~~~

A chip must be able to take either grade in the same place. The top's
outline (199.26 x 199.26 um), its port pins, their order and the bump map
are release 1.2's, and so are the partition's outline (60.804 x 91.260 um)
and its pins. Inside each level, placement, the macros' places and the
clock trees may be planned again where a report gives the reason.

Port budgets
~~~~~~~~~~~~

The outside share of each port is the neighbour's delay and does not scale
with the period. The shorter period comes off the inside share alone, which
is the period less the outside share and 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside at 943 ps
     - Inside at 833 ps
   * - ``s_ct_*``
     - 380 ps
     - 533 ps
     - 423 ps
   * - ``s_body_*``
     - 515 ps
     - 398 ps
     - 288 ps
   * - ``m_res_*``
     - 425 ps
     - 488 ps
     - 378 ps
   * - other functional ports on ``clk``
     - 40% of the period (333.2 ps at 833 ps)
     - 536 ps
     - 470 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 4 ns
     - 5.97 ns
     - 5.97 ns

The partition keeps the budgets of section Partition budgets in
``doc/constraints.rst`` on its core ports, because the top needs the same
time to reach them at either grade. Its core scan ports take the top's own
share, which is 40% of the period, plus 250 ps of way to the top's south
edge, so they follow the period: 333 + 250 ps, rounded up to 600 ps.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Outside
     - Inside at 943 ps
     - Inside at 833 ps
   * - group broadcast, result drain, ``rst_n``
     - 500 ps
     - 413 ps
     - 303 ps
   * - scan ports on ``clk``
     - 650 ps at 943 ps, 600 ps at 833 ps
     - 263 ps
     - 203 ps

The core ports need about 96 ps inside on an input and 134 ps on an output,
so the 303 ps still leaves room.

The port budgets count from the mean clock arrival, so the registers at the
ports must stay within 42 ps (5% of the period) of it.

Stage budget
~~~~~~~~~~~~

A register stage has about 590 ps for its logic at SS:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - period
     - 833
   * - setup uncertainty
     - -30
   * - scan flop clock to output (115 ps, derated by 5%)
     - -121
   * - setup
     - -25
   * - on-chip variation, 5% on the logic and on the launch and capture
       clock paths
     - about -65
   * - logic
     - about 590

After a macro's output the stage has about 470 ps. Both macros have a
typical view only, whose 218 ps access is derated by 10% to 240 ps, 119 ps
more than a flop's 121 ps. Both macros' outputs are registered at once.

Release 1.1's sign-off figures at 943 ps, less the 110 ps of period, give
the shortfall at 833 ps:

.. list-table::
   :header-rows: 1

   * - Worst setup path at SS
     - Slack at 943 ps
     - Slack at 833 ps
   * - partition, stage A's carry-propagate add
     - +44.7 ps
     - about -65 ps
   * - top, the body MAC's product
     - +82.1 ps
     - about -28 ps
   * - flat timing of both levels
     - +39.3 ps
     - about -71 ps

Synthesis finds the time in the threshold voltage and in the structure of
the logic, at equal area. An ASAP7 cell has the same footprint in RVT, LVT and SLVT,
and at SS an SLVT cell is about 19% faster than the same LVT cell. SLVT may
take up to 28% of each level's cells and LVT is free. Release 1.1's final
netlists held 0.4% SLVT in the partition and 2.0% at the top, but the top's
body MAC product is mostly SLVT already (review finding R1.3-4). The top's
28 ps must therefore come from structure, sizing, placement or useful skew.
Sizing and buffering are left to the layout's repair, whose cells show in
the routed utilization and not in the judged one.

The grade's first-pass record (``runs/grade_1200_first_pass.rst``) times the
released netlists at 833 ps: the partition misses by 70.7 ps, mostly in the
lanes' Booth selection and carry-save tree (95% RVT), and the ECO'd top by
57.6 ps, on ``s_body_tready`` and the ``m_res_tready`` paths. Synthesis of the
same RTL at 833 ps rebuilt those sums for the shorter period at 0.4% more cell
area, and the layouts then met the period with the repair, SLVT bank clock
gates and the changes that the grade's run record gives
(``runs/grade_1200.rst``). Sign-off reads +13.9 ps of setup at SS and +5.6 ps
of hold at FF in the partition, +36.4 and +7.6 ps at the top, and flat timing
+25.7 and +5.7 ps. The SLVT share is 0.6% and 1.1%. Hold at FF and the ring clock do not
change, but SLVT cells make hold at FF harder, because their shortest delays
shrink as well.

Utilization
~~~~~~~~~~~

The partition's 56% target stands (review finding R1.3-2). Utilization is
the synthesized netlist's cells and macros over the core at the floorplan,
as in section Floorplan, and the accepted band is 55.5% to 56.5%. The core
is frozen at 5,225.2 um2 and the two banks take 561.8 um2, so the grade's
synthesized partition may hold 2,338 to 2,390 um2 of cells. Release 1.2's
holds 2,356.4 um2 (55.85%), which leaves about 34 um2 (1.4%) of growth. The
grade's synthesized partition holds 2,366.2 um2 (56.04%), and its routed
layout 59.2%, which is not judged.

Power
~~~~~

Each accumulator bank carries a fixed 3 mW and each input buffer 2 mW
(section Currents), 6 mW a partition and 28 mW in the block. The rest of
the power scales with the frequency, by 943/833 = 1.132, and the faster
cells are taken to cost about 5% more of it. From release 1.1's goals:

.. list-table::
   :header-rows: 1

   * - Level
     - Goal at 943 ps
     - Fixed
     - Rest, x 1.132 x 1.05
     - Derived
     - Goal at 833 ps
   * - partition
     - 20.0 mW
     - 6 mW
     - 14.0 mW, 16.6 mW scaled
     - 22.6 mW
     - 23.0 mW
   * - top, partitions included
     - 90.0 mW
     - 28 mW
     - 62.0 mW, 73.7 mW scaled
     - 101.7 mW
     - 102.0 mW

The measured 19.92 mW a partition (release 1.1) and 86.17 mW at the top
(release 1.2) scale to about 21.8 and 93.9 mW before any faster cell,
and 22.5 and 97.1 mW with the 5%. With four partitions at their 23.0 mW
goal the block comes to about 98.9 mW. Sign-off measured 21.79 mW in the
grade's partition and 93.99 mW at its top, close to the plain scaling: the
grade holds few faster cells.

The grids are those of the 1.06 GHz grade, and the static drop scales with
the current:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1
     - Scaled, faster cells included
     - At the goal
     - Share
   * - partition
     - 0.275%
     - about 0.31%
     - 0.32%
     - 0.4%
   * - top
     - 0.919%
     - about 1.04%
     - 1.09%
     - 1.6%

Sign-off measured 0.381% (VDD) in the grade's partition and 1.004% (VSS) at
its top. The partition's drop is higher than the scaling gives, and its worst
point lies at the hold buffers beside the banks' pins: within 16 um of the
core's west edge the repair put 157 hold buffers, against 116 at 943 ps. It
leaves 0.019 points to the share.

Clock trees
~~~~~~~~~~~

The aims of section Clock trees hold: a 55 ps slew at every sink at SS,
macro clock pins included, and 30 ps of skew on the balanced tree. The trees
may take useful skew, though neither grade level uses any: the partition's
tree has 24.2 ps of skew at SS and the top's 15.2 ps, with the largest sink
slew at 51.4 and 44.2 ps. Each offset, where one is used, is listed in the
grade's run record by sink group, with the path that gives its reason, and
the skew aim is judged on what is left once the offsets are taken out.

Scan shift
~~~~~~~~~~

Scan shift keeps its 10 ns clocks. Its crossing bound becomes 833 ps like
the functional one, because sign-off holds the bound of every mode to the
locked ``max_delay_ns`` (review finding R1.3-1).

Build
~~~~~

The 1.06 GHz grade's scripts, constraints and configurations stay as
released, and its databases rebuild exactly as before. The grade's
constraints, flow settings and floorplan are files of its own. Each level's
``setup.tcl`` reads a grade's settings file (``flow/grade_1200/LEVEL.tcl``)
last, when the flow names one, so that its values replace the common ones.
The 1.06 GHz grade names none.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
     - Output
   * - ``make grade-synth``
     - synthesis of both levels at 833 ps
     - ``build/synth_1200/``
   * - ``make grade-equivalence``
     - equivalence of each netlist to its RTL
     - a pass mark for each level
   * - ``make grade-designs``
     - the design descriptions at 833 ps, with the grade's constraints
     - ``build/grade_1200/``
   * - ``make grade-place``
     - the partition to placement
     - ``build/flow_1200/kse_partition/``
   * - ``make grade-flow``
     - both levels to their final databases, the partition first
     - ``build/flow_1200/``
   * - ``make grade-flow-TARGET``
     - any target of the layout flow on the grade's folders
     - ``build/flow_1200/``

A change to the common flow could move the 1.06 GHz grade's databases
without a failing check (review finding R1.3-3). ``make signoff`` therefore
compares the SHA-256 sums of the rebuilt 1.06 GHz final netlists and DEFs,
and of the GDS files where they are deterministic, with release 1.2's, and
fails on any difference. That comparison also shows that the grade's
settings files did not reach the 1.06 GHz grade.

Release 1.4: spare cells and ECO 2
----------------------------------

Release 1.4 places groups of spare cells in both levels of the 1.2 GHz
grade, so that a later change of function can be made in the metal layers
alone. This spared layout of the grade is the base (``kse_partition_1200``
and ``assens_kse_1200``). ECO 2 is the first such change: on the base's top
it sets STATUS bit 3 (ECC_ERR) and reads ID as 0x4C (Assens-KSE interface,
section Top node registers), and it becomes level
``assens_kse_1200_eco2``. The base keeps release 1.3's RTL, constraints and
synthesis, because the layout inserts the spares, and the 1.06 GHz grade and
its ECO 1 stay as released.

Spare group
~~~~~~~~~~~

Every group holds the same 17 cells, all LVT, in 2.42 um2 on two abutting
rows. The two flops make new register bits. The gates make a small function
of two or three levels in either polarity, and the inverters and the buffer
fix a polarity or drive a longer wire. LVT costs nothing against the SLVT
share and is faster than RVT, which matters because a late fix usually lands
on a path that is already timed.

.. list-table::
   :header-rows: 1

   * - Cells
     - Number
     - Inputs tied
     - Used with fewer inputs as
   * - SDFHx1
     - 2
     - low (CLK, D, SI, SE)
     -
   * - NAND2x1, NAND3x1
     - 1 each
     - high
     - a NAND3 as a NAND2
   * - NOR2x1, NOR3x1
     - 1 each
     - low
     - a NOR3 as a NOR2
   * - AOI22x1, AO22x1
     - 1 each
     - high
     - a NOR2, an OR2
   * - OAI22x1, OA22x2
     - 1 each
     - low
     - a NAND2, an AND2
   * - XOR2x1, XNOR2x1
     - 1 each
     - low
     -
   * - INVx2
     - 2
     - low
     -
   * - BUFx2
     - 1
     - low
     -
   * - TIEHIx1, TIELOx1
     - 1 each
     -
     -

The kit has no OA22 at x1, so the group takes OA22x2 (review note
R1.4-N1). Each group has its own tie cells, which drive the nets
``spare_gNN_hi`` and ``spare_gNN_lo``, and no other cell uses them. Every
gate input sits at the value that leaves it transparent when the gate is
used with fewer inputs, so an ECO rewires only the pins that it uses. A
spare flop has its clock, data, scan input and scan enable on the low tie.
It is never clocked, the clock tree finds no sink in it, and the stitch
leaves every ``spare_*`` flop out of the chains. Every spare output is open.
Cells are named ``spare_gNN_KIND``, where ``NN`` is the group number and
``KIND`` one of ``sdfh0``, ``sdfh1``, ``nand2``, ``nor2``, ``nand3``,
``nor3``, ``aoi22``, ``oai22``, ``ao22``, ``xor2``, ``xnor2``, ``oa22``,
``inv0``, ``inv1``, ``buf``, ``tiehi`` and ``tielo``.

Places
~~~~~~

The groups are inserted after global placement and before the placement
repair, and they are fixed, so that legalization places the logic round
them. A group goes on the nearest free pair of rows to its aim point, with
its left edge on the site grid. The first aim points are the units where a
late fix is most likely to land, each the centre of the registers whose
names the settings of the level give. More groups then go at the register
that brings the most registers still beyond reach within it, until every
register has a group in reach. The reach is 30 um less a 3 um guard for the
group's own size and for the moves of legalization. In the partition the
worst path from ``res_tready`` into a bank's read enable, release 1.3's
worst at SS, is kept clear with a 2 um margin.

Every register must lie within 30 um of a group, Manhattan, from its centre
to the centre of the group's nearest cell. At the top at least two groups
must lie within 30 um of the centre of the ring node's registers, because a
change to the register map lands there. The rule is taken at the centre
because the node's output stage sits by the ring ports, far from its
register file. Two groups within reach of every ring register would take
more than the 16 groups that fit in 40 um2 at the top.

.. list-table::
   :header-rows: 1

   * - Partition group
     - Placed beside
     - Lower left corner (um)
   * - 00
     - expander of coefficient 0
     - 38.83, 28.08
   * - 01
     - expander of coefficient 1
     - 38.29, 61.83
   * - 02
     - lanes and adder of coefficient 0
     - 14.63, 28.08
   * - 03
     - lanes and adder of coefficient 1
     - 14.15, 59.40
   * - 04
     - accumulator control and the group port registers
     - 30.24, 46.17
   * - 05
     - ring node
     - 48.87, 46.71
   * - 06
     - the reach of ``u_ring.g_config[39].value[1]``
     - 54.70, 71.28
   * - 07
     - the reach of ``ring_rst_port_n``
     - 54.70, 18.63

.. list-table::
   :header-rows: 1

   * - Top group
     - Placed beside
     - Lower left corner (um)
   * - 00
     - ring node, its packet and address registers
     - 98.01, 59.40
   * - 01
     - ring node, its status copy
     - 95.36, 76.14
   * - 02
     - control
     - 96.17, 103.14
   * - 03
     - ingress
     - 91.69, 145.26
   * - 04
     - digit unit
     - 97.47, 125.28
   * - 05
     - group issue
     - 99.14, 111.78
   * - 06
     - body MAC
     - 99.41, 154.98
   * - 07
     - result mux
     - 97.15, 17.82
   * - 08
     - the reach of ``u_body.beat_data[0]``
     - 97.09, 193.05
   * - 09
     - the reach of ``u_ring.ring_out_data[2]``
     - 135.97, 98.28
   * - 10
     - the reach of ``u_ring.node_valid``
     - 66.31, 14.85
   * - 11
     - the reach of ``u_ring.ring_out_data[7]``
     - 102.71, 43.20
   * - 12
     - the reach of ``u_ring.ring_out_valid``
     - 112.05, 5.13

The farthest register lies 24.4 um from a group in the partition and
21.9 um at the top. Groups 00 and 01 of the top lie 9.9 and 7.0 um from the
centre of its 100 ring node registers, and no other group lies within 30 um
of it.

Area
~~~~

The partition's utilization is judged at the floorplan as in section
Utilization, with the spares counted beside the synthesized cells and the
macros, against the same band of 55.5% to 56.5% (review finding R1.4-2).
The grade's netlist takes 2,366.2 um2 and the banks 561.8 um2, so the band
leaves at most 24.2 um2, ten groups. The partition holds eight:

  (2,366.2 + 561.8 + 19.36) / 5,225.2 = 56.41%

The top's spares may take up to about 40 um2, 16 groups. Its utilization
is not judged. It holds 13 groups, 221 cells in 31.46 um2, because groups
are added until every register lies within reach of one.

Margins of the partition
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 left the grade partition two thin margins: 13.9 ps of setup at
SS from ``res_tready`` into a bank's read enable, and a static drop of
0.381% against the 0.4% share. The spares disturb the placement, and the
base must keep at least these margins, so the grade's partition settings
add four items. Each defaults to the 1.06 GHz grade's behaviour.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``accumulator_gates_fixed``
     - on
     - The clock tree stage fixes the four bank clock gates once they are
       tapped beside their macro pins. In release 1.3 the repair moved the
       read gates 18 and 12 um towards their enable logic, and the extra
       clock wire delayed ``rclk`` by about 8 ps at every corner.
   * - ``hold_margin``, ``hold_missed_only``
     - 7 ps, on
     - The repair pads only the ends that miss the margin. On a port path
       1 ps of padding at FF costs about 2.1 ps of setup at SS. Detailed
       routing then takes up to 6.6 ps from the worst hold, and a margin of
       5 ps left 1.0 ps, so the margin is 2 ps above the 1.06 GHz grade's.
   * - ``eco_setup_margin``
     - 10 ps
     - The ECO's hold repair keeps 10 ps of setup. Without it, a hold fix
       sized down the buffer in front of ``ren_in`` and left 5.2 ps.
   * - ``accumulator_edge_straps``
     - on
     - One more strap pair at the start of the rows beside the banks (VSS
       at 11.72 um, VDD at 11.91 um). The macro grid leaves out the core
       strap in the banks' halo, so those rows were fed from one end
       through the M1 and M2 rails.

Repair and the tree
~~~~~~~~~~~~~~~~~~~

Every spare gate, both tie cells of each group and both tie nets are
``dont_touch``, so the repair neither sizes nor buffers them, and does not
remove a gate for its open output. The spare flops are not ``dont_touch``
(review note R1.4-N2). Their tied clock keeps them off the tree, and with
open outputs they give the repair nothing to fix. The timer lists each open
spare output as a driver without parasitics and each spare flop's clock as
an unclocked pin, and the project's timing, clock-tree and scan checks count
both apart and judge the rest as before.

Taking a spare
~~~~~~~~~~~~~~

A spare is free while every input is on its group's tie and its output has
no net. An ECO takes, for each gate of its patch, the free spare of the
right kind that lies nearest to the cells on the nets that the gate
connects. It lifts the spare's ``dont_touch``, moves the used inputs from
the tie to their nets, connects the output to a new net and sets the mark
again, because ``dont_touch`` also bars a change of connections. Unused
inputs keep their ties. No spare moves or changes its cell, and the spares
that are left keep their ties and their open outputs.

ECO 2
~~~~~

ECC_ERR is the OR of the ring's copy of ECC_UNCORRECTABLE
(``status_copy[26:19]``), and ID changes in bits 2:0 from 011 to 100. Both
are in the ring node's read path on ``ring_clk``, so no register and no
crossing is added. The read value passes through the byte register
``u_ring.node_data`` and its load gate. The patch leaves the synthesized
read multiplexer as it is and corrects its result at the D pins of
``node_data[3:0]``: on a STATUS read it sets bit 3 while the error is there,
and on an ID read it sets bit 2 and clears bits 1 and 0. Each new term is
qualified by the conditions under which the byte register loads the read
value, so that it holds its value otherwise. The flops of the kit drive QN
only, so the patch takes the complement of every register at its cut point:

.. list-table::
   :header-rows: 1

   * - Function
     - Gates
     - Cells
   * - OR of the eight copy bits
     - 4
     - 2 NAND3, 1 OAI22, 1 NOR3
   * - a read of the byte register at 0x01 to 0x0F: ready, position,
       access, its direction, the ring's valid input, address bits 6:4 low
       and bit 0 high
     - 5
     - 2 NAND3, 2 NOR3, 1 OA22
   * - address decode of STATUS (0x01) and ID (0x0F) from bits 3:1
     - 3
     - 1 NAND3, 1 NOR2, 1 NOR3
   * - the STATUS read with the error, the ID read and its complement
     - 3
     - 2 OA22, 1 OAI22
   * - next state of ``node_data[3]`` to ``[0]``
     - 4
     - 2 AO22, 2 OA22
   * - total
     - 19
     - 5 NAND3, 4 NOR3, 5 OA22, 2 OAI22, 2 AO22, 1 NOR2

A group holds one gate of each kind, so the five NAND3 and five OA22 need
five groups. Only groups 00 and 01 lie within 30 um of the ring node's
registers, and together they can give at most 11 of the 19 gates. Each
gate takes the nearest free spare of its kind to the cells on its nets, so
the patch spreads over six groups:

.. list-table::
   :header-rows: 1

   * - Top group
     - From the centre of the ring registers
     - Gates taken
     - From the cells on each gate's nets
   * - 01
     - 7.0 um
     - NAND3, NOR3, OAI22, OA22
     - 2.0 to 5.7 um
   * - 00
     - 9.9 um
     - NAND3, NOR3, OA22, AO22
     - 9.7 to 25.0 um
   * - 11
     - 30.8 um
     - NAND3, NOR3, OA22, AO22
     - 5.7 to 19.7 um
   * - 02
     - 33.8 um
     - NAND3, NOR3, NOR2, OAI22, OA22
     - 11.0 to 35.5 um
   * - 05
     - 43.7 um
     - NAND3
     - 44.2 um
   * - 07
     - 51.6 um
     - OA22
     - 27.3 um

The changed logic runs on the 10 ns ring clock, so these distances cost no
margin worth counting. The patch names 44 nets: 21 cut points, the four old
next states of ``node_data`` and 19 new nets. Ten tie nets change too, both
of groups 00, 01, 02 and 11, the high tie of group 05 and the low tie of
group 07, which makes 54 changed nets.

The change may alter M1 to M6 and V1 to V5 and must keep V6, M7, V7, M8, V8
and M9 as the base has them (review finding R1.4-1). An incremental route of
the changed nets would not keep that, because the router moves neighbouring
wires and clock trunks on any layer, whatever their wire type. The stage
therefore takes the wires off the changed nets alone and holds every other
routed net as special wiring, which the router only routes around. It then
routes the changed nets on M2 to M6, where their old wires lay, and splices
their new wires into the patched layout, so that every other net keeps the
base's wiring exactly. Sign-off's frozen check compares placement, the
clock tree and the six kept layers with the base's final top, and the ECO
may route at most 88 nets again, twice the 44 that the patch names.

Release 1.5: two-row derivative
-------------------------------

An accelerator that runs its key switches at half the product's rate takes a
derivative of the block at ``GROUP_ROWS`` = 2 and 943 ps. The product (the
1.06 GHz grade with its ECO 1) and the 1.2 GHz grade stay as released. A
partition of the derivative has four MAC lanes, and its expanders are half as
wide, at 64 rounds a cycle. The memories are the same.
A group of two rows still takes 96 cycles, so a key switch takes twice the
product's cycles (review finding R1.5-2). ID reads 0x4D, so that software can
tell the derivative from the product.

The RTL is the product's newest function. ``make rows2-source`` applies ECO
1's and ECO 2's patches to a copy of the sources, and then the derivative's
patches in ``derivatives/rows2/``, which set ``GROUP_ROWS`` to 2 and ID to
0x4D. Sign-off knows the levels as ``kse_partition_rows2`` and
``assens_kse_rows2``. They take the product's constraints at 943 ps and its
scan chains, nine core and two ring chains a partition and six at the top, 50
in all (review finding R1.5-1). The figures below are those of the first
pass of the layout, before sign-off is complete.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Synthesis at G = 2
     - Cells
     - Registers
     - Area
   * - partition
     - 11,138
     - 2,632
     - 1,855.5 um2 of cells and two banks of 280.9 um2, 2,417.2 um2 in all
   * - top
     - 6,015
     - 1,797
     - 1,067.0 um2 of its own cells

The estimates were 11,000 and 9,000 cells. The partition takes 2,417.2 um2
against the product's 2,922.4 um2 at freeze, because the lanes and the
expanders shrink with the group and the banks do not.

Partition outline
~~~~~~~~~~~~~~~~~

The outline is derived by the rules of section Floorplan, with the spares
counted as in section Area of release 1.4. ``make rows2-outline`` runs
``scripts/derive_outline.py`` on the synthesized netlist, and ``make
rows2-outline-check`` compares its result with the frozen settings in
``flow/rows2/``. Up to eight spare groups of 2.42 um2 (19.36 um2) are
counted, so at 56% the core needs

  (2,404.3 + 19.36) / 0.56 = 4,327.9 um2

for the netlist of release 1.8's repaired sources. With an aspect of 1.5 and
a core margin of 1.08 um, that is a die of 55.516 x 83.274 um. The core is then rounded to whole sites (0.054 um) and
rows (0.27 um), which gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Product
   * - die
     - 55.512 x 83.160 um (4,616.4 um2), aspect 1.498
     - 60.804 x 91.260 um (5,549.0 um2), aspect 1.501
   * - core
     - 53.352 x 81.000 um (988 sites, 300 rows)
     - 58.644 x 89.100 um (1,086 sites, 330 rows)
   * - netlist utilization at the floorplan
     - 55.63%, 56.08% with eight spare groups, 55.97% with the six placed
     - 55.88%, no spares

The die is 17% smaller than the product's. The layout placed six groups
(14.52 um2), and its 55.97% lies inside the band of 55.5% to 56.5%.
Release 1.5 derived 55.674 x 83.430 um from its own netlist, 12 um2
larger; release 1.8 derives the outline again, as ``make
rows2-outline-check`` requires.

Top outline
~~~~~~~~~~~

The top keeps the product's die margin of 4.32 um and its 2.16 um alignment
step, the least length of whole rows and whole M4 pitches. The spine holds
the two input buffers (20.330 um wide, 166.6 um tall), a 5 um gap to each
partition and four 1.08 um halos, 54.98 um, and a centre column of 14 um.
The 68.98 um are rounded up to an even number of sites, 69.012 um as in the
product. The upper partitions stand 43 steps (92.88 um) above the lower ones,
the most that leaves a channel of at most 10 um, so the channel is 9.72 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
   * - die
     - 2 x 4.32 + 2 x 55.512 + 69.012 = 188.676 um wide,
       2 x 4.32 + 83.16 + 92.88 = 184.680 um tall (34,844.7 um2)
   * - core
     - 180.036 x 176.040 um
   * - partition places (x, y, orientation)
     - ``u_part0`` (4.32, 4.32, R0), ``u_part1`` (4.32, 97.2, R0),
       ``u_part2`` (128.844, 97.2, MY), ``u_part3`` (128.844, 4.32, MY)
   * - netlist utilization of the core at the floorplan
     - 83.01%, of which the spine's rows are 36.53% used

The die is 12% smaller than the product's 39,704.5 um2. The buffers span
167.68 um with their 0.54 um halos, 8.63 um less than the core, which leaves
about 4.3 um above and below them. The core's height is about twice the
partition's, so a partition under about 79 um tall would leave the buffers
no room. The top's floorplan stage refuses such an outline, and the
floorplan check fails on it. ``make flow-check-test`` has a case with a top
32.4 um shorter (review finding R1.5-4).

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The banks are stacked at mid-height on the partition's west edge, 67.2 um
tall together (8.112 to 75.312 um) in a core of 81.27 um. The 125 signal
pins are spread over the east edge, eight fewer than the product's 133,
because ``grp_digit`` is 8 bits at G = 2.

The top's 391 signal pins keep the product's edges and order. The floorplan
stage takes each from the product's top floorplan (``place_pins_as`` in
``flow/lib/pins.tcl``) and moves it with the die's centre, by -5.130 um
rounded to the nearest M5 track at -5.136 um, and on the north edge also
with the die's height, by -14.31 um. It then writes the bump map
``signoff/assens_kse_rows2.bumps.toml`` from the built grid. The map has 49
bumps on the 25 um grid with 15 um pads (25 VDD, 24 VSS), fed at 450 VDD and
432 VSS points (section Bumps and feed points), against the product's 64
bumps.

Grids and trees
~~~~~~~~~~~~~~~

Both levels keep the product's straps and pitches (section Power grids), M5
and M6 every 4.32 um in the partition, and M7 every 10.8 um, M8 every
12.5 um and M9 every 6.25 um at the top. Sign-off judges the derivative's
static drop against the same shares of 0.4% and 1.6% at both levels.

The partition also takes the 1.2 GHz grade's strap pair at the start of the
rows beside the banks (``accumulator_edge_straps``). Without it, a clock leaf
buffer at the west end of such a row, fed through the rails from one end,
read 0.417% on VDD in the first pass, and with it the partition reads 0.260%
(VDD) and 0.243% (VSS). The top read 1.476% (VDD) and 0.984% (VSS) in the
first pass, with one feed point a strap at each pad's centre, and reads
0.61% and 0.79% with a row of points on each strap under a pad (section
Bumps and feed points), so the two levels add to 1.03% at most, within the
2% (``runs/release_1_5.rst``).

The trees have the product's aims (section Clock trees), 55 ps of slew at
SS and 30 ps of skew. The figures are those of the first layout; the second,
with the strap pair, has 22.4 and 23.7 ps of skew at SS:

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Buffers, gates, levels
     - Sinks
     - Skew at SS (FF)
     - Largest sink slew at SS
     - Insertion at SS
   * - partition ``clk``
     - 81, 13, 6
     - 2,220 registers, 4 bank clock pins
     - 22.7 (14.4) ps
     - 50.0 ps
     - 193.9 to 216.6 ps
   * - top ``clk``
     - 142, 12, 10
     - 1,693 registers, 2 buffer clock pins, 4 partition ports
     - 15.9 (14.3) ps
     - 48.4 ps
     - 335.2 to 351.1 ps

The ring trees have 5.6 ps of skew over the partition's 412 ring registers
and 4.0 ps at the top.

Spares and scan
~~~~~~~~~~~~~~~

The spares follow release 1.4's rules (section Places of release 1.4), and
``make rows2-spare-check-partition`` and ``make rows2-spare-check-top`` judge
them. The partition's six groups stand beside the expanders, the lanes and
adders of each coefficient, the accumulator control and the ring node, and
they already bring every register within reach.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Farthest register from a group
   * - partition
     - 6, 102 cells in 14.52 um2
     - 21.76 um
   * - top
     - 13, 221 cells in 31.46 um2 of 40 um2
     - 22.68 um, and 3 groups within 30 um of the ring node's registers

The chains are the product's (Assens-KSE interface, section Test mode), with
fewer flops in each. A partition's chains 0 to 8 hold 246 to 247 flops and
its ring chains 9 and 10 hold 206. The top's chains 44 to 48 hold 338 to 339,
and chain 49 is its ring chain. ``make rows2-scan-shift`` shifts all 50.

Power
~~~~~

The derivative's partition draws 18.10 mW on the sustained workload at TT
against the product's 19.92 mW, 9% less. Both figures come from release
1.5's run (``runs/release_1_5.rst``), and equal those of rows2-signoff-3 and
of release 1.2. Both runs simulate the case ``sustained``, five
key switches back to back of n = 256 and l = 4 with the same Kreyvium key,
IVs and ciphertexts. The bodies and results differ, because G sets how the
keystream is laid over the rows. A key switch takes 256 groups (24,576
cycles, 23.18 us) in the product and 512 groups (49,152 cycles, 46.35 us) in
the derivative, so the derivative's run is 240.8 us long against 124.9 us.
The runs are therefore compared by energy a key switch, each group's power
times the key-switch time. Both powers are averages over the whole run,
whose first 8,424 cycles of reset and configuration are 6.4% of the
product's run and 3.3% of the derivative's.

``make power-groups`` prints the table from sign-off's
``power/instances.tsv`` of both levels. Named cells are placed by their
hierarchy, clock buffers by name. Synthesis flattens the logic between
registers, so each unnamed cell, hold buffer and repair buffer is split over
the groups of the registers and macros that it drives. The banks include the
3.0 mW that sign-off adds to each ``fakeregfile_128x64`` (section Currents).

.. list-table::
   :header-rows: 1

   * - Group
     - Product
     - Derivative
     - Product, a key switch
     - Derivative, a key switch
   * - clock tree
     - 0.74 mW (3.7%)
     - 0.67 mW (3.7%)
     - 17.1 nJ
     - 31.0 nJ
   * - expanders
     - 5.31 mW (26.6%)
     - 3.91 mW (21.6%)
     - 123.0 nJ
     - 181.4 nJ
   * - lanes and adders
     - 1.88 mW (9.4%)
     - 1.31 mW (7.2%)
     - 43.6 nJ
     - 60.5 nJ
   * - banks
     - 11.83 mW (59.4%)
     - 12.03 mW (66.5%)
     - 274.2 nJ
     - 557.8 nJ
   * - accumulator control
     - 0.15 mW (0.8%)
     - 0.16 mW (0.9%)
     - 3.5 nJ
     - 7.5 nJ
   * - ring node
     - 0.01 mW
     - 0.01 mW
     - 0.2 nJ
     - 0.4 nJ
   * - rest
     - 0.01 mW
     - 0.01 mW
     - 0.1 nJ
     - 0.2 nJ
   * - total
     - 19.92 mW
     - 18.10 mW
     - 461.7 nJ
     - 838.8 nJ

Only the logic that scales with the rows of a group shrinks. The
derivative's partition still reads and writes one accumulator word a
coefficient every cycle, so its cycles cost nearly what the product's do,
and it needs twice as many of them for a key switch:

.. list-table::
   :header-rows: 1

   * - Part
     - Product
     - Derivative
   * - keystream registers (256 and 128 bits)
     - 0.58 mW
     - 0.27 mW
   * - Kreyvium rounds (128 and 64 a step) and their load muxes
     - 3.00 mW
     - 1.93 mW
   * - lane registers, digit registers, lane selects and carry-save trees
     - 1.35 mW
     - 0.79 mW
   * - expander state and restart registers (576 bits each)
     - 1.70 mW
     - 1.68 mW
   * - adders' sum, carry, accumulator-word and result registers
     - 0.53 mW
     - 0.52 mW
   * - banks, fixed 3.0 mW each
     - 6.00 mW
     - 6.00 mW
   * - banks, Liberty views
     - 5.59 mW
     - 5.79 mW

The first three rows lose 1.94 mW, the rest of the partition stays within
0.2 mW, and the clock tree follows the registers (2,790 and 2,632). The
state registers hold the 288 bits of Kreyvium whatever the rounds a step,
and the adders work on 32-bit words whatever the lanes. The banks' views draw
0.2 mW more in the derivative only because its run spends a smaller share in
configuration. Without the fixed 6 mW the partition draws 13.92 and
12.10 mW, 13% less. A key switch costs the derivative 838.8 nJ, 82% more than
the product's 461.7 nJ. Note that two thirds of the derivative's power are
the banks, of which half is the fixed estimate, so a macro model with real
access energy would move these figures more than any change to the logic.

Every cell of the derivative's partition serves G = 2. It has four lanes, 64
keystream bits an expander, an 8-bit digit port and the one phase register
that G = 2 adds to each expander. The registers that hold a value through the
workload (key, IVs and parts of the restart state) hold loaded data, and
every cell has a load. The adders' ``carry[1:0]`` registers hold a tied 0 in
both levels (four registers, 5 uW), which synthesis keeps from the RTL of
either G.

Bench time
~~~~~~~~~~

At G = 2 every key switch has twice the groups, so the bench's twelve runs
take more than the 40 s that the product's design descriptions state, and
more than sign-off's own 40 s aim, which it only notes. The stated time
stops no run, and none is shortened or dropped. Beside a whole CI run, five
bench checks at each level measured:

.. list-table::
   :header-rows: 1

   * - Level
     - Runs together, processor time
     - Slowest run
   * - partition
     - 50.0 to 60.8 s
     - 11.8 s
   * - top
     - 48.8 to 64.2 s
     - 10.8 s

The derivative's descriptions state 75 s, the largest total with about 15%
to spare for a busier machine (``derivatives/rows2/README.rst``, section
Function).

What stays
~~~~~~~~~~

The constraints are the product's 943 ps files, which
``signoff/*_rows2.toml`` name, and the modes, the ports and the scan map are
the product's too. The settings of every flow stage are the product's, except the
outlines, the top's pin places and the spares in ``flow/rows2/``. The drop
shares stay, and so do the layer limits, M1 to M6 in the partition and M1 to
M7 at the top, with M8 and M9 for power. The outlines are frozen with the
patch, and any later change to them needs a written reason.

Release 1.6: one-buffer derivative
----------------------------------

The derivative ``assens_kse_onebuffer`` replaces the top's two input buffers
with one ``fakeram7_2048x39`` (``u_ibuf``) and keeps the released
``kse_partition``, its abstract, views and GDS as they are in
``build/flow/kse_partition``. The top runs the product's newest function
with the derivative's patches (``derivatives/onebuffer/``) at 943 ps, and
takes the product's constraints, modes, ports and scan map. Its layout runs
the product's flow stages on its own netlist with the settings in
``flow/onebuffer/assens_kse.tcl`` (``make onebuffer-flow``), in
``build/flow_onebuffer``.

Outline
~~~~~~~

The partitions keep the product's outline (60.804 x 91.26 um), margin,
orientations and places in y, so the die stays 199.26 um tall with the
8.1 um channel. Only the spine changes. It holds the buffer (20.33 um wide,
166.6 um tall) with a 1.08 um halo on each side, a 5 um routing gap to the
port edges of the partitions on each side, and a logic column of at least
14 um on the buffer's pin side, where the rows keep their taps:

  2 x 5 + 20.33 + 2 x 1.08 + 14 = 46.49 um

Rounded up to an even number of sites (0.108 um), as in the product, that
is 431 site pairs, 46.548 um. The floorplan stage refuses a spine that does
not hold these parts, and one that is a site pair or more wider than it
needs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Product
   * - spine
     - 46.548 um
     - 69.012 um
   * - die
     - 2 x 4.32 + 2 x 60.804 + 46.548 = 176.796 x 199.26 um
       (35,228.4 um2)
     - 199.26 x 199.26 um (39,704.5 um2)
   * - core
     - 168.156 x 190.62 um
     - 190.62 x 190.62 um
   * - partition places (x, y, orientation)
     - ``u_part0`` (4.32, 4.32, R0), ``u_part1`` (4.32, 103.68, R0),
       ``u_part2`` (111.672, 103.68, MY), ``u_part3`` (111.672, 4.32, MY)
     - ``u_part2`` and ``u_part3`` at x = 134.136
   * - netlist utilization of the core at the floorplan
     - 83.60%, of which the spine's rows are 35.41% used
     - 82.73% and 27.7%

The die is 11.3% smaller than the product's and 505.6 um2 under the goal of
35,734 um2, which leaves 2.5 um of spine to spare. The top's own cells
(1,212.7 um2 at synthesis) would fit in a narrower spine, so the buffer and
the gaps set its width, as the two buffers did in the product.

Buffer and logic column
~~~~~~~~~~~~~~~~~~~~~~~

The buffer stands on the spine's west side, 5 um from the west partitions'
port edges, mirrored so that its pins face east (70.146 to 90.476 um in x,
16.176 to 182.776 um in y). The logic column runs from its halo at
91.556 um to the east partitions' port edges at 111.672 um, 20.1 um wide
with the east gap's rows. The top's settings name the buffer's side
(``buffer_sides``), and the product's name both.

The group issue registers drive the broadcast into all four partitions. On
each partition the broadcast pins lie 22.32 to 31.944 um above its lower
edge, so the upper and lower partitions' pins stand about 99 um apart.
Left to placement, the registers followed the digit unit up to 109 to
141 um, beside the upper partitions' pins. The floorplan therefore fences
them (``issue_fence``) across the logic column at mid-height, in as many
rows as the broadcast pins span on a partition's edge: 36 rows, from 94.77
to 104.49 um. The broadcast reaches the west partitions over the buffer,
whose blockage ends at M4: in the routed top, the 42 broadcast nets into
``u_part0`` and ``u_part1`` cross it in 854 um of M6, with their vias on
M5 and M7.

The ingress and the body MAC take the column's upper half and the rows north
of the buffer, next to the stream pins, and the result mux and the ring node
take its lower half and the rows south of the buffer, next to the result and
ring pins.

Pins
~~~~

The 391 signal pins keep the product's edges and order. The floorplan takes
each from the product's top floorplan (``place_pins_as``) and moves it with
the die's centre, by -11.232 um, a whole number of M5 tracks. The 198 north
pins then lie from 70.86 to 100.43 um, inside the spine (65.124 to
111.672 um). The 193 south pins spanned the product's whole spine and would
overrun the narrower one by 11 um at each end, so the floorplan spreads that
edge over the spine in the same order: each gap is the product's, scaled by
the largest factor at which the edge fits (0.582), rounded to whole tracks
and kept at least at the product's least gap of 0.096 um. The south pins
then lie from 65.196 to 111.612 um. An edge that fits as it stands, as in
the product's grades and the two-row derivative, is left alone.

Grid and bumps
~~~~~~~~~~~~~~

The top keeps the product's straps and pitches (section Power grids) and
the shares of 0.4% at a partition and 1.6% at the top. The floorplan writes
the bump map ``signoff/assens_kse_onebuffer.bumps.toml`` from the built
grid. On the 25 um grid with 15 um pads, the die holds

  floor((176.796 - 15) / 25) + 1 = 7 columns and floor((199.26 - 15) / 25) + 1 = 8 rows

of bumps, 56 in all (28 VDD, 28 VSS) against the product's 64, with the
first column at 13.398 um and the first row at 12.13 um. Each pad feeds two
M9 straps of its net with a row of nine points, 504 points a net (section
Bumps and feed points), and ``make onebuffer-ir-sources-check`` finds every
row on a via stack of its net.

Clock tree
~~~~~~~~~~

The tree has the product's aims (section Clock trees), 55 ps of slew and
30 ps of skew at SS. ``clk`` reaches 1,958 registers (954 of them behind
the 15 register clock gates), the buffer's gate and the four partitions'
clock ports through ten levels, and ``ring_clk`` reaches 104 registers and
the four partitions. The buffer's clock gate is tapped by arrival as in the
product. The routing stage balances the partitions' clock pins against the
group issue registers, each behind one delay buffer.

The four partitions' registers arrive within 1.2 ps of each other at FF, so
flat timing counts the port delays from a partition register, whose clock
shares only the tree's first 60 ps with the top's registers. The router's
timer captures an output there at the register's early clock, where
sign-off's timer takes its late one, and reads every core clock output
45.5 ps lower at SS and 22 ps lower at FF. Flat timing runs in sign-off's
timer, as the hand-off read-back does. The tree and route stages repair
``s_ct_tready``, ``s_body_tready`` and the result outputs against output
delays 46 ps larger (``flow/onebuffer/assens_kse.tcl``), so that the
outputs also meet the router's reading
(``runs/onebuffer_clock_balance.rst``).

Scan
~~~~

The top keeps the product's six chains (44 to 48 on ``clk``, 49 on
``ring_clk``), stitched by location. The write queue and the slot records
give the top 2,062 scan flops against the product's 1,835, so chains 44 to
48 hold 391 or 392 flops and chain 49 holds 104, within the limit of 400
(Assens-KSE interface, section Test mode).

Spares
~~~~~~

The spares follow release 1.4's rules (section Places of release 1.4) with
the product's eight sites. Two groups more bring every register of the
spine within reach: 10 groups, 170 cells in 24.2 um2.

Power and drop
~~~~~~~~~~~~~~

The top's goal is 84.5 mW on the sustained workload at TT: the product top's
86.17 mW less the 2.0 mW that sign-off adds for the removed buffer, with
0.3 mW for the spares. Sign-off measures 84.2 mW. It counts each partition
with its own run's 19.92 mW (79.68 mW) and the buffer with its 2.0 mW and
its view's share (81.88 mW of blocks in all), and the top's own cells take
the other 2.32 mW, of which the clock tree's buffers take 0.88 mW.

The static drop at the top reads 0.625% on VDD (4.38 mV) and 0.497% on VSS
(3.48 mV), both at ``u_part0``'s supply pins, within the 1.6% share. With the
released partition's 0.273% and 0.275% (section Power grids) the two levels
add to 0.90% at most, within the 2%.

The figures are those of the sign-off run that recorded the top's rows of
``runs/signoff.csv`` (``runs/onebuffer_first_pass.rst``).

Release 1.8: synchronized flags and layout
------------------------------------------

Two flags cross between the clocks through ``kse_sync``: ``status_valid``
from the core to the top's ring node, and ``node_up`` from each partition's
ring node to its core clock. Both are declared to sign-off as synchronizer
crossings.

Every level is laid out with the settings of its release, with these
changes:

- ECO 1's top is laid out from its own netlist by the product's top flow,
  with the product's pins and partition, in ``build/flow_eco1``. The ECO
  stage of release 1.2 reads the synthesized shape of release 1.1's ring
  node, and the present sources synthesize ECC_TEST's load through another
  gate, so the stage no longer applies (``eco/eco1/README.rst``).
- ECO 2 is a metal-only change in the spare cells of the 1.2 GHz grade's
  base.
- The 1.2 GHz grade's top fences the ring's output stage (9 registers) below
  the east input buffer by its port (``flow/grade_1200/assens_kse.tcl``).
  Its registers lie on a path of equal length from partition 3's ring pins
  to the port wherever they sit along it, and without the fence the placer
  left them on partition 3's west edge, by a 5 um channel with no rows,
  where no spare group could reach them.
- The partition's scan stage keeps 30% of the slew limit in hand on the
  scan enable, because with 20% sign-off read the ring node's clock-gate
  enables 0.4 ps over the limit.
- The two-row derivative's outlines are derived from its own netlist
  (section Release 1.5: two-row derivative), and its top fences the ring's output stage below the east input
  buffer as the 1.2 GHz grade's top does.
