Spared base of the 1.2 GHz grade
================================

The base is release 1.3's 1.2 GHz grade laid out again with spare groups,
8 in the partition and 13 at the top (design plan, section Release 1.4:
spare cells and ECO 2), and with the grade partition's margin settings
(section Margins below). Synthesis is unchanged, and both levels hold the
same synthesized netlists as release 1.3 (14,748 and 6,241 cells). Both
levels were signed off with ``signoff run --record`` on
``kse_partition_1200`` and ``assens_kse_1200``. The partition passed 29
checks and the top 30, and both gave SIGNOFF PASS. Release 1.3's figures
are those of its clean-clone release build. Slack is in ps.

The first base, laid out with the spares alone and release 1.3's settings,
passed sign-off with +18.5 ps of setup at SS and a static drop of 0.334% in
the partition, and +24.9 ps of setup at the top. The final base, with the
margin settings, gives +30.3 ps and 0.339% in the partition and +22.0 ps at
the top.

The base against release 1.3
----------------------------

Sign-off's slack, setup and hold, each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Partition, 1.3
     - Partition, base
     - Top, 1.3
     - Top, base
   * - func SS
     - +13.9 / +24.5
     - +30.3 / +28.3
     - +36.4 / +26.4
     - +22.0 / +27.4
   * - func TT
     - +84.5 / +14.1
     - +87.8 / +16.2
     - +129.8 / +17.1
     - +107.0 / +16.0
   * - func FF
     - +116.7 / +5.6
     - +118.9 / +4.7
     - +166.6 / +7.6
     - +152.0 / +9.6
   * - shift SS
     - +495.9 / +24.5
     - +502.3 / +28.3
     - +419.3 / +26.4
     - +427.8 / +27.4
   * - shift TT
     - +610.9 / +14.1
     - +611.7 / +16.2
     - +559.9 / +17.1
     - +565.3 / +16.0
   * - shift FF
     - +672.9 / +5.6
     - +674.1 / +4.7
     - +626.5 / +7.6
     - +630.6 / +9.6

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Base
   * - partition, worst setup at SS
     - +13.9, ``res_tready`` to ``g_bank[1].u_bank.u_macro/ren_in``
     - +30.3, ``scan_in[3]`` to
       ``g_coeff[0].u_expander.iv_held[10]`` (SI)
   * - partition, worst hold at FF
     - +5.6, ``res_tready`` to ``g_bank[0].u_bank.u_macro/ren_in``
     - +4.7, the same path
   * - top, worst setup at SS
     - +36.4, ``m_res_tready`` to ``u_result.queue_count[0]``
     - +22.0, ``s_body_tdata[7]`` to ``u_body.beat_data[7]``
   * - power, partition and top (goals 23.0 and 102.0 mW)
     - 21.79, 93.99 mW
     - 21.71, 93.62 mW
   * - partition static drop, VDD and VSS (share 0.4%)
     - 0.381% at ``hold1113`` (11.853, 25.11), 0.349%
     - 0.278%, 0.339% at ``clkbuf_0__02977_`` (41.85, 25.92)
   * - top static drop, VDD and VSS (share 1.6%)
     - 0.745%, 1.004%
     - 0.743%, 1.001%
   * - partition utilization at the floorplan, routed (not judged)
     - 56.04%, 59.23%
     - 56.41% with the spares, 59.12%
   * - synthesized cells, partition and top
     - 14,748, 6,241
     - 14,748, 6,241
   * - placed cells, partition and top
     - 15,885, 8,797
     - 15,833, 9,383
   * - hold buffers, partition and top
     - 376, 940
     - 165, 939
   * - placed cell area, partition and top
     - 2,507.7, 1,354.0 um2
     - 2,502.0, 1,438.6 um2
   * - spare groups, partition and top
     - none
     - 8 (136 cells, 19.36 um2), 13 (221 cells, 31.46 um2)
   * - wire, partition and top
     - 102.5 mm, 99.5 mm
     - 101.8 mm, 102.2 mm
   * - clock skew (sign-off's figure) and largest clock slew at TT, partition
     - 22.5, 35.8 ps
     - 23.3, 34.2 ps
   * - clock skew (sign-off's figure) and largest clock slew at TT, top
     - 15.2, 30.6 ps
     - 18.7, 34.6 ps

The utilization at the floorplan is the floorplan check's figure. The spare
checks of both levels pass (12 checks on the partition, 13 at the top):

.. code-block:: text

   SPARES PASS area: 2.420 um2 a group, 19.362 um2 in all
   SPARES PASS 30 um rule: 2790 of 2790 registers within 30 um of a spare group, centre to centre,
     farthest g_coeff[0].u_expander.restart_state[276]$_DFF_P_ at 24.408 um from group 02
   SPARES PASS area: 2.420 um2 a group, 31.464 um2 in all, at most 40.000 um2
   SPARES PASS 30 um rule: 1839 of 1839 registers within 30 um of a spare group, centre to centre,
     farthest u_result.g_queue_entry[3].entry_data[55]$_DFF_P_ at 21.870 um from group 07
   SPARES PASS ring reach: 2 groups (00, 01) within 30 um of the centre of 100 u_ring.* registers
     at (98.508 69.557), 2 needed

Flow changes
------------

The place stage of each level inserts the groups after global placement and
before repair, where the grade's settings name spare sites. The 1.06 GHz
grade names none, so its flow does not insert any. In the partition the
insertion kept the worst path from ``res_tready`` clear, from (56.16,
60.27) to (61.72, 66.28) um, which had +19.7 ps at placement. The six
partition groups at named sites stood within 0.13 um of their aims, and
groups 06 and 07, placed for reach, 1.85 and 1.90 um from theirs. At the top
group 11 stood 7.71 um from its aim, groups 10, 03 and 12 between 1.57 and
2.26 um, and the rest within 0.15 um. The stitch leaves every ``spare_*``
flop out of the chains.

The top has two groups more than the first base had. The insertion added
groups 11 and 12 for the reach of ``u_ring.ring_out_data[7]`` and
``u_ring.ring_out_valid``, which lay beyond reach of the first eleven
groups in this placement.

Checks for spares
-----------------

- The timer checks (flat timing, the clock-tree check and the parasitic
  check of the ECO rounds) list each open spare output as a driver without
  parasitics, and excuse it only when it is a ``spare_*`` pin with no net.
  Flat timing also excuses the warnings of ``check_setup`` that name only
  spare flops' clock pins as unclocked. The clock-tree check counts a
  spare flop's clock pin on its group's low tie apart and stops on any other
  register clock pin off the trees.
- The scan check holds every spare flop out of the chains, with CLK, D, SI
  and SE on its own group's low tie, and counts the other scan flops as
  before. ``make grade-check-scan-test`` shows it failing on the partition's
  layout with a spare flop untied.
- The floorplan check counts the spares in the partition's utilization at
  the floorplan, and the spare check judges groups, places, ties and reach
  (design review, R1.4-2).

Margins
-------

Release 1.3 signed off the grade partition with two thin margins: 13.9 ps
of setup at SS in functional mode, from ``res_tready`` into bank 1's read
enable, and a static drop of 0.381% of VDD against its 0.4% share, at a
hold buffer beside bank 0's pins. The base must keep at least these
margins. This section reads both at their cause in release 1.3's layout and
gives the settings that the grade adds. Flow figures are the flow's own
timer on extracted wires, setup at SS and hold at FF. Sign-off figures of
the trials are ``signoff run signoff/kse_partition_1200.toml --only
slack,ir``.

Setup into the banks' read enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``res_tready`` arrives 500 ps after the register at the mean clock arrival,
on the east edge, and decides the read enable of both banks, 50 um away on
the west edge. The same net drives the read clock gate's ``ENA`` and the
bank's ``ren_in``, which is checked against ``rclk`` behind that gate with
50 ps of setup and 50 ps of hold. The path therefore has a window. At SS it
must reach ``ren_in`` within about 215 ps of the port's edge, and at FF it
must not reach it in under about 85 ps (the bank's hold time, 8 ps of hold
uncertainty, and 27 ps by which ``rclk`` trailed the reference register at
FF). A hold buffer that adds 1 ps at FF adds about 2.1 ps at SS, so every
ps of hold padding on ``ren_in`` costs twice as much setup. In release 1.3
the padding took most of the window (sign-off, func, SS):

.. code-block:: text

                               0.5000    0.7397 v input external delay
      1    0.5802    0.0082    0.0177    0.8003 v hold1543/Y (BUFx3_ASAP7_75t_SL)
      2    9.0979    0.0194    0.0230    0.8887 v rebuffer155/Y (BUFx6f_ASAP7_75t_SL)
      1    5.2280    0.0346    0.0516    0.9404 v hold981/Y (BUFx2_ASAP7_75t_R)
                     0.0260    0.0005    0.9409 v g_bank[1].u_bank.u_macro/ren_in (fakeregfile_128x64)
      1   26.9750    0.0421    0.0240    1.0275 ^ g_bank[1].u_bank.u_read_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                     0.0355    0.0073    1.0348 ^ g_bank[1].u_bank.u_macro/rclk (fakeregfile_128x64)
                                         0.0139   slack (MET)

Two things in the layout narrowed the window.

The read gates left their pins. Placement puts each bank gate on the macro
pin that it drives, and the clock tree stage taps it through a buffer
placed beside that pin. The repair that follows in the same stage then
moved bank 0's read gate from (11.718, 44.010) to (27.972, 51.030) and bank
1's from (11.718, 77.760) to (23.544, 74.250), towards their enable logic,
so that the clock went from the tap beside the pin out to the gate and back
to ``rclk``. That wire delays ``rclk`` by about 8 ps at every corner. It
costs setup at SS and, because the registers' clock paths scale with the
corner and the wire does not, leaves ``rclk`` late at FF (+5.8 ps against
the registers' mean for bank 0). The grade now sets
``accumulator_gates_fixed``, and the clock tree stage fixes the four bank
gates where they are once they are tapped. On release 1.3's own placement
this alone moved the required time at ``ren_in`` 8.4 ps earlier at FF and
8.6 ps earlier at SS, which widens the window by about 9 ps at SS.

The repair pads more hold than it is asked for. With ``-hold_margin 5`` it
also keeps slack in hand at ends that already meet the margin. In release
1.3 the clock tree stage found 205 ends under the margin and put in 354 hold
buffers, and the route stage found 3 and put in 145 more. The trim took 124
of the 500 back and 376 stayed, 157 of them within 6.6 um of the banks' pin
edge. On the port paths (``res_tready`` to ``ren_in``, the core ``scan_in``
ports to the chain heads) the padding beyond the margin turned straight into
lost setup. The grade now sets ``hold_missed_only``, and the clock tree and
route stages, the trim and the ECO then give the repair the router's option
that pads only the ends that miss (``PNR_HOLD_MISSED_ONLY`` in
``tools/tools.mk``). The grade also raises ``hold_margin`` to 7 ps. Once no
padding is in hand, detailed routing takes 0.5 to 6.6 ps from the worst hold
at FF (in 18 trials), often on the long ``res_tready`` nets. The 2 ps cover
part of that. With a margin of 5 ps the final hold came out at 1.0 to
1.1 ps.

The ECO stage pads hold where routing left it below zero. In one trial it
mended 2.5 ps at ``ren_in`` by sizing the buffer that drives the 50 um wire
to it from BUFx6f in SLVT down to BUFx2 in RVT, and setup fell from 25.0 to
5.2 ps. The grade now sets ``eco_setup_margin`` to 10 ps, which the ECO
gives its hold repair as ``-setup_margin``. On the same routed layout the
ECO then put in two buffers and left 12.4 ps of setup.

Static drop beside the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks stand on the west edge with a halo of 2.16 um on their pin side,
so the rows beside them start at x = 11.664 um. The core grid's M5 straps
fall every 4.32 um, and the macro grid takes out the one at 10.2 um that
lies in the halo. Each row beside the banks was therefore fed from its
first strap at 14.53 um, and its first 2.9 um hung off the 18 nm M1 and M2
rails. The worst drop was at the end of such a row, and the current came
mostly from a clock leaf buffer, not from the hold buffers around it:

.. list-table::
   :header-rows: 1

   * - Rail (release 1.3)
     - Cells in the first 2.9 um
     - Of which the clock leaf buffer
     - Drop at the row end
   * - VDD at y = 25.11 um, bank 0
     - 26.9 uW
     - ``clkbuf_leaf_6_clk``, 20.8 uW
     - 2.67 mV, 1.25 mV past the strap at 15.5 um
   * - VDD at y = 62.37 um, bank 1
     - 32.5 uW
     - ``clkbuf_leaf_12_clk``, 22.0 uW
     - 2.23 mV

The median of these row ends drew 2.3 uW. The grade now sets
``accumulator_edge_straps``, and the floorplan adds one more strap pair to
the core grid, its first strap's centre 0.12 um past the halo (VSS at
11.72 um, VDD at 11.91 um). Each strap takes 165 stacks down to the rails.
In the trials the worst drop beside the banks fell from 2.67 to 1.12 mV.
Without the straps the margin depends on where the clock leaf buffers land.
Release 1.3's settings on a second placement (density 0.875) reached
0.399% at ``clkbuf_leaf_16_clk`` (12.15, 22.95), at the start of a row
beside bank 0. In the final base the worst drop lies at a clock buffer in
the core, ``clkbuf_0__02977_`` at (41.85, 25.92).

There are more hold buffers beside the banks at 833 ps than at 943 ps (157
against 116 in release 1.3), because synthesis at 833 ps left 82 of the 128
write data pins one gate behind a register, against 26 at 943 ps. Most of
those ends took two buffers, and 93 hold buffers sat on ``wdata_in`` against
15. With the padding limited to the ends that miss, the final base has 165
hold buffers in the partition in all.

Trials
~~~~~~

The trials placed release 1.3's synthesized partition without spares, with
``make grade-flow-flow-partition`` on four threads, from the clock tree
stage on a copied placement or the ECO stage alone where that sufficed (34
runs of 0.5 to 2.2 min). Runs at density 0.875 and 0.885 place the same
netlist with the placer's density moved from 0.88, as a stand-in for the
disturbance that the spare cells bring. They were made with a local change
to the grade settings that is not part of the commits. Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Run
     - Settings, placement
     - Setup func SS / TT / FF
     - Setup shift SS / TT / FF
     - Hold func SS / TT / FF
     - Drop VDD / VSS (%)
   * - release 1.3
     - release 1.3, 0.88
     - 13.9 / 84.5 / 116.7
     - 495.9 / 610.9 / 672.9
     - 24.5 / 14.1 / 5.6
     - 0.381 / 0.349
   * - m_1
     - straps only, 0.88
     - 10.4 / 76.6 / 110.7
     - 494.0 / 612.0 / 672.9
     - 31.8 / 20.5 / 6.2
     - 0.303 / 0.285
   * - m_2
     - new, 0.88
     - 19.3 / 88.5 / 120.2
     - 497.3 / 610.3 / 672.6
     - 24.7 / 12.2 / 6.1
     - 0.280 / 0.292
   * - m_3
     - new, 0.875
     - 23.0 / 91.5 / 120.5
     - 480.2 / 602.0 / 669.2
     - 25.9 / 15.7 / 4.7
     - 0.327 / 0.274
   * - m_4
     - new, 0.885
     - 18.8 / 85.3 / 118.2
     - 494.3 / 610.8 / 673.8
     - 22.3 / 11.2 / 3.9
     - 0.294 / 0.316
   * - m_5
     - release 1.3, 0.875
     - 26.1 / 82.7 / 115.2
     - 493.0 / 607.9 / 671.9
     - 30.1 / 16.9 / 2.2
     - 0.399 / 0.398
   * - final base
     - new, 0.88, with spares
     - 30.3 / 87.8 / 118.9
     - 502.3 / 611.7 / 674.1
     - 28.3 / 16.2 / 4.7
     - 0.278 / 0.339

Hold in shift mode equals hold in functional mode in every run. A full
sign-off of m_2's layout passed (29 checks, five not applicable) and read
21.72 mW on the sustained workload and 2,475.6 um2 of cells.

The flow's own figures over five placements show the spread that a change
of placement brings. The worst setup moves between the port paths, the
adders' sums and the scan outputs from one placement to the next:

.. list-table::
   :header-rows: 1

   * - Density
     - Release 1.3 settings: setup / hold / hold buffers
     - New settings: setup / hold / hold buffers
   * - 0.870
     - 15.9 / 5.3 / 381
     - 18.4 / 3.4 / 232
   * - 0.875
     - 23.1 / 1.4 / 283
     - 14.2 / 6.6 / 214
   * - 0.880
     - 16.0 / 5.6 / 376
     - 19.7 / 6.5 / 125
   * - 0.885
     - 16.4 / 5.6 / 464
     - 14.4 / 3.3 / 209
   * - 0.890
     - 13.1 / 8.2 / 404
     - 20.1 / 1.2 / 180

The flow reads the scan outputs more harshly than sign-off. At 0.875 its
worst path was ``scan_out[2]`` at 14.2 ps, where sign-off (m_3) found the
output ports at 42.7 ps and the worst setup at 23.0 ps. On the final base
the flow gives 25.3 ps of setup and 3.7 ps of hold, and sign-off 30.3 and
4.7 ps.

What did not work
~~~~~~~~~~~~~~~~~

- The straps alone (m_1) fixed the drop but not setup. The new placement
  put 20.1 ps of hold at FF on ``scan_in[7]``'s chain head and left it
  10.4 ps of setup in sign-off.
- ``-setup_margin 20`` in the route stage's repair, with the default hold
  repair and the gates fixed, ended with 512 hold buffers, 16.5 ps of setup
  and 4.8 ps of hold in the flow.
- ``-setup_margin 10`` in both the clock tree and route stages pushed the
  routed layout's hold at FF to -1.5 ps. The ECO's default hold repair then
  put in 222 buffers and took setup from 32.1 to 11.2 ps.
- ``-setup_margin 10`` in the route stage alone gave 22.0, 11.3, 23.3, 20.9
  and 25.0 ps over the five placements (the last before its ECO), no better
  at the low end than without it, and was dropped.
- An ECO floor that padded every end under 4 ps after routing sized the
  buffer in front of bank 1's ``ren_in`` from BUFx6f down to BUFx2 and left
  4.5 ps of setup. With ``-setup_margin 15`` it could not mend ``ren_in`` in
  three rounds, and the stage stopped.
- The router's option that bars smaller sizes did not stop that resize in
  the ECO.
- Padding only the ends that miss, at a margin of 5 ps, left 1.0 to 1.1 ps
  of hold after routing.
- The hold cells of the kit (HB1xp67 to HB4xp67) would put the same delay
  into fewer cells, but the project's cell list bars them (drive below x1),
  and they were not tried.

What failed on the way
----------------------

- The first own checks on the spared layouts stopped on the spare flops.
  The clock-tree check found 16 register clock pins off the trees in the
  partition and 22 at the top, and flat timing failed because
  ``check_setup`` listed their clock pins as unclocked. Both checks now
  count a tied spare flop clock apart, as above.
- The top's first insertion asked for two groups within reach of every ring
  node register and needed more than the 16 groups that fit in 40 um2,
  because the node's output stage sits by the ring ports, away from its
  register file. The rule now holds at the centre of the ring node's
  registers, and the insertion keeps one group within reach of every
  register.

Not run or open
---------------

- The partition's hold at FF is 4.7 ps in sign-off, under release 1.3's
  5.6 ps, on the same path from ``res_tready`` into bank 0's read enable.
  The margin settings do not widen hold, which stays thin on the port
  paths.
- The top's setup at SS is 14.4 ps below release 1.3's, on a new worst
  path from ``s_body_tdata[7]``, and the top holds 365 placed cells more
  than release 1.3 beside its 221 spares. Neither is analysed here.
- The grade's own checks and the 1.06 GHz grade's release sums were not run
  on these layouts for this record.
