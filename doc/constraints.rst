Assens-KSE constraints
======================

Each level has one constraint file for each mode in ``constraints/``. Every
file creates both clocks, holds the test controls by case analysis, sets the
uncertainty, derates, drivers and loads, sets the port budgets against the
mean clock arrival and then bounds the clock crossings. Each file stands
alone, because flows copy the constraint file into their own folders. The same
files serve synthesis, the layout flow and sign-off. Times are in ps and
capacitances in fF, the units of the ASAP7 Liberty.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``assens_kse.func.sdc``
     - top
     - functional
   * - ``assens_kse.shift.sdc``
     - top
     - scan shift
   * - ``kse_partition.func.sdc``
     - partition
     - functional
   * - ``kse_partition.shift.sdc``
     - partition
     - scan shift

Clocks and environment
----------------------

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

Both clocks have 30 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late, and the macros, whose Liberty is typical
only, by 10%. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output
is loaded with 4 fF. In functional mode ``scan_en`` and ``scan_mode`` are
held at 0, and in scan shift both are held at 1.

The port budgets are the outside share of the period on each port. You
source ``/opt/signoff/sdc.tcl`` and take the reference from
``at_mean_arrival``, so once the clock tree is built each budget counts from
the mean arrival at the registers. Every minimum delay is 0.

Exceptions
----------

The two clocks are asynchronous. Every path between them is a synchronizer
input or a held bus that a synchronized bit qualifies, so it is bounded to
one core period with ``set_max_delay -ignore_clock_latency`` and its hold
check is dropped. The same bound stands in scan shift, where no chain mixes
the clocks. At the top, ``rst_n`` and ``ring_rst_n`` are asynchronous in
functional mode and reach only the first stage of their reset synchronizers:
they get the same bound and no hold check. In scan shift the resets pass the
synchronizers, so they are timed as ordinary inputs at 4 ns.

Top budgets
-----------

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
     - 377.2 ps
     - 4 ns
   * - ring chains of ``scan_in`` and ``scan_out`` (bits 9, 10, 20, 21, 31,
       32, 42, 43 and 49)
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``rst_n``, ``ring_rst_n``
     - own clock
     - bounded to 943 ps
     - 4 ns

Partition budgets
-----------------

The partition's budgets are its own, derived from the top's floorplan. Its
ports face the spine, and every port is registered on both sides. The top
drives ``grp_*`` from one register stage in the centre column, 60 to 100 um
away, on M6 over the input buffers, and drives ``res_tready``, ``rst_n`` and
the ring from registers beside the spine. The figures below are for ASAP7 RVT
cells at the SS corner, with 100 um of M6 at 11.9 ohm and 0.176 fF per um.

.. list-table::
   :header-rows: 1

   * - Share
     - Parts
     - Total
   * - input, top side
     - ``SDFHx4`` clock to output 77, ``BUFx6f`` into 100 um of M6 51,
       wire 12, OCV 7, skew between the levels' registers 30
     - 177 ps
   * - input, partition side
     - input buffer 49, setup 42, OCV 5
     - 96 ps
   * - output, partition side
     - clock to output 77, output buffer 51, OCV 6
     - 134 ps
   * - output, top side
     - wire 12, buffer 49, two gate levels of the result mux 85, setup 42,
       OCV 9, skew 30
     - 227 ps

With 30 ps of uncertainty, an input path leaves 640 ps of the 943 ps period
spare and an output path 552 ps. Half of the spare time goes to each side,
which puts the outside share at 497 ps for inputs and 503 ps for outputs. So
every core port takes 500 ps outside, and the partition keeps 413 ps.

The scan ports pass straight through the top to its south edge, up to 220 um
and about 250 ps away. They take the top's own budget plus that time: 377 +
250 ps, rounded up to 650 ps, on the core chains, and 4 + 0.25 ns, rounded up
to 4.5 ns, on the ring chains. The ring ports take the top's 4 ns, which
leaves both sides over 5 ns. In scan shift every partition port takes 4.5 ns,
the top's 4 ns plus the way to the south edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional
     - Scan shift
   * - ``grp_valid``, ``grp_first``, ``grp_last``, ``grp_digit``,
       ``grp_load``, ``res_tready``, ``rst_n``, ``grp_ready``,
       ``res_tdata``, ``res_tvalid``
     - ``clk``
     - 500 ps
     - 4.5 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``clk``
     - 650 ps
     - 4.5 ns
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``
     - ``ring_clk``
     - 4 ns
     - 4.5 ns
   * - ``scan_in[10:9]``, ``scan_out[10:9]``
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
