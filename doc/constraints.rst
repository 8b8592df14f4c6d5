Assens-KSE constraints
======================

Each level has one constraint file for each mode in ``constraints/``. Every
file creates both clocks, holds the test controls by case analysis, sets the
uncertainty, derates, drivers and loads, sets the port budgets against the
mean clock arrival and then bounds the clock crossings. Each file stands
alone, because flows copy the constraint file into their own folders. The same
files serve synthesis, the layout flow and sign-off. Times are in ps and
capacitances in fF, the units of the ASAP7 Liberty. The files below are
those of the 1.06 GHz grade, which the two-row derivative reads too
(section Two-row derivative). The 1.2 GHz grade has files of its own
(section 1.2 GHz grade).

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
the clocks.

At the top, ``rst_n`` and ``ring_rst_n`` are asynchronous in functional mode
and reach only the first stage of their reset synchronizers. They get the
same bound and no hold check, and both exceptions end with ``-to`` at the
data pins of ``u_core_reset_sync.stage[0]`` and
``u_ring_reset_sync.stage[0]``. Without that end they would also cover the
bypass input of each synchronizer (``u_bypass/A2``), which ``scan_mode``
holds off in functional mode. In scan shift the resets pass the
synchronizers, so they are timed as ordinary inputs at 4 ns.

Each held bus is stable whenever its capture is enabled:

- In the partition, the expanders' key, IV and state registers
  (``g_coeff[*].u_expander.key_held``, ``iv_held`` and ``state``) load from
  the ring node's configuration registers (``u_ring.g_config[*].value``).
  The configuration is held while the node's enable is set, and the
  expanders capture it only after the enable has passed
  ``u_enable_sync``.
- At the top, ``u_ring.status_copy`` takes ``u_control.status_bus``, which
  is held while the status request is high, after the request has passed
  ``u_ring.u_request_sync``.
- At the top, ``u_control`` takes n, the level count and ``ECC_TEST`` from
  the ring (``u_ring.n_low``, ``n_high``, ``levels`` and ``ecc_test``) into
  ``coeff_count``, ``levels``, ``ecc_test`` and ``captured_good``. These are
  held while the top's enable is set and are captured after the enable has
  passed ``u_control.u_enable_sync``.

Every other crossing is a single bit into the first stage of a ``kse_sync``
synchronizer. The ``[[crossing]]`` tables in ``signoff/kse_partition.toml``
and ``signoff/assens_kse.toml`` list the synchronized sources, the qualified
buses with the bits that gate them, and the reset ports.

Checking the exceptions
~~~~~~~~~~~~~~~~~~~~~~~

You run ``make exceptions`` to account for every excepted endpoint. In the
router's timer it loads each level's final netlist with its SS parasitics,
the partition as its SS timing view at the top, and reads each mode's
constraints. For every exception it lists the endpoints and their start
points, and it places each endpoint in one class:

- the first stage of a synchronizer, which is a ``stage[0]`` register of a
  ``*_sync`` instance with a ``stage[1]`` behind it, whose start points are
  all in the ``from`` list of a synchroniser crossing
- a register of a qualified bus, which is in the ``to`` list of a qualified
  crossing with every start point in its ``from`` list, or the reverse
- the first stage of a reset synchronizer, whose start points are all ports
  of the reset crossing, in that crossing's modes

The check fails, and names each endpoint, when an excepted endpoint is in
no class. Its output goes to ``build/exceptions/``, with one log a level and
mode and the tables below in ``exceptions.rst``. ``make exceptions-test``
shows the check failing on a hold exception widened to the whole of
``clk``, on the top's reset exceptions without their end, on a partition
configuration without its qualified crossing and on a missing netlist.

The counts equal those that sign-off records for each exception, 3,828
excepted endpoints in the partition and 268 at the top of release 1.2. The
ECO's two ``u_control.ecc_test`` registers add 2 endpoints to each of the
four ``ring_clk`` to ``clk`` exceptions of the top, which counted 20 (260 in
all) in release 1.1. Before the reset
exceptions were ended at the first stages, sign-off and the check both
counted 4 endpoints for each of them and 264 at the top. Sign-off's count of
exceptions (12 in the partition, 14 at the top) also takes in the two
``set_case_analysis`` lines of each mode, which except no path.

The tables below are written by ``scripts/exceptions.sh`` and copied here,
the partition's from ``build/exceptions/exceptions.rst`` and the top's from
the ECO'd top's check (``make eco1-exceptions``,
``build/eco1/exceptions/exceptions.rst``). Copy them again when a constraint
file or a final netlist changes.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Paths
     - Endpoints
     - Register groups
   * - ``set_max_delay``, ``kse_partition.func.sdc`` line 91
     - functional
     - ``-from clk -to ring_clk``
     - 2
     - ``u_ring.u_status_sync.stage[0][0]``, ``u_ring.u_status_sync.stage[0][1]``
   * - ``set_false_path``, ``kse_partition.func.sdc`` line 92
     - functional
     - ``-from clk -to ring_clk``
     - 2
     - ``u_ring.u_status_sync.stage[0][0]``, ``u_ring.u_status_sync.stage[0][1]``
   * - ``set_max_delay``, ``kse_partition.func.sdc`` line 93
     - functional
     - ``-from ring_clk -to clk``
     - 955
     - ``u_enable_sync.stage[0]``, ``g_coeff[*].u_expander.iv_held[*]``, ``g_coeff[*].u_expander.key_held[*]``, ``g_coeff[*].u_expander.state[*]``
   * - ``set_false_path``, ``kse_partition.func.sdc`` line 94
     - functional
     - ``-from ring_clk -to clk``
     - 955
     - ``u_enable_sync.stage[0]``, ``g_coeff[*].u_expander.iv_held[*]``, ``g_coeff[*].u_expander.key_held[*]``, ``g_coeff[*].u_expander.state[*]``
   * - ``set_max_delay``, ``kse_partition.shift.sdc`` line 59
     - scan shift
     - ``-from clk -to ring_clk``
     - 2
     - ``u_ring.u_status_sync.stage[0][0]``, ``u_ring.u_status_sync.stage[0][1]``
   * - ``set_false_path``, ``kse_partition.shift.sdc`` line 60
     - scan shift
     - ``-from clk -to ring_clk``
     - 2
     - ``u_ring.u_status_sync.stage[0][0]``, ``u_ring.u_status_sync.stage[0][1]``
   * - ``set_max_delay``, ``kse_partition.shift.sdc`` line 61
     - scan shift
     - ``-from ring_clk -to clk``
     - 955
     - ``u_enable_sync.stage[0]``, ``g_coeff[*].u_expander.iv_held[*]``, ``g_coeff[*].u_expander.key_held[*]``, ``g_coeff[*].u_expander.state[*]``
   * - ``set_false_path``, ``kse_partition.shift.sdc`` line 62
     - scan shift
     - ``-from ring_clk -to clk``
     - 955
     - ``u_enable_sync.stage[0]``, ``g_coeff[*].u_expander.iv_held[*]``, ``g_coeff[*].u_expander.key_held[*]``, ``g_coeff[*].u_expander.state[*]``

.. list-table::
   :header-rows: 1

   * - Register group
     - Endpoints
     - Start points
     - Crossing
     - Lines
   * - ``u_ring.u_status_sync.stage[0][0]``
     - 1
     - ``u_ctrl.group_ready`` (1)
     - first stage of the synchronizer of u_ctrl.group_ready
     - functional 91, 92; scan shift 59, 60
   * - ``u_ring.u_status_sync.stage[0][1]``
     - 1
     - ``u_ctrl.loaded`` (1)
     - first stage of the synchronizer of u_ctrl.loaded
     - functional 91, 92; scan shift 59, 60
   * - ``u_enable_sync.stage[0]``
     - 1
     - ``u_ring.enable`` (1)
     - first stage of the synchronizer of u_ring.enable
     - functional 93, 94; scan shift 61, 62
   * - ``g_coeff[*].u_expander.iv_held[*]``
     - 256
     - ``u_ring.g_config[*].value[*]`` (256)
     - qualified bus from u_ring.g_config[*].value, gated by u_enable_sync.stage[1]
     - functional 93, 94; scan shift 61, 62
   * - ``g_coeff[*].u_expander.key_held[*]``
     - 256
     - ``u_ring.g_config[*].value[*]`` (128)
     - qualified bus from u_ring.g_config[*].value, gated by u_enable_sync.stage[1]
     - functional 93, 94; scan shift 61, 62
   * - ``g_coeff[*].u_expander.state[*]``
     - 442
     - ``u_ring.g_config[*].value[*]`` (349)
     - qualified bus from u_ring.g_config[*].value, gated by u_enable_sync.stage[1]
     - functional 93, 94; scan shift 61, 62

Top
~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Paths
     - Endpoints
     - Register groups
   * - ``set_max_delay``, ``assens_kse.func.sdc`` line 98
     - functional
     - ``-from rst_n ring_rst_n -to u_core_reset_sync.stage[0]$_DFF_P_/D u_ring_reset_sync.stage[0]$_DFF_P_/D``
     - 2
     - ``u_ring_reset_sync.stage[0]``, ``u_core_reset_sync.stage[0]``
   * - ``set_false_path``, ``assens_kse.func.sdc`` line 99
     - functional
     - ``-from rst_n ring_rst_n -to u_core_reset_sync.stage[0]$_DFF_P_/D u_ring_reset_sync.stage[0]$_DFF_P_/D``
     - 2
     - ``u_ring_reset_sync.stage[0]``, ``u_core_reset_sync.stage[0]``
   * - ``set_max_delay``, ``assens_kse.func.sdc`` line 103
     - functional
     - ``-from clk -to ring_clk``
     - 44
     - ``u_ring.u_request_sync.stage[0]``, ``u_ring.status_copy[*]``
   * - ``set_false_path``, ``assens_kse.func.sdc`` line 104
     - functional
     - ``-from clk -to ring_clk``
     - 44
     - ``u_ring.u_request_sync.stage[0]``, ``u_ring.status_copy[*]``
   * - ``set_max_delay``, ``assens_kse.func.sdc`` line 105
     - functional
     - ``-from ring_clk -to clk``
     - 22
     - ``u_control.u_enable_sync.stage[0]``, ``u_control.u_ack_sync.stage[0]``, ``u_control.captured_good``, ``u_control.coeff_count[*]``, ``u_control.ecc_test[*]``, ``u_control.levels[*]``
   * - ``set_false_path``, ``assens_kse.func.sdc`` line 106
     - functional
     - ``-from ring_clk -to clk``
     - 22
     - ``u_control.u_enable_sync.stage[0]``, ``u_control.u_ack_sync.stage[0]``, ``u_control.captured_good``, ``u_control.coeff_count[*]``, ``u_control.ecc_test[*]``, ``u_control.levels[*]``
   * - ``set_max_delay``, ``assens_kse.shift.sdc`` line 64
     - scan shift
     - ``-from clk -to ring_clk``
     - 44
     - ``u_ring.u_request_sync.stage[0]``, ``u_ring.status_copy[*]``
   * - ``set_false_path``, ``assens_kse.shift.sdc`` line 65
     - scan shift
     - ``-from clk -to ring_clk``
     - 44
     - ``u_ring.u_request_sync.stage[0]``, ``u_ring.status_copy[*]``
   * - ``set_max_delay``, ``assens_kse.shift.sdc`` line 66
     - scan shift
     - ``-from ring_clk -to clk``
     - 22
     - ``u_control.u_enable_sync.stage[0]``, ``u_control.u_ack_sync.stage[0]``, ``u_control.captured_good``, ``u_control.coeff_count[*]``, ``u_control.ecc_test[*]``, ``u_control.levels[*]``
   * - ``set_false_path``, ``assens_kse.shift.sdc`` line 67
     - scan shift
     - ``-from ring_clk -to clk``
     - 22
     - ``u_control.u_enable_sync.stage[0]``, ``u_control.u_ack_sync.stage[0]``, ``u_control.captured_good``, ``u_control.coeff_count[*]``, ``u_control.ecc_test[*]``, ``u_control.levels[*]``

.. list-table::
   :header-rows: 1

   * - Register group
     - Endpoints
     - Start points
     - Crossing
     - Lines
   * - ``u_ring_reset_sync.stage[0]``
     - 1
     - ``ring_rst_n`` (1)
     - first stage of the reset synchronizer of ring_rst_n
     - functional 98, 99
   * - ``u_core_reset_sync.stage[0]``
     - 1
     - ``rst_n`` (1)
     - first stage of the reset synchronizer of rst_n
     - functional 98, 99
   * - ``u_ring.u_request_sync.stage[0]``
     - 1
     - ``u_control.status_request`` (1)
     - first stage of the synchronizer of u_control.status_request
     - functional 103, 104; scan shift 64, 65
   * - ``u_ring.status_copy[*]``
     - 43
     - ``u_control.status_bus[*]`` (43)
     - qualified bus from u_control.status_bus, gated by u_ring.u_request_sync.stage[1]
     - functional 103, 104; scan shift 64, 65
   * - ``u_control.u_enable_sync.stage[0]``
     - 1
     - ``u_ring.enable`` (1)
     - first stage of the synchronizer of u_ring.enable
     - functional 105, 106; scan shift 66, 67
   * - ``u_control.u_ack_sync.stage[0]``
     - 1
     - ``u_ring.status_ack`` (1)
     - first stage of the synchronizer of u_ring.status_ack
     - functional 105, 106; scan shift 66, 67
   * - ``u_control.captured_good``
     - 1
     - ``u_ring.levels[*]`` (3), ``u_ring.n_high[*]`` (4), ``u_ring.n_low[*]`` (8)
     - qualified bus from u_ring.ecc_test, u_ring.levels, u_ring.n_high, u_ring.n_low, gated by u_control.u_enable_sync.stage[1]
     - functional 105, 106; scan shift 66, 67
   * - ``u_control.coeff_count[*]``
     - 12
     - ``u_ring.n_high[*]`` (4), ``u_ring.n_low[*]`` (8)
     - qualified bus from u_ring.ecc_test, u_ring.levels, u_ring.n_high, u_ring.n_low, gated by u_control.u_enable_sync.stage[1]
     - functional 105, 106; scan shift 66, 67
   * - ``u_control.ecc_test[*]``
     - 4
     - ``u_ring.ecc_test[*]`` (4)
     - qualified bus from u_ring.ecc_test, u_ring.levels, u_ring.n_high, u_ring.n_low, gated by u_control.u_enable_sync.stage[1]
     - functional 105, 106; scan shift 66, 67
   * - ``u_control.levels[*]``
     - 3
     - ``u_ring.levels[*]`` (3)
     - qualified bus from u_ring.ecc_test, u_ring.levels, u_ring.n_high, u_ring.n_low, gated by u_control.u_enable_sync.stage[1]
     - functional 105, 106; scan shift 66, 67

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

1.2 GHz grade
-------------

The grade runs ``clk`` at 833 ps in functional mode. Its files stand beside
the 1.06 GHz grade's, which stay as released, and the flows, synthesis and
sign-off of the grade read them in their place.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``assens_kse_1200.func.sdc``
     - top
     - functional
   * - ``assens_kse_1200.shift.sdc``
     - top
     - scan shift
   * - ``kse_partition_1200.func.sdc``
     - partition
     - functional
   * - ``kse_partition_1200.shift.sdc``
     - partition
     - scan shift

Each file differs from its 1.06 GHz counterpart only where the period
enters:

.. list-table::
   :header-rows: 1

   * - Item
     - Files
     - 1.06 GHz grade
     - 1.2 GHz grade
   * - ``clk`` period
     - functional
     - 943 ps
     - 833 ps
   * - crossing bound (``set_max_delay``), from ``clk_period``
     - functional
     - 943 ps
     - 833 ps
   * - crossing bound, written as a number
     - scan shift
     - 943 ps
     - 833 ps
   * - bound on ``rst_n`` and ``ring_rst_n``, from ``clk_period``
     - top, functional
     - 943 ps
     - 833 ps
   * - ``scan_en``, ``scan_mode`` and the core chains, 40% of the period
     - top, functional
     - 377.2 ps
     - 333.2 ps
   * - ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``, outside
     - partition, functional
     - 650 ps
     - 600 ps

Everything else is as described above for the 1.06 GHz grade: the 10 ns
clocks of scan shift and ``ring_clk``, the uncertainty, the derates, the
drivers and loads, the case analysis and every other port budget, as given
in sections Top budgets and Partition budgets.

Scan shift has no ``clk_period`` to follow, so its crossing bound is
written as a number. Sign-off holds the crossing bound of every mode to the
locked ``max_delay_ns``, which is 0.833 ns for the grade. The released
shift files, copied with their 943 ps, would therefore fail sign-off's
``sdc`` check at both levels of the grade (review finding R1.3-1), and the
grade's shift files bound their crossings to 833 ps.

The partition's budgets on the group broadcast, the result drain and
``rst_n`` are the top's delays and do not scale with the period. The core
scan ports take the top's own share, which is 40% of the period, plus the
way to the south edge, so they follow the period. The functional file keeps
the derivation at 943 ps of section Partition budgets and states what is
left inside at 833 ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside at 833 ps
   * - group broadcast, result drain, ``rst_n``
     - 500 ps
     - 303 ps
   * - ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 600 ps
     - 203 ps

The core ports need about 96 ps inside on an input and 134 ps on an output.
The 650 ps on the core scan ports at 943 ps was derived from the top's 377 ps
plus 250 ps of way to the south edge. At the grade the top's share is
333.2 ps, so the same rule gives 583 ps, rounded up to 600 ps. With 650 ps,
153 ps were left inside, and the chain heads (a core ``scan_in`` into the
first flop's ``SI``) kept only 6 to 29 ps of setup at SS in functional mode.
That was too little for the hold buffers that the same paths need at FF, and
the first routed partition of the grade kept -5.5 ps of hold after its ECO
rounds. The sign-off configuration gives the same 0.60 ns on ``scan_*`` in
functional mode.

Exceptions of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The grade has the same exceptions as the 1.06 GHz grade, for the reasons of
section Exceptions, with the bound at 833 ps. Its netlists hold the same
registers under the same names, and its sign-off configurations carry the
same ``[[crossing]]`` tables. The register groups, start points and
crossings of sections Partition and Top therefore apply, and only the
partition's functional lines move, by four comment lines:

.. list-table::
   :header-rows: 1

   * - File
     - Exceptions
     - Lines
     - Lines in the 1.06 GHz file
   * - ``kse_partition_1200.func.sdc``
     - both crossings, bound and hold
     - 95 to 98
     - 91 to 94
   * - ``kse_partition_1200.shift.sdc``
     - both crossings, bound and hold
     - 59 to 62
     - 59 to 62
   * - ``assens_kse_1200.func.sdc``
     - ``rst_n`` and ``ring_rst_n`` to the reset synchronizers' first
       stages, bound and hold
     - 98, 99
     - 98, 99
   * - ``assens_kse_1200.func.sdc``
     - both crossings, bound and hold
     - 103 to 106
     - 103 to 106
   * - ``assens_kse_1200.shift.sdc``
     - both crossings, bound and hold
     - 64 to 67
     - 64 to 67

Sign-off's ``exceptions`` check counts the excepted endpoints on the grade's
own netlists: 3,828 in the partition and 268 at the top, as in the 1.06 GHz
grade. ``make grade-exceptions`` classes each of them against the grade's
constraints and final netlists, as ``make exceptions`` does for the 1.06 GHz
grade, and passes on both levels.

Two-row derivative
------------------

The derivative's levels, ``kse_partition_rows2`` and ``assens_kse_rows2``,
read the four files of the 1.06 GHz grade unchanged, and their sign-off
configurations name them. The derivative runs ``clk`` at the same 943 ps and
keeps the product's ports, modes and scan chains, so the clocks, the port
budgets, the exceptions and the chain names above all apply to it. Only
``grp_digit`` narrows, to 8 bits, and the partition's files take it as
``grp_digit[*]``. The budgets also stay valid on the smaller outlines. The
derivative's top is smaller than the product's in both directions and keeps
its spine, so the wires from the spine to the partitions' ports and from
them to the south edge are no longer than those from which section
Partition budgets derives the budgets.
