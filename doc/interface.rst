Assens-KSE interface
====================

Assens-KSE switches an LWE ciphertext of dimension n (1 to 2,048, torus
elements mod 2^32) to dimension 768 under a seeded key-switching key. You
stream the ciphertext in on ``s_ct``, the key bodies in on ``s_body``, and
read the switched ciphertext on ``m_res``. The key's masks are regenerated on
chip by Kreyvium from a 128-bit key and one IV for each of the eight
expanders. You configure the block over a byte-wide register ring on
``ring_clk``.

This document states what is seen at the ports and registers. It is the
reference for the reference model (``model/``) and the testbench (``tb/``).
It describes release 1.2 and notes where release 1.1 differs. The 1.2 GHz
grade's top has two forms. The base (``assens_kse_1200``) keeps release
1.2's function, and ECO 2 (``assens_kse_1200_eco2``) adds an ECC error flag
to STATUS and a new ID, by which you can tell it over the ring from the base
and from the 1.06 GHz grade. Release 1.5 adds a two-row derivative
(``assens_kse_rows2``) for a system that needs half the key-switch rate. It
has ECO 2's function at 943 ps, with two rows a group and an ID of its own.
Release 1.6 adds a one-buffer derivative (``assens_kse_onebuffer``) with
ECO 2's function at 943 ps and four rows a group, which holds both resident
ciphertexts in one input buffer and has an ID of its own. The derivatives'
ports, registers and error handling are those described here for ECO 2, and
so are their results and counts.
``GROUP_ROWS`` is written G below. The grades and their forms use G = 4 (see
``doc/plan.rst``), and the two-row derivative uses G = 2.

Ports
-----

All data ports are synchronous to ``clk``, but the ring ports, which are
synchronous to ``ring_clk``. The two clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the port
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the port
   * - ``s_ct_tdata``
     - in
     - 64
     - ciphertext words, two a beat, word 2m in bits 31:0
   * - ``s_ct_tvalid``, ``s_ct_tlast``
     - in
     - 1
     - AXI4-Stream valid and last
   * - ``s_ct_tready``
     - out
     - 1
     - AXI4-Stream ready
   * - ``s_body_tdata``
     - in
     - 128
     - key bodies, four a beat, body 4m in bits 31:0
   * - ``s_body_tvalid``, ``s_body_tlast``
     - in
     - 1
     - AXI4-Stream valid and last
   * - ``s_body_tready``
     - out
     - 1
     - AXI4-Stream ready
   * - ``m_res_tdata``
     - out
     - 64
     - result words, two a beat
   * - ``m_res_tvalid``, ``m_res_tlast``, ``m_res_tuser``
     - out
     - 1
     - AXI4-Stream valid, last and error flag
   * - ``m_res_tready``
     - in
     - 1
     - AXI4-Stream ready
   * - ``ring_in_valid``
     - in
     - 1
     - a ring byte is offered
   * - ``ring_in_data``
     - in
     - 8
     - ring byte
   * - ``ring_in_ready``
     - out
     - 1
     - the ring takes the offered byte
   * - ``ring_out_valid``
     - out
     - 1
     - a returning ring byte, to be taken in this cycle
   * - ``ring_out_data``
     - out
     - 8
     - returning ring byte
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 50
     - scan chain inputs
   * - ``scan_out``
     - out
     - 50
     - scan chain outputs

In functional use ``scan_en`` and ``scan_mode`` are held at 0, and
``scan_in`` is ignored. ``scan_out`` is not specified in functional mode.

Streams follow AXI4-Stream: a beat is transferred on a rising ``clk`` edge
where valid and ready are both high. Once the block asserts ``m_res_tvalid``,
it keeps it and the beat's data, last and user bits unchanged until the beat
is taken. ``s_ct_tready`` and ``s_body_tready`` may change in any cycle.

Key switch
----------

A ciphertext is (a_0 .. a_{n-1}, b). With l levels (1 to 4) the result is

.. code-block:: none

   a_out[k] = - sum over r of d_r * mask_r[k]   mod 2^32,  k = 0 .. 767
   b_out    = b - sum over r of d_r * body_r    mod 2^32

over the key rows r = l*i + j, for input coefficient i (0 to n-1) and level
j (0 to l-1). The key switch has R = n*l rows.

Rounding and digits
~~~~~~~~~~~~~~~~~~~

Each coefficient a_i is rounded to 4l bits and split into l signed base-16
digits:

.. code-block:: none

   v = ((a_i + 2^(31-4l)) >> (32-4l)) mod 2^(4l)
   for j = l-1 down to 0:
       t = v mod 16
       v = v >> 4
       if t >= 8: t = t - 16, v = v + 1
       d_(l*i+j) = t

Level j = 0 is the most significant digit, of weight 2^(28-4j) in a_i. Each
digit lies in [-8, 7]. The carry left in v after level 0 is dropped, because
it is a multiple of 2^32. The key row r = l*i + j therefore encrypts
s_in[i] * 2^(28-4j).

Groups
~~~~~~

Rows are taken G at a time in row order. Group g holds rows gG to gG+G-1; the
key switch has NG = ceil(R/G) groups, and the rows of the last group past
R-1 carry digit 0. A key switch therefore takes NG x 96 core cycles in the
steady state, and the block starts one group every 96 cycles in every
partition for as long as ciphertexts, bodies and result space allow. Below
five groups the 385-beat result sets the pace instead, at most 400 cycles a
result.

On the two-row derivative (G = 2) a key switch has NG = ceil(n*l/2) groups
of 96 cycles, twice as many as at G = 4, so it sustains half the rate.

Masks
~~~~~

Output coefficient k belongs to partition p = k div 192. Within it,
c = (k mod 192) div 2 and e = k mod 2, and the mask word mask_r[k] comes from
expander e of partition p. Every expander runs Kreyvium with the key K of its
partition and its own IV (IV0 for e = 0, IV1 for e = 1), and restarts from
the state after initialization at the first group of every key switch.

Let z_0, z_1, ... be that expander's keystream, z_0 being the first bit that
Kreyvium outputs after the 1,152 initialization rounds. For row r in group
g = r div G with j = r mod G,

.. code-block:: none

   bit t of mask_r[k] = z_( ((96*g + c)*G + j)*32 + t ),   t = 0 .. 31

so the keystream runs on across groups in the order group, cycle, row, with
its first bit in bit 0 of each word. At G = 2 this reads

.. code-block:: none

   bit t of mask_r[k] = z_( ((96*g + c)*2 + j)*32 + t ),   g = r div 2, j = r mod 2

so each expander gives 64 keystream bits a cycle instead of 128, and row r
takes keystream word 192*g + 2*c + j in cycle c. The same key and IVs
therefore give other masks at G = 2 than at G = 4.

Kreyvium is used as defined in "Stream ciphers: A Practical Solution for
Efficient Homomorphic-Ciphertext Compression" (Canteaut et al., FSE 2016),
section 3. The state bits s_1 .. s_288 and the registers K* and IV* are
loaded from K = (K_1 .. K_128) and IV = (IV_1 .. IV_128), where K_i is bit
(i-1) mod 8 of key byte (i-1) div 8 and IV_i likewise of the IV bytes:

.. code-block:: none

   (s_1 .. s_93)    = (K_1 .. K_93)
   (s_94 .. s_177)  = (IV_1 .. IV_84)
   (s_178 .. s_288) = (IV_85 .. IV_128, 1 x 66, 0)
   (K*_0 .. K*_127)  = (K_1 .. K_128)
   (IV*_0 .. IV*_127) = (IV_1 .. IV_128)

K* and IV* are loaded as the designers' "Reference code of the KREYVIUM
stream cipher" loads them, with K*_0 = K_1, so that a key generated in
software with that code gives the same masks. The paper's text writes the
two registers in the opposite order; the round function, the taps and the
state load are the same in both.

Each round computes

.. code-block:: none

   t1 = s_66 + s_93
   t2 = s_162 + s_177
   t3 = s_243 + s_288 + K*_0
   z  = t1 + t2 + t3                         (output after round 1,152)
   t1 = t1 + s_91 s_92 + s_171 + IV*_0
   t2 = t2 + s_175 s_176 + s_264
   t3 = t3 + s_286 s_287 + s_69
   (s_1 .. s_93)    = (t3, s_1 .. s_92)
   (s_94 .. s_177)  = (t1, s_94 .. s_176)
   (s_178 .. s_288) = (t2, s_178 .. s_287)
   K* and IV* rotate by one place: K*_127 takes K*_0, K*_i takes K*_(i+1)

Bodies
~~~~~~

The key bodies body_0 .. body_(R-1) arrive on ``s_body`` four to a beat, body
4m+q in bits 32q+31 to 32q of beat m, in a packet of ceil(R/4) beats whose
last beat carries ``s_body_tlast``. Bodies past R-1 in the last beat are
ignored. The same packet serves every key switch of a configuration, so you
send it again for each key switch, with no pairing to a ciphertext. The block
may take body beats ahead of the ciphertexts that use them. At G = 4 a beat
serves one group, and at G = 2 it serves two (bodies 4m and 4m+1 group 2m,
bodies 4m+2 and 4m+3 group 2m+1).

Key bodies must be generated for the G that the top's ID gives, because
each body is formed from its row's mask and the masks follow G:

.. list-table::
   :header-rows: 1

   * - ID
     - Top
     - G
   * - 0x4B
     - the 1.06 GHz grade and the 1.2 GHz grade's base
     - 4
   * - 0x4C
     - the 1.2 GHz grade's ECO 2
     - 4
   * - 0x4D
     - the two-row derivative
     - 2
   * - 0x4E
     - the one-buffer derivative
     - 4

A body packet made for the other G has the same length, so it is taken
without a framing error, and the results under it are wrong and not flagged.

Ciphertext stream
-----------------

A ciphertext is the n+1 words a_0 .. a_(n-1), b, sent two to a beat in
ceil((n+1)/2) beats, word 2m in bits 31:0 and word 2m+1 in bits 63:32 of
beat m. ``s_ct_tlast`` is set on the last beat only. When n+1 is odd, bits
63:32 of the last beat are ignored. The block takes at most one beat every
two cycles. It holds two ciphertexts: while one is being switched, the next
can be loaded. A ciphertext whose first beat was taken is taken whole, also
after a ring reset alone or once EN is cleared.

The one-buffer derivative holds both in one buffer of 2,048 words at
circular addresses. A ciphertext claims the n words that follow the
previous one's, modulo 2,048, starting from word 0 after a core reset, and
at most two ciphertexts are resident. The key switch reads a ciphertext's
words once, in order, and a word of the next ciphertext is written into its
word only after that word's earlier content has been read. At n up to
1,024 both ciphertexts fit whole. Above 1,024 the second ciphertext's tail
waits for the first key switch's reads, and ``s_ct_tready`` stays low while
it waits. At most four of its words wait to be written at a time, so from
beat 2 on, beat m waits for the slot of word 2m-3 (the second word of beat
m-2). Counting the ``clk`` edge on which the buffer reads the word held in
that slot as edge 0, beat m is taken at the latest on edge 2. Each buffer
read takes the buffer for a cycle, so at every n ``s_ct_tready`` may stay
low for one more cycle per read than on the other tops. Words that an
early ``s_ct_tlast`` leaves unwritten stay claimed until the key switch has
read past them, so the next ciphertext's place never moves. A second
ciphertext held behind the first one's reads therefore always completes.

Result stream
-------------

Each ciphertext gives one result of 385 beats, in the order the ciphertexts
were taken:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits 31:0
     - Bits 63:32
   * - 96p + c, p = 0..3, c = 0..95
     - a_out[192p + 2c]
     - a_out[192p + 2c + 1]
   * - 384
     - b_out
     - 0

``m_res_tlast`` is set on beat 384. ``m_res_tuser`` is set on every beat of a
result with an error (see Errors) and clear on every beat of a good one. The
data of a flagged result are not specified, but it still has 385 beats. The
first beat of a result leaves only once every group of its key switch has
been accumulated, so its flag is known from the first beat.

Register ring
-------------

The ring is a chain of six nodes on ``ring_clk``: the top node, the nodes of
partitions 0 to 3, and the top's output stage. Each node passes every byte on
one cycle later, so a byte offered at ``ring_in`` and taken on edge E returns
on ``ring_out`` with ``ring_out_valid`` high for the one cycle that ends at
edge E+6. Bytes keep their order and are never dropped or stalled inside the
ring. You must take every returning byte, since ``ring_out`` has no ready.

``ring_in_ready`` is low while any node is in reset, rises no more than 16
``ring_clk`` cycles after ``ring_rst_n`` is released, and then stays high
until the next ring reset. While it is high, every offered byte is taken.

Packets
~~~~~~~

Each access is a packet of three bytes: header, address, data. Every node
counts the bytes that it passes, so a packet must always be sent whole; gaps
between bytes are allowed.

.. list-table::
   :header-rows: 1

   * - Header bit
     - Name
     - Meaning
   * - 7
     - WRITE
     - 1 for a write, 0 for a read
   * - 6
     - DONE
     - set by the node that carried out the access
   * - 5:3
     -
     - passed on unchanged
   * - 2:0
     - HOP
     - 0 for the top node, 1 to 4 for partitions 0 to 3

The address byte holds the register address in bits 6:0, and bit 7
(REFUSED) must be sent clear. Each node passes a byte on before it has seen
the next one, so a node marks a refused access in the address byte, not in
the header.

A node that receives a header with DONE clear and HOP 0 carries out the
access and sets DONE; with DONE clear and HOP above 0 it passes the header on
with HOP one lower. A packet with DONE set is passed on unchanged. A packet
that returns with DONE clear addressed no node (HOP 5 to 7), and changed
nothing.

A read returns the register's value in the data byte; the data byte that you
send is ignored. A write puts the data byte into the register and returns the
packet with the data byte as sent. A write is refused (REFUSED set in the
returned address byte, nothing written) when it names a read-only or unknown
address, or a configuration register while its node's EN bit is set. A read
of an unknown address returns 0 with REFUSED set. The output stage of the
top changes nothing.

Top node registers (HOP 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - CTRL
     - read/write
     - 0x00
     - 0 EN; others read 0
   * - 0x01
     - STATUS
     - read
     - 0x00
     - 0 RUN, 1 CFG_ERR, 2 BUSY, 3 ECC_ERR; others read 0. Bit 3 reads 0 on
       the base and the 1.06 GHz grade
   * - 0x02
     - N_LO
     - configuration
     - 0x00
     - n bits 7:0
   * - 0x03
     - N_HI
     - configuration
     - 0x00
     - 3:0 n bits 11:8; others read 0
   * - 0x04
     - LEVELS
     - configuration
     - 0x00
     - 2:0 l; others read 0
   * - 0x05
     - ECC_TEST
     - configuration
     - 0x00
     - 1:0 invert data bits, 3:2 invert check bits (see ECC test); others read 0
   * - 0x08
     - CT_FRAME_ERRORS
     - read
     - 0x00
     - count of ciphertext framing errors
   * - 0x09
     - ECC_CORRECTED
     - read
     - 0x00
     - count of corrected single-bit errors
   * - 0x0A
     - ECC_UNCORRECTABLE
     - read
     - 0x00
     - count of words with an uncorrectable error
   * - 0x0B
     - BODY_FRAME_ERRORS
     - read
     - 0x00
     - count of body framing errors
   * - 0x0C
     - RESULTS
     - read
     - 0x00
     - count of results whose last beat has left, modulo 256
   * - 0x0F
     - ID
     - read
     - 0x4C
     - identification, 0x4B on the base and the 1.06 GHz grade, 0x4D on the
       two-row derivative, 0x4E on the one-buffer derivative

The error counters saturate at 255. STATUS and the counters are a copy that
the core sends to the ring whenever they change: a read returns the core's
value of at most 16 ``ring_clk`` cycles earlier. RUN is set while the core
holds a valid configuration and takes ciphertexts. CFG_ERR is set when the
last configuration captured had n outside 1 to 2,048 or l outside 1 to 4.
BUSY is set from a ciphertext's first beat until its result's last beat has
left. ECC_ERR is set while ECC_UNCORRECTABLE reads non-zero. It is taken
from the ring's copy of that counter, so a STATUS read and an
ECC_UNCORRECTABLE read of the same copy always agree, and ECC_ERR stays set
until a reset clears the counter or the copy.

Each count and BUSY change in the core within 4 ``clk`` cycles of the beat
that they count (a ciphertext's first beat, the beat that breaks framing, a
result's last beat). ECC counts change between the ciphertext's first beat
and its result's first beat. The copy's bound of 16 ``ring_clk`` cycles
comes on top of this.

Partition node registers (HOP 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - CTRL
     - read/write
     - 0x00
     - 0 EN; others read 0
   * - 0x01
     - STATUS
     - read
     - 0x00
     - 0 READY, 1 LOADED
   * - 0x10 to 0x1F
     - KEY
     - configuration
     - 0x00
     - key byte (address - 0x10)
   * - 0x20 to 0x2F
     - IV0
     - configuration
     - 0x00
     - IV byte of expander 0
   * - 0x30 to 0x3F
     - IV1
     - configuration
     - 0x00
     - IV byte of expander 1

LOADED is set once the partition has captured its key and IVs and finished
the Kreyvium initialization. It clears when a load begins and on a core
reset. A partition sets LOADED within 150 ``clk`` cycles of the capture, or
of its EN being set if that comes later. READY is set while the partition can begin a
key switch. Both are synchronized from ``clk`` and lag by up to 4
``ring_clk`` cycles.

Configuration
-------------

You configure the block in this order:

1. Clear the top's EN, and wait until STATUS.BUSY is clear. Until then
   the fabric must go on sending the old configuration's body packet, since
   the ciphertexts already taken still use it.
2. For each partition, clear EN, write KEY, IV0 and IV1, and set EN.
3. Write N_LO, N_HI, LEVELS and ECC_TEST, and set the top's EN.

The top captures the configuration when its EN is set and it holds no
ciphertext that it has taken and not finished (its last group issued and all
its bodies used), so a configuration never reaches a key switch under way.
Writing 1 to EN while it is set changes nothing. Set EN again before BUSY
clears only to resume the same configuration and keys. For new keys, n or l,
follow the steps above.

While EN is clear the core finishes the ciphertexts that it has taken and
takes no more. It takes no new ciphertext, and drops RUN, from 5 ``clk``
cycles after the ``ring_clk`` edge that takes the data byte of the write
that clears EN. A write of a configuration register while its node's EN is set is
refused, so the order of writes along the ring never matters.

When the top captures n and l it checks them. Outside 1 to 2,048 and 1 to 4
it sets CFG_ERR and stays stopped until EN is cleared and set again. Inside
them it clears CFG_ERR, sets RUN, and tells every partition to load its key.
A partition loads its key and IVs at that strobe if its EN is set, or else
as soon as its EN is set, and it keeps its old key until then. It then runs the
initialization and sets LOADED. The top issues the first group of a key
switch only when every partition is READY, so a ciphertext waits until the
new keys are in place.

Each capture also realigns the body stream. The body path empties itself and
discards the rest of a packet under way, up to and including its
``s_body_tlast``. Beats that come while the top is stopped are discarded, so
begin the new configuration's packets once STATUS.RUN reads 1.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Configuration write against a running key switch
     - refused while EN is set; with EN clear it is kept for the next capture
       and never changes a ciphertext already taken
   * - EN set while ciphertexts are still running
     - the capture waits until they have finished
   * - Drain of a finished key switch against accumulation of the next
     - independent: each partition has two accumulator banks, one drained
       while the other accumulates
   * - Result back-pressure against the next key switches
     - the next key switch runs to its end; the one after it starts only once
       the older result has left the partitions
   * - Bodies stalled against groups
     - groups wait until the body path can store their digits; no digit or
       body is lost
   * - Ciphertext word write against the running key switch's read of the
       same word (one-buffer derivative)
     - the read goes first and the write waits for it; a read and a write in
       the same cycle likewise give the cycle to the read
   * - Ring access against ring reset
     - ``ring_in_ready`` is low during reset; a byte in flight inside the ring
       is lost
   * - Status change against a status read
     - the read returns the old or the new value, never a mixture

Errors
------

.. list-table::
   :header-rows: 1

   * - Error
     - Detected when
     - Effect
   * - ciphertext framing
     - ``s_ct_tlast`` on a beat before beat ceil((n+1)/2) - 1, or missing on
       that beat
     - result flagged, CT_FRAME_ERRORS + 1, and the key switch still uses one
       body packet; after a missing last, beats are discarded up to and
       including the next ``s_ct_tlast``
   * - single-bit ECC error
     - a word read from an input buffer (or b) for its key switch has one
       bit in error
     - corrected, ECC_CORRECTED + 1 per word, counted when the word is read
   * - uncorrectable ECC error
     - a word read for its key switch has two bits in error
     - result flagged, ECC_UNCORRECTABLE + 1 per word, counted when the
       word is read
   * - body framing
     - ``s_body_tlast`` on a beat before beat ceil(R/4) - 1, or missing on
       that beat
     - result of the key switch using that packet flagged,
       BODY_FRAME_ERRORS + 1; after an early last, the next beat is body 0;
       after a missing last, beats are discarded up to and including the
       next ``s_body_tlast``
   * - out-of-range n or l
     - at capture
     - CFG_ERR set, no ciphertext taken

A flagged ciphertext still gives a result of 385 beats, and the results that
follow are correct. Body beats that the block discards are not checked, so
they raise no BODY_FRAME_ERRORS. The ECC counters leave out the words of a ciphertext
with a framing error, since some of them were never written.

ECC test
~~~~~~~~

ECC_TEST inverts chosen bits of the stored code after the check bits have
been computed, in every word written to the input buffers and in b, so that
you can exercise the decoder and its counters from the ring. It is a
configuration register like N_LO, N_HI and LEVELS. It resets to 0x00, a
write is refused while the top's EN is set, and the core captures it with n
and l when EN is set. Every ciphertext taken under that configuration is
stored with the same inversions.

.. list-table::
   :header-rows: 1

   * - Bit
     - Inverts
     - Stored bit
     - Release
   * - 0
     - data bit 0
     - 0
     - 1.1 and 1.2
   * - 1
     - data bit 1
     - 1
     - 1.1 and 1.2
   * - 2
     - check bit 0
     - 32
     - 1.2
   * - 3
     - check bit 6
     - 38
     - 1.2
   * - 7:4
     - nothing, read 0
     -
     -

Release 1.1 has bits 1:0 only. There bits 7:2 read 0 and a write ignores
them, so a value with bit 2 or 3 set acts in release 1.1 as its bits 1:0
alone.

The code is a (39,32) Hsiao code. An inverted data bit adds its column to
the syndrome, and an inverted check bit adds that check bit alone. Every
word read for a key switch (a_0 to a_(n-1) and b) carries the same errors,
so the counter named below rises by n+1 for each ciphertext, up to its
saturation at 255.

.. list-table::
   :header-rows: 1

   * - ECC_TEST
     - Bits inverted
     - Syndrome
     - Decoded as
     - Counter, per word
     - Result
   * - 0x0
     - none
     - 0x00
     - no error
     - none
     - correct
   * - 0x1
     - data bit 0
     - 0x0D
     - data bit 0
     - ECC_CORRECTED
     - correct
   * - 0x2
     - data bit 1
     - 0x0E
     - data bit 1
     - ECC_CORRECTED
     - correct
   * - 0x3
     - data bits 0, 1
     - 0x03
     - double error
     - ECC_UNCORRECTABLE
     - flagged
   * - 0x4
     - check bit 0
     - 0x01
     - check bit 0
     - ECC_CORRECTED
     - correct
   * - 0x5
     - data bit 0, check bit 0
     - 0x0C
     - double error
     - ECC_UNCORRECTABLE
     - flagged
   * - 0x6
     - data bit 1, check bit 0
     - 0x0F
     - double error
     - ECC_UNCORRECTABLE
     - flagged
   * - 0x7
     - data bits 0, 1, check bit 0
     - 0x02
     - check bit 1
     - ECC_CORRECTED
     - not flagged, data bits 0 and 1 wrong
   * - 0x8
     - check bit 6
     - 0x40
     - check bit 6
     - ECC_CORRECTED
     - correct
   * - 0x9
     - data bit 0, check bit 6
     - 0x4D
     - double error
     - ECC_UNCORRECTABLE
     - flagged
   * - 0xA
     - data bit 1, check bit 6
     - 0x4E
     - double error
     - ECC_UNCORRECTABLE
     - flagged
   * - 0xB
     - data bits 0, 1, check bit 6
     - 0x43
     - data bit 18
     - ECC_CORRECTED
     - not flagged, data bits 0, 1 and 18 wrong
   * - 0xC
     - check bits 0, 6
     - 0x41
     - double error
     - ECC_UNCORRECTABLE
     - flagged
   * - 0xD
     - data bit 0, check bits 0, 6
     - 0x4C
     - data bit 23
     - ECC_CORRECTED
     - not flagged, data bits 0 and 23 wrong
   * - 0xE
     - data bit 1, check bits 0, 6
     - 0x4F
     - double error
     - ECC_UNCORRECTABLE
     - flagged
   * - 0xF
     - data bits 0, 1, check bits 0, 6
     - 0x42
     - double error
     - ECC_UNCORRECTABLE
     - flagged

A flagged result's data are not specified, as for any other error. Three
errors give an odd syndrome, which the decoder takes for a single error
whenever it equals a data bit's column or one check bit. This happens at
0x7, 0xB and 0xD. The words are then counted as corrected and the result
is not flagged, but it is the key switch of a ciphertext whose every word
has the data bits named in the table inverted. At 0xE the syndrome matches
neither, and at 0xF the four errors give an even syndrome, so both are
flagged.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at their ports and are
synchronized inside, so each acts on its domain from the fifth rising edge
of its clock after the port falls and is released at the fifth rising edge
after the port rises. The partitions see each reset one more cycle later.
Each reset must be held low for at least 8 ``ring_clk`` periods (80 ns),
which covers the synchronizers, the registered distribution to the
partitions and the status handshake between the clocks. While a domain is
in reset no port of it takes a transfer: from the fifth edge after
``rst_n`` falls until it has been released, ``s_ct_tready``,
``s_body_tready`` and ``m_res_tvalid`` are low, and likewise
``ring_in_ready`` and ``ring_out_valid`` for ``ring_rst_n``. A transfer
taken in the edges before the reset acts is lost with the rest of the
domain's state.

A core reset alone clears all core state. Ciphertexts taken and results not
yet sent are lost, and a result under way stops without its last beat. The
body path discards beats up to and including the next ``s_body_tlast``. The
counters and STATUS are cleared, and the ring's copy takes the cleared
values within the bound given for it above, so ECC_ERR clears with
ECC_UNCORRECTABLE. The ring keeps its registers, so if the top's EN is still
set, the core captures the configuration again, and the partitions load
their keys again.

A ring reset alone clears every ring register, so every EN is cleared. The
core finishes the ciphertexts that it has taken, sends their results, and
then takes no more. The partitions keep their loaded keys for those key
switches, and a load that a capture asked for and that has not begun is
cancelled. A partition clears its key and IV bytes one ``ring_clk`` cycle
after its node enters reset, and a load that has begun by then takes the
bytes of before the reset, so a ciphertext is never switched under cleared
bytes. A ciphertext whose first beat was taken before the reset is taken
whole. Bytes inside the ring are lost. The reset also clears the ring's
status copy, so STATUS and the counters read 0 until the copy takes the
core's values again within the same bound. ECC_ERR then reads 1 again if
the core's ECC_UNCORRECTABLE is non-zero.

Both resets together clear everything.

The first transfer after a reset may come on the first edge at which the
port's ready is high.

Test mode
---------

With ``scan_mode`` high, every internal reset is taken straight from its
port and acts at the next rising edge of its clock, and with ``scan_en`` high every register shifts along its chain and
every clock gate is open. Bits 10:0 of ``scan_in`` and ``scan_out`` belong to
partition 0, 21:11 to partition 1, 32:22 to partition 2 and 43:33 to
partition 3 (in each, chains 0 to 8 on ``clk`` and 9 and 10 on
``ring_clk``). Bits 48:44 are the top's chains on ``clk`` and bit 49 its
chain on ``ring_clk``. No chain holds more than 400 registers.
