One-buffer derivative first pass
================================

The derivative's top ``assens_kse_onebuffer`` holds one input buffer in a
46.548 um spine beside the released ``kse_partition`` (``doc/plan.rst``,
section Release 1.6). Its first pass took the top from the patched RTL to
GDS on the product's flow stages with the derivative's settings
(``flow/onebuffer/``), through sign-off. This record gives what each run
decided.

Runs
----

.. list-table::
   :header-rows: 1

   * - Id
     - What
     - Commit
   * - onebuffer-standin-1
     - the product's top netlist with ``u_ibuf1`` taken out and ``u_ibuf0``
       named ``u_ibuf``, as a stand-in before the RTL patch: floorplan to
       routing
     - ``4d9632a``
   * - onebuffer-layout-1
     - ``make onebuffer-flow`` on the first RTL patch (7,400 cells)
     - ``490062a``
   * - onebuffer-signoff-1
     - ``signoff run`` on onebuffer-layout-1
     - ``ab411ff``
   * - onebuffer-layout-2
     - the RTL patch with the write queue gated (6,734 cells), with the
       group issue fence
     - ``7851185``
   * - onebuffer-signoff-2
     - ``signoff run --only logic,layout,decks,timing`` on
       onebuffer-layout-2
     - ``7851185``
   * - onebuffer-layout-3
     - the port buffers kept from the scan stage on
     - ``c567a01``
   * - onebuffer-signoff-3
     - ``signoff run --only slack,electrical,clocks`` on onebuffer-layout-3
     - ``c567a01``
   * - onebuffer-power-trial-1
     - ``signoff run --only power,ir`` on onebuffer-layout-3, with the
       bench's expected ID set to 0x4E in the build's copy, since the
       derivative's bench patch had not landed
     - ``c567a01``
   * - onebuffer-signoff-4
     - ``signoff run --record`` on the layout rebuilt after the derivative's
       model and bench patches, byte-equal to onebuffer-layout-3
     - ``efbd7db``
   * - onebuffer-signoff-5
     - ``signoff run`` on the same layout against the recorded figures
     - ``961043c``

Each layout took under 90 s from synthesis to GDS at four threads.

Stand-in
--------

The floorplan's first version refused to fit the south pins: moved with the
die's centre, the product's 193 south pins overran the spine by 11.2 um at
each end, and pushing them apart one by one at the least gap ran 36 nm past
the spine's east end. The fit now scales the product's gaps by the largest
factor at which the edge fits (0.582). The stand-in then placed and routed
with no violation. Its ECO stage stopped on 12 drivers without parasitics,
the cells whose only loads had been ``u_ibuf1``'s pins, which the real
netlist does not have. Nothing else was taken from this run.

First layout and sign-off
-------------------------

onebuffer-layout-1 routed with no violation, and the ECO stage found nothing to repair. Sign-off passed every
check of the layout, among them ``slack``, ``drc``, ``lvs``, ``routing``,
``grid``, ``placement``, ``frozen``, ``equiv``, ``rtl`` and ``levels``, and
measured a die of 35,228 um2. It failed the bench and every check that needs
it, because the product's bench expects the product's ID:

.. code-block:: none

   FAIL: ring: sent 18 0f 2e, got 58 0f 4e, expected 58 0f 4c
   SIGNOFF FAIL assens_kse_onebuffer (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, goals, record; open: ir; not applicable: lock, antenna, faults

The run showed the group issue registers at 109 to 141 um in y, beside the
upper partitions' broadcast pins (126 to 136 um), 32 um above the middle
of the core, where placement had drawn them to the digit unit. The floorplan
now fences them across the logic column in the 36 rows around mid-height
(94.77 to 104.49 um). On the same netlist the fence moved the flow's worst
setup slack from +47.2 to +50.8 ps and left hold and routing as they were.

Port buffer
-----------

onebuffer-signoff-2, on the gated write queue with the fence, failed one
item:

.. code-block:: none

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_data[0]

The placed netlist had the port on one buffer (``rebuffer13``). The clock
tree stage's timing repair rebuffered the port's net, took that buffer out
and wired the port to an ``AO331`` input beside a new buffer. The scan stage
now keeps every port's lone buffer (``keep_port_buffers``), 386 of them;
``scan_mode``, which meets the four reset bypass cells and the partitions
and never switches, is left as it is. onebuffer-layout-3 then passed
``electrical``, ``slack`` and ``clocks`` (onebuffer-signoff-3).

Figures
-------

Flow figures are the router's timer after the final stage, sign-off
figures are setup at SS and hold at FF in mode ``func``, in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Cells (area)
     - Router violations
   * - onebuffer-layout-1, flow
     - +47.2
     - +6.8
     - 12,068 placed (1,606.9 um2)
     - 0
   * - onebuffer-signoff-1
     - +63.3
     - +6.7
     - 7,395 synthesized (1,560.9 um2)
     - 0, deck clean
   * - onebuffer-layout-2, flow
     - +29.1
     - +10.8
     - 10,704 placed (1,509.5 um2)
     - 0
   * - onebuffer-signoff-2
     - +41.6
     - +10.6
     - 6,729 synthesized (1,463.4 um2)
     - 0, deck clean
   * - onebuffer-layout-3, flow
     - +89.3
     - +11.4
     - 10,937 placed (1,534.9 um2)
     - 0
   * - onebuffer-signoff-3
     - +103.3
     - +11.6
     - not measured
     - not run
   * - onebuffer-signoff-4
     - +103.3
     - +11.6
     - 6,729 synthesized (1,488.9 um2)
     - 0, deck clean

In onebuffer-signoff-3 the worst setup path at SS runs from
``u_ingress.discarding`` into the ingress word count (+103.3 ps), and the
worst hold path at FF between two body registers (+11.6 ps). The setup
slack moved by 60 ps between the three layouts while the ingress path kept
its place as the worst, so it follows placement rather than the logic.
The clock tree has 12.4 ps of skew at SS and 27.9 ps of largest sink slew
at TT.

Power and drop
--------------

onebuffer-power-trial-1 read 84.2 mW on the sustained workload at TT
against the goal of 84.5 mW, and the static drop 0.625% on VDD and 0.497% on
VSS against the 1.6% share, both at ``u_part0``'s pins. The four partitions
count 79.68 mW and the buffer 2.0 mW with its view's share, 81.88 mW of
blocks. The top's own cells take 2.32 mW, of which the clock tree's buffers
are 0.83 mW, the body MAC 0.44 mW and the digit unit 0.25 mW, by sign-off's
instance table. onebuffer-signoff-4 measured the same figures with the
derivative's bench.

Sign-off
--------

After the derivative's model and bench patches were merged, the netlist was
synthesized again and came out byte-equal, and the layout, run again from
the floorplan, equalled onebuffer-layout-3 byte for byte in its final
netlist, DEF and GDS. onebuffer-signoff-4 passed every check and wrote the
top's rows of ``runs/signoff.csv``:

.. code-block:: none

   PASS  bench        16 of 16 items passed, 504 s
   PASS  power        4 of 4 items passed, 568 s
   PASS  ir           2 of 2 items passed, 706 s
   PASS  drc          3 of 3 items passed, 1488 s
   PASS  mutants      2 of 2 items passed, 1766 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_group_cycles=96 synth_cells=6729 die_area_um2=35228 core_area_um2=32054 cell_area_um2=1488.9 wire_length_um=93714 power_mw=84.2 period_ns=0.943 setup_slack_ns=0.1033 hold_slack_ns=0.011618 timed_endpoints=8984 exceptions=14 excepted_endpoints=268 max_delays_ns=0.943
   SIGNOFF PASS assens_kse_onebuffer: 30 passed; not applicable: lock, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (onebuffer-signoff-4)
     - Value
     - Goal or limit
   * - die area
     - 35,228 um2
     - at most 35,734 um2
   * - power on the sustained workload at TT
     - 84.2 mW
     - at most 84.5 mW
   * - group cycles on the sustained workload
     - 96
     - at most 96
   * - setup func SS / TT / FF
     - +103.3 / +228.6 / +270.4 ps
     -
   * - setup shift SS / TT / FF
     - +491.8 / +646.3 / +721.8 ps
     -
   * - hold SS / TT / FF
     - +39.3 / +23.4 / +11.6 ps
     -
   * - static drop VDD and VSS
     - 0.625% and 0.497%
     - 1.6%
   * - clock skew at SS, largest sink slew at TT
     - 12.4 ps, 27.9 ps
     - 60 ps slew
   * - cells placed, spares counted; in all levels
     - 9,354; 66,790
     -

onebuffer-signoff-5, the same run without ``--record``, compared the
figures with ``runs/signoff.csv`` and passed:

.. code-block:: none

   SIGNOFF PASS assens_kse_onebuffer: 31 passed; not applicable: lock, antenna, faults

The layout was run again at ``0c202df``, whose settings differ only in a
comment, and its final netlist, DEF, GDS and bump map came out byte-equal.

The mutants check caught 28 of 30 mutants over all modules and 19 of 20 in
control logic. The survivors are the ring node's status acknowledge into the
register copy, the body counter's reset and an expander gate's reset in a
partition, none of them in the lines that the derivative's patch changes.
The run took 29.5 minutes at four
threads, most of it in the deck's DRC and the mutants.

What failed or was not checked
------------------------------

- The own checks on the derivative's layout (scan shift, flat timing, digit
  skew, the clock tree, floorplan and layout, spares, final cells) are not
  yet written for this level; ``scripts/check_floorplan.py`` expects two
  buffers.
- The plan's six top chains of about 267 flops assumed fewer registers; with
  the write queue the chains hold 391 or 392 flops and 104, within the
  limit of 400.
- ``lock`` was not applicable: this folder has no locked copy to compare.
- No ``--release`` run was made.
