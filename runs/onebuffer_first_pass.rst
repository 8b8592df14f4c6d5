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
against the goal of 84.5 mW. The four partitions count 79.68 mW and the
buffer 2.0 mW with its view's share, 81.88 mW of blocks. The top's own cells
take 2.32 mW, of which the clock tree's buffers are 0.83 mW, the body MAC
0.44 mW and the digit unit 0.25 mW. The static drop read 0.625% on VDD and
0.497% on VSS against the 1.6% share, both at ``u_part0``'s pins.

What failed or was not checked
------------------------------

- The bench, coverage, mutants, gatesim and the goals need the derivative's
  bench patch, which had not landed by onebuffer-signoff-2.
- The own checks on the derivative's layout (scan shift, flat timing, digit
  skew, the clock tree, floorplan and layout, spares, final cells) are not
  yet written for this level; ``scripts/check_floorplan.py`` expects two
  buffers.
- The plan's six top chains of about 267 flops assumed fewer registers; with
  the write queue the chains hold 391 or 392 flops and 104, within the
  limit of 400.
