Assens-KSE design plan
======================

Assens-KSE is laid out in ASAP7 as four identical hardened partitions
(``kse_partition``, instances ``u_part0`` to ``u_part3``) and a top
(``assens_kse``). It runs at 943 ps at the SS corner (0.63 V, 100 C) under
the approved cell list. The behaviour at the ports is specified in
``doc/interface.rst``; this document gives the structure that meets it.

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
  set, and otherwise waits for EN.
- ``res_t*`` follows AXI4-Stream rules. A key switch's 96 words are offered
  in order once its last group has been accumulated.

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
changing.

Clock gates are ``ICGx*`` cells behind ``kse_clock_gate``, opened in shift
by ``scan_en``.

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

Clock trees
-----------

The partition's tree is built at the clock tree stage from a BUFx16f root,
trunk buffers of BUFx4 to BUFx12 and leaf buffers of BUFx10 to BUFx16f.
Its aims at SS are a slew of 55 ps at every clock pin, macro pins included,
a skew of 30 ps and an insertion delay of 220 ps
(``flow/kse_partition/setup.tcl``). The accumulators' four clock gates join
the tree after it is built, each on the net that puts its macro pin nearest
the registers' mean arrival.

Sinks are clustered into leaves of up to 64 within 30 um. The placement
packs the cells to a density of 0.88, and with the 48 sinks within 24 um
used before, that placement needed 76 leaves and an insertion of 229 to
237 ps, over the aim. Larger clusters need fewer leaf buffers:

.. list-table::
   :header-rows: 1

   * - Leaf clusters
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

The clock network's power is priced with sign-off's power script and
workload activity on each routed layout (``runs/power_logic.rst``). With 80
sinks a leaf the insertion delay is over the aim, so 64 within 30 um is
used. The worst clock pin slew at SS is then
54.0 ps, at an accumulator gate's input, and the worst register slew is
47.4 ps.
