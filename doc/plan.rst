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
