Hand-off set, first run
=======================

``make handoff handoff-check handoff-check-test`` was run on the build of
the clean-checkout sign-off of commit ``8145e0e`` (both levels SIGNOFF PASS,
``build/signoff/*/report.json``), from commit ``3f46112`` with a clean tree.
Built from the seeded layouts, the set took 26 s. The final run of the three
targets took 5.0 minutes on four threads, most of it the check (97 s) and
its test, which runs the check twice.

What was built
--------------

``build/handoff/`` holds 31 files and ``MANIFEST.rst``. The GDS of both
levels is byte-identical to the GDS that sign-off read, and so are the
partition's abstract and timing views that the top's sign-off read.

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - GDS
     - 26.1 MB, ``fakeregfile_128x64`` an empty cell
     - 48.1 MB, ``fakeram7_2048x39`` and ``fakeregfile_128x64`` empty cells
   * - LEF abstract
     - 60.804 x 91.260 um, 135 pins
     - 199.260 x 199.260 um, 393 pins (new)
   * - Liberty, SS, TT and FF
     - 133 pins
     - 391 pins (new)
   * - Netlist, SPEF at each corner, SDC for ``func`` and ``shift``
     - yes
     - yes
   * - Chain list, cell report of the final netlist
     - yes
     - yes, and the bump sites

The cell-list script and the approved list it derives (``approved.txt``,
``dont_use.txt``, ``cells.tsv``) are in ``build/handoff/cells/``.

Causes and fixes
----------------

**Parasitics.** The first read-back took the flow's SPEF and gave the
partition's setup at SS as +30.1 ps against sign-off's +36.3 ps. The flow's
extraction has 21.68 pF of wire in the partition, while sign-off reports
19.95 pF. An extraction of the final DEF with the platform's ``setRC.tcl``
and rules (``scripts/handoff_extract.tcl``) gives 19.95 pF, and the same
slack as sign-off to 0.01 ps. The set now carries that extraction at every
corner. Without ``setRC.tcl`` the total was the same but the wires were cut
into other segments (124,813 against 162,472), which moved slack by 2 ps.

**Reference registers.** The router's timer read the top's worst hold at SS
as +23.0 ps, on ``ring_in_data[6]`` into ``u_ring.n_low[6]``, where sign-off
reads +34.7 ps on another path. The port delays count from a reference
register, and that timer does not remove the clock path that the reference
register shares with the capturing one. The open timer reads the same path
at +38.2 ps, so the read-back times the set there.

**Scan controls in shift.** Sign-off times each mode with the case
analysis of its own constraints, so in shift it holds ``scan_en`` and
``scan_mode`` at 1 (``set_case_analysis 1`` on both ports in
``timing/shift/*/effective.sdc`` of each level). The ``[[inserted]]`` entry
of ``signoff/*.toml``, which holds both at 0, serves the netlist comparison,
the gate-level runs and the mutants, not timing. This run held both ports at
0 after reading each SDC and compared those figures with sign-off's. They
agreed only because, held at 0, the open timer still clocks every register
and finds the same worst paths. The figures of the SDC as written were kept
beside them, and were wrong in shift (section Third run).

**Port drivers.** The timer writes each ``set_driving_cell`` with the
library of its first corner. The SDC script drops that option, so that each
corner takes its own ``BUFx2_ASAP7_75t_R``.

Read-back against sign-off
--------------------------

Worst slack in ps. Sign-off's figures are ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` of its reports. "As written" is the shift SDC
with its own case analysis (``scan_en`` and ``scan_mode`` at 1), which is not
judged.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup: sign-off, read back
     - Hold: sign-off, read back
     - Shift as written, setup and hold
   * - partition, ``func``, SS
     - +36.31, +36.31
     - +15.77, +16.89
     -
   * - partition, ``func``, FF
     - +167.10, +167.21
     - +9.06, +9.06
     -
   * - partition, ``shift``, SS
     - +564.56, +564.56
     - +15.77, +16.89
     - +700.98, +38.18
   * - partition, ``shift``, FF
     - +770.29, +770.29
     - +9.06, +9.06
     - +830.84, +12.62
   * - top, ``func``, SS
     - +82.79, +83.50
     - +34.73, +34.73
     -
   * - top, ``func``, FF
     - +269.24, +268.75
     - +11.10, +11.10
     -
   * - top, ``shift``, SS
     - +581.63, +581.64
     - +34.73, +34.73
     - +581.64, +37.60
   * - top, ``shift``, FF
     - +762.64, +762.64
     - +11.10, +11.10
     - +762.64, +12.14

The largest gap is 1.12 ps (partition hold at SS, on ``grp_digit[5]``), within
the 2 ps that the check allows. Each LEF and Liberty file loaded without an
error, every file matched its digest and every port of both levels has a
``-min`` and a ``-max`` delay in both SDC files.

Top on the partitions' views against flat timing
------------------------------------------------

The top read back on the partitions' views is compared, with the worst path
between the partition's own registers, with ``build/timing/flat`` (the
seeded ``make flat-timing`` results, not rerun). Ports of the partition are
left out on its side, because their budgets stand in for the top.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup: views, flat, gap
     - Hold: views, flat, gap
   * - ``func``, SS
     - +36.31, +30.13, -6.18
     - +34.73, +17.14, -17.59
   * - ``func``, FF
     - +268.75, +261.35, -7.40
     - +9.06, +7.31, -1.75
   * - ``shift``, SS
     - +564.56, +554.40, -10.16
     - +34.73, +17.14, -17.59
   * - ``shift``, FF
     - +762.64, +760.51, -2.13
     - +9.06, +7.31, -1.75

The margins are 16 ps for setup and 21 ps for hold. Flat timing reads the
flow's own parasitics, which account for the setup gaps at SS (on them the
partition alone read +30.13 in ``func`` at SS, as flat does). Its timer
keeps the shared clock path of the reference register, which gives the hold
gap at SS: flat's worst hold is the ring input ``ring_in_data[6]``, 15.2 ps
below the open timer's reading, while the worst path between registers,
``u_body.g_body_entry[1].entry_data[128]`` to ``u_issue.grp_last``, reads
+32.59 flat and +34.73 on the views. Each margin is the larger of these
causes plus 5 ps for the views' own error (4 to 6 ps of hold inside a block,
as ``signoff help closing`` reports), rounded up.

Test
----

``make handoff-check-test`` passed both cases:

.. code-block:: none

   handoff test: dropped set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_coeff[1].u_expander.state[140]$_DFF_P_/CLK}]
   PASS missing_budget: handoff check: FAIL: .../kse_partition/kse_partition.func.sdc: grp_digit[0] has no input delay -min
   PASS missing_file: handoff check: FAIL: .../assens_kse/assens_kse_FF.lib not found

The timer's own ``check_setup -no_input_delay`` did not see the missing
``-min`` line, so the check compares the SDC with the ports of the netlist.

Not checked
-----------

- Timing at TT is not read back; the TT views are only loaded.
- The partition's timing views were written by the flow on its own
  extraction, before this run. The top's views and both SDC files use the
  hand-off extraction.
- The GDS is checked by digest and for its empty cells only. The top's new
  abstract is not compared with its GDS, and no view is checked against
  power or IR figures.
- The shift SDC as written (scan enable at 1) was timed but not judged,
  and on the kit's libraries it left every register behind a clock gate
  untimed (section Third run).
- Flat timing was not rerun, so the comparison rests on the seeded results,
  which read the flow's extraction.

Second run, views on the same extraction
----------------------------------------

The partition's timing views and every corner's parasitics file of both
levels were then moved to the extraction that the hand-off set carries, so
flat timing, the views and the read-back all read the same wires. The
flow's own extraction no longer stands behind any gap, and the setup margin
came down to 12 ps: the router's timer read the top's setup up to 6.4 ps
away from sign-off's (shift, FF, in ``runs/eco_first_run.rst``), plus 5 ps
for the views, rounded up. The hold margin stays at 21 ps.

``make handoff-check`` after the sign-off runs of both levels at commit
``4426bcf`` (the top with ``--record``), 2026-12-26: every figure came
within 1.12 ps of sign-off's, and the top on the views against flat timing:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup: views, flat, gap
     - Hold: views, flat, gap
   * - ``func``, SS
     - +36.31, +35.69, -0.62
     - +30.57, +26.06, -4.51
   * - ``func``, FF
     - +266.11, +260.99, -5.12
     - +9.06, +9.06, 0.00
   * - ``shift``, SS
     - +536.88, +536.83, -0.05
     - +30.57, +26.06, -4.51
   * - ``shift``, FF
     - +739.79, +739.76, -0.03
     - +9.06, +9.06, 0.00

The constraints as written, with the scan controls high in shift, gave
the partition +12.62 ps and the top +12.08 ps of hold at FF in shift, and
the check now fails on a negative figure there.

Third run, scan controls high
-----------------------------

The constraints as written gave the partition +12.62 ps of hold at FF in
shift, where sign-off gives +9.06 ps on the SI pin of
``g_coeff[0].u_expander.state[27]``. The two runs differ only in the
sequential libraries. In the kit's libraries each ``ICG*`` cell has three
arcs from CLK to GCLK: a fall arc when ``(ENA) + (!ENA * SE)``, a fall arc
when ``(!ENA * !SE)``, and an unconditional arc for both edges. The timer
disables an unconditional arc while a conditional arc between the same pins
evaluates to 1, which the first condition always does with SE at 1. Only
the fall arc is then left, so no rising clock edge passes a gate, and every
register behind one goes untimed without a warning. The timer still lists
the clock on those pins, and ``report_disabled_edges`` shows it:

::

    g_coeff[0].u_expander.u_state_gate.u_icg CLK GCLK constant SE=1
    g_coeff[0].u_expander.u_state_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1

``scripts/handoff_liberty.py`` now derives the sequential libraries of the
kit for SS and FF into ``build/handoff_liberty`` with that ``when`` dropped
from the first fall arc of every gate, and fails unless it finds the arc in
all 10 gates of a file. The check reads them in every session and compares
the constraints as written with sign-off, in both modes, since that is what
sign-off times. It no longer holds the scan controls at 0. Each session
also counts the registers, the register clock pins at which either edge of
a clock is missing, and the timed setup and hold endpoints, and fails on an
unclocked register or on fewer timed endpoints than registers.

``make -o handoff handoff-check`` was run on release 1.0's set, with
``HANDOFF_SIGNOFF_DIR`` at sign-off's reports of that release, so that the
set was read as built and not rebuilt from later sources. It passed in
91 s. Hold at FF in shift:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Kit's libraries
     - Corrected libraries
     - Endpoints timed, hold (setup)
     - Registers, unclocked
   * - ``kse_partition``
     - +9.06
     - +12.62 (``u_ctrl.w_count[2]`` SI)
     - +9.06 (``state[27]`` SI)
     - 1,003 (1,006) before, 5,879 (5,879) now
     - 2,792, 2,368 before, 0 now
   * - ``assens_kse``
     - +10.23
     - +12.08
     - +10.23 (``u_body.g_body_entry[1].entry_data[50]`` SI)
     - 2,483 (2,484) before, 4,084 (4,085) now
     - 1,841, 734 before, 0 now

Every other figure of both levels, in both modes at SS and FF, came within
1.12 ps of sign-off's as before (the partition's hold at SS, on
``grp_digit[5]``), and the top on the views within 5.12 ps of flat timing.
The kit's libraries also moved the partition's setup in shift, to +700.98 ps
at SS against sign-off's +564.56 ps. With the corrected libraries the
functional figures are those of the second run.

``make handoff-check-test`` runs the check once more with the kit's own
libraries, and it fails as it should:

.. code-block:: none

   PASS kit_liberty: handoff check: kse_partition_shift_FF FAIL: 2368 registers have no clock
   | kse_partition | shift | FF | hold | +9.06 | +12.62 | +3.56 | 2,792 | 1,003 | 2,368 | FAIL |

At the top the kit's libraries leave more endpoints timed (2,483) than there
are registers (1,841), so only the count of unclocked registers catches it
there. Flat timing runs in the router's timer on the kit's libraries and was
not rerun. Its shift figures agree with sign-off's within 0.05 ps, so it
clocks the gated registers, but it does not count them.
