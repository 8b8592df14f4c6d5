1.2 GHz grade: closure runs
===========================

The grade lays out release 1.2's function at 833 ps: the partition from
``rtl/`` and the top from ECO 1's patched copy, with the grade's own
constraints and settings (``flow/grade_1200/``). This record follows the
runs that decided something, from the first synthesis at 833 ps to the
layouts that were signed off. Slack is in ps. Flow figures are the flow's own
timer on extracted wires at SS (setup) and FF (hold); sign-off figures are
``signoff run`` on ``kse_partition_1200`` and ``assens_kse_1200``.

The released netlists miss 833 ps by 70.7 ps in the partition and 57.6 ps in
the ECO'd top (runs/grade_1200_first_pass.rst). Synthesis at 833 ps from the
same RTL, at 0.4% more cell area, was the lever that closed most of that: it
rebuilt the lanes' and adders' sums for the shorter period. Every later run
changed the layout only. The signed-off layouts hold 0.6% SLVT cells in the
partition and 1.1% at the top, the bank clock gates among them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition setup / hold
     - Top setup / hold
     - Outcome
   * - grade-layout-1
     - synthesis at 833 ps, 1.06 GHz settings
     - ECO stage stopped, hold -5.5 at FF
     - not run
     - chain heads need hold buffers that setup can't pay for; a bank gate's clock pin at 82.1 ps slew
   * - grade-layout-2
     - core scan ports 600 ps outside, bank gate taps at most 45 ps slew
     - flow +1.4 / +7.8, sign-off +1.7 / +7.2
     - flow +32.2 / +9.1
     - worst path res_tready to a bank's read clock gate, in the RVT gate's setup time
   * - grade-layout-3
     - bank clock gates in SLVT
     - flow +21.3 / +7.0, sign-off +21.3 / +6.2
     - flow +28.6 / +11.6, sign-off +32.9 / +12.0
     - clock-tree check: bank 1's rclk and wclk 38.1 ps apart at SS
   * - grade-layout-4
     - bank gate taps within 45 um, five buffer sizes
     - flow +16.0 / +5.6
     - flow +39.6 / +8.3
     - skew 24.2 ps; drop-in check: 138 of 393 top pins in place
   * - grade-layout-5
     - the top's pins taken from the 1.06 GHz top's floorplan
     - as grade-layout-4
     - flow +26.3 / +9.3
     - drop-in check passes; signed off (see below)

Chain heads in the first partition
----------------------------------

The first routed partition stopped in its ECO stage with hold at FF still
at -5.5 ps after three rounds. Every failing endpoint was the first flop of a
core scan chain, fed from its ``scan_in`` port, and each of those paths also
had little setup at SS in functional mode:

.. code-block:: text

   endpoint (from a core scan_in port)                 setup SS   hold FF
   g_coeff[0].u_expander.restart_state[275]/SI           +29.5      -8.4
   g_coeff[0].u_expander.restart_state[231]/SI           +23.8      -5.5
   g_coeff[0].u_expander.iv_held[4]/SI                   +12.4      -2.1
   g_coeff[0].u_expander.state[272]/SI                    +6.6      +1.7

The router's repair reported that six hold misses would take setup slack it
could not win back. At 943 ps the same ports had 650 ps outside, derived from
the top's 40% of the period (377 ps) and 250 ps of way to the top's south
edge. The top's share follows the period, so at 833 ps the same rule gives
333 + 250 ps, rounded up to 600 ps. With 600 ps the chain heads have 50 ps
more setup, the repair buffered them, and grade-layout-2 ended with hold at
+7.8 ps at FF and nothing to repair in its ECO stage. The grade's sign-off
configuration gives the scan ports the same 0.60 ns (doc/constraints.rst,
section 1.2 GHz grade).

The same run showed 82.1 ps of slew at ``g_bank[1].u_bank.u_read_gate.u_icg/CLK``.
The banks' clock gates are tapped on the tree by their arrival alone, and this
one was tapped straight on a net 19 um away. The tap now rejects a choice
above ``clock_tap_max_slew`` (45 ps at placement) where the settings give
one, and the gate was tapped through a BUFx6f at 20.9 ps. The 1.06 GHz
settings give no bound.

Bank read gates
---------------

In grade-layout-2 the partition's worst path at SS in sign-off was
``res_tready`` to ``g_bank[0].u_bank.u_read_gate.u_icg/ENA`` at +1.7 ps. The
port has 500 ps outside and the path passes four gates into the clock gate,
whose RVT setup time at SS is 138 ps. The banks' gates are sized by the flow
(``clock_gate_cell``), and the grade sizes them as ICGx8DC in SLVT, which has
the same footprint. In grade-layout-3 the same path reads +21.3 ps in
sign-off, the partition's worst.

Bank clock skew
---------------

grade-layout-3's clock-tree check failed on the partition: bank 1's write
clock arrived at 203.7 ps and its read clock at 241.8 ps at SS, 38.1 ps apart,
against the 30 ps aim. At placement the taps had been chosen within -12.5 and
+11.1 ps of the registers' mean, from only 7 candidates each. With a reach of
45 um and five buffer sizes (BUFx2 to BUFx8) each gate had 25 to 51
candidates, all four taps landed within 8.6 ps of the mean at placement, and
the routed tree's skew is 24.2 ps at SS (macro pins 213.9 to 232.3 ps,
registers 208.1 to 230.6 ps). No useful skew is used in either level.

Top pins
--------

The grade's top first placed its pins from its own netlist, as the 1.06 GHz
flow does: the groups stood on the same stretches of the spine's edges, but
in another order within them, and the drop-in check found 138 of 393 pins in
place. The grade's settings now name the 1.06 GHz top's floorplan, and the
floorplan stage places all 391 signal pins shape for shape as it has them.
The drop-in check then passes on outline, pins, pin order and bump map at
both levels.

Scan inversions
---------------

The own scan check failed on the grade partition's chains 0 and 1: 269
inversions on the way against 265 stated at stitching. The layout's timing
repair had put two inverter pairs on each chain's scan path. The scan shift
test shifts both chains through with the stated polarity, so the check now
judges polarity and names the added pairs, and fails an odd difference.

Not done
--------

No run tried useful skew, placement regions for the critical stages, or a
second synthesis script; none was needed once the layouts met 833 ps. The
first-pass record's SLVT trials were not used on the grade's netlists.
