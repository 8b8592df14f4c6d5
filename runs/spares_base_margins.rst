Spares base: the grade partition's margins
==========================================

Release 1.3 signed off the 1.2 GHz grade partition (``kse_partition_1200``)
with two thin margins: 13.9 ps of setup at SS in functional mode, from
``res_tready`` into bank 1's read enable, and a static drop of 0.381 % of VDD
against its 0.4 % share, at a hold buffer beside bank 0's pins. Release 1.4
lays the grade out again with spare cells, and the new layout must keep at
least these margins. This part of the record reads both margins at their cause
in release 1.3's layout and gives the settings that the grade now adds.
Slack is in ps. Flow figures are the flow's own timer on extracted wires,
setup at SS and hold at FF. Sign-off figures are ``signoff run
signoff/kse_partition_1200.toml --only slack,ir`` unless a full run is named.

Setup into the banks' read enable
---------------------------------

``res_tready`` arrives 500 ps after the register at the mean clock arrival,
on the east edge, and decides the read enable of both banks, 50 um away on the
west edge. The same net drives the read clock gate's ``ENA`` and the bank's
``ren_in``, which is checked against ``rclk`` behind that gate with 50 ps of
setup and 50 ps of hold. The path therefore has a window. At SS it must reach
``ren_in`` within about 215 ps of the port's edge, and at FF it must not reach
it in under about 85 ps (the bank's hold time, 8 ps of hold uncertainty, and
27 ps by which ``rclk`` trailed the reference register at FF). A hold buffer
that adds 1 ps at FF adds about 2.1 ps at SS, so every ps of hold padding on
``ren_in`` costs twice as much setup. In release 1.3 the padding took most of
the window (sign-off, func, SS):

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

The read gates left their pins. Placement puts each bank gate on the macro pin
that it drives, and the clock tree stage taps it through a buffer placed
beside that pin. The repair that follows in the same stage then moved bank 0's
read gate from (11.718, 44.010) to (27.972, 51.030) and bank 1's from
(11.718, 77.760) to (23.544, 74.250), towards their enable logic, so that
the clock went from the tap beside the pin out to the gate and back to
``rclk``. That wire delays ``rclk`` by about 8 ps at every corner, which
costs setup at SS and, because the registers' clock paths scale with the
corner and the wire does not, leaves ``rclk`` late at FF (+5.8 ps against the
registers' mean for bank 0). The grade now sets ``accumulator_gates_fixed``,
and the clock tree stage fixes the four bank gates where they are once they
are tapped. On release 1.3's own placement this alone moved the required time
at ``ren_in`` 8.4 ps earlier at FF and 8.6 ps earlier at SS, which widens the
window by about 9 ps at SS.

The repair pads more hold than it is asked for. With ``-hold_margin 5`` it
also keeps slack in hand at ends that already meet the margin. In release 1.3
the clock tree stage found 205 ends under the margin and put in 354 hold
buffers, and the route stage found 3 and put in 145 more. The trim took 124
of the 500 back and 376 stayed, 157 of them within 6.6 um of the banks' pin
edge. On the port paths (``res_tready`` to ``ren_in``, the core ``scan_in``
ports to the chain heads) the padding beyond the margin turned straight into
lost setup. A trial with
the strap below alone ended at +10.4 ps in sign-off, from ``scan_in[7]``, with
20.1 ps of hold at FF where 5 ps were asked. The grade now sets
``hold_missed_only``, and the clock tree and route stages, the trim and the
ECO then give the repair the router's own option that pads only the ends that
miss (``PNR_HOLD_MISSED_ONLY`` in ``tools/tools.mk``). The grade also raises
``hold_margin`` to 7 ps. Once no padding is in hand, detailed routing takes
0.5 to 6.6 ps from the worst hold at FF (in 18 trials), often on the long
``res_tready`` nets. The 2 ps cover part of that. With a margin of 5 ps the
final hold came out at 1.0 to 1.1 ps.

The ECO stage pads hold where routing left it below zero. In one trial it
mended 2.5 ps at ``ren_in`` by sizing the buffer that drives the 50 um wire
to it from BUFx6f in SLVT down to BUFx2 in RVT, and setup fell from 25.0 to
5.2 ps. The grade now sets ``eco_setup_margin`` to 10 ps, which the ECO gives
its hold repair as ``-setup_margin``. On the same routed layout the ECO then
put in two buffers and left 12.4 ps of setup.

Static drop beside the banks
----------------------------

The banks stand on the west edge with a halo of 2.16 um on their pin side, so
the rows beside them start at x = 11.664 um. The core grid's M5 straps fall
every 4.32 um, and the macro grid takes out the one at 10.2 um that lies in
the halo. Each row beside the banks was therefore fed from its first strap at
14.53 um, and its first 2.9 um hung off the 18 nm M1 and M2 rails. The worst
drop was at the end of such a row, and the current came mostly from a clock
leaf buffer, not from the hold buffers around it:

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
``accumulator_edge_straps``, and the floorplan adds one more strap pair to the
core grid, its first strap's centre 0.12 um past the halo (VSS at 11.72 um,
VDD at 11.91 um). Each strap takes 165 stacks down to the rails. The worst
drop beside the banks fell from 2.67 to 1.12 mV, and the block's worst moved
to a clock leaf buffer in the core. Without the straps the margin depends on
where the clock leaf buffers land: release 1.3's settings on a second
placement (density 0.875) reached 0.399 % at ``clkbuf_leaf_16_clk``
(12.15, 22.95), at the start of a row beside bank 0.

At 833 ps there are more hold buffers beside the banks than at 943 ps (157
against 116) because synthesis at 833 ps left 82 of the 128 write data pins one
gate behind a register, against 26 at 943 ps. Most of those ends took two
buffers, and 93 hold buffers sat on ``wdata_in`` against 15. With the padding
limited to the ends that miss, the new layout has 125 hold buffers, 78 of them
beside the banks and 26 on ``wdata_in``.

What was run
------------

Every layout was built from release 1.3's synthesized partition
(``build/synth_1200/kse_partition/synth.v``, unchanged) with ``make
grade-flow-flow-partition`` and four threads. You get the signed-off layout
again with that command on the commits of this record, and its stages match
m_2's byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Count
     - Time each
   * - partition flow, whole, from the clock tree stage on a copied
       placement, or the ECO stage alone
     - 34
     - 0.5 to 2.2 min
   * - ``signoff run --only slack,ir`` (m_1 to m_5)
     - 5
     - 3.9 to 4.6 min
   * - full ``signoff run`` on m_2's layout (m_full)
     - 1
     - 18.3 min

Results
-------

The table gives sign-off's figures. Runs at density 0.875 and 0.885 place the
same netlist with the placer's density moved from 0.88, as a stand-in for the
disturbance that the spare cells will bring. They were made with a local
change to the grade settings that is not part of the commits.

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

Hold in shift mode equals hold in functional mode in every run. In m_2 the
worst setup path is ``res_tready`` to bank 0's read gate ``ENA`` at 19.3 ps,
and ``ren_in`` follows at 20.7 ps, with one hold buffer of 32.6 ps ahead of
the fork and the gate tapped straight on the tree:

.. code-block:: text

      1    0.5898    0.0108    0.0326    0.8434 v hold945/Y (BUFx2_ASAP7_75t_R)
      2    9.6622    0.0482    0.0394    0.8828 v remap869/Y (AO21x2_ASAP7_75t_SL)
      1   14.4937    0.0376    0.0343    0.9172 v rebuffer156/Y (BUFx4f_ASAP7_75t_SL)
                     0.0355    0.0103    0.9275 v g_bank[0].u_bank.u_macro/ren_in (fakeregfile_128x64)
      1   25.4147    0.0385    0.0296    1.0256 ^ g_bank[0].u_bank.u_read_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                     0.0293    0.0026    1.0282 ^ g_bank[0].u_bank.u_macro/rclk (fakeregfile_128x64)
                                         0.0207   slack (MET)

The full sign-off of m_2's layout (``build/signoff/m_full``) passed in
18.3 min, 29 checks passed and five not applicable. It reads 21.72 mW on the
sustained workload (release 1.3: 21.79 mW) and 2,475.6 um2 of cells (release
1.3: 2,507.7 um2).

The flow's own figures over five placements show the spread that a change of
placement brings. The worst setup moves between the port paths, the adders'
sums and the scan outputs from one placement to the next:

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
output ports at 42.7 ps and the worst setup at 23.0 ps.

What did not work
-----------------

- The straps alone (m_1) fixed the drop but not setup. The new placement put
  20.1 ps of hold at FF on ``scan_in[7]``'s chain head and left it 10.4 ps of
  setup in sign-off.
- ``-setup_margin 20`` in the route stage's repair, with the default hold
  repair and the gates fixed, ended with 512 hold buffers, 16.5 ps of setup
  and 4.8 ps of hold in the flow.
- ``-setup_margin 10`` in both the clock tree and route stages pushed the
  routed layout's hold at FF to -1.5 ps. The ECO's default hold repair then put
  in 222 buffers and took setup from 32.1 to 11.2 ps.
- ``-setup_margin 10`` in the route stage alone gave 22.0, 11.3, 23.3, 20.9
  and 25.0 ps over the five placements (the last before its ECO), no better
  at the low end than without it, and was dropped.
- An ECO floor that padded every end under 4 ps after routing sized the
  buffer in front of bank 1's ``ren_in`` from BUFx6f down to BUFx2 and left
  4.5 ps of setup. With ``-setup_margin 15`` it could not mend ``ren_in`` in
  three rounds, and the stage stopped.
- The router's option that bars smaller sizes did not stop that resize in the
  ECO.
- Padding only the ends that miss, at a margin of 5 ps, left 1.0 to 1.1 ps of
  hold after routing.
- The hold cells of the kit (HB1xp67 to HB4xp67) would put the same delay
  into fewer cells, but the project's cell list bars them (drive below x1),
  and they were not tried.

Open items
----------

- Hold at FF in sign-off was 3.9 and 4.7 ps on the two moved placements,
  under release 1.3's 5.6 ps. Release 1.3's settings gave 2.2 ps on one of
  them. These changes do not widen hold, which stays thin on the port paths.
- None of these layouts holds spare cells. The spares are placed after global
  placement, so they move the cells that the clock tree stage and the repairs
  then work on, as the density trials do. The straps come before them.
- The grade's top was not laid out again on the new partition views.
- ``make release-sums`` was not run. Every new setting defaults to the
  1.06 GHz grade's behaviour.
