Release 1.0
===========

Release 1.0 is commit ``34dc704``. It was signed off from a clean clone of
that commit, laid beside the project's own folder so that sign-off compared
the locked limits (``lock`` passed at both levels), with ``build/`` empty at
the start. The run used four threads a stage and a sign-off run, and began
on 2026-12-26 at 04:13 UTC.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: both levels from the sources to GDS, with the ECO
       stage, ``signoff run`` on the partition and then the top, and every
       own check with the hand-off read-back
     - SIGNOFF PASS at both levels, every own check passed
     - 39.8 min, 3.9 GB at most
   * - ``signoff run signoff/kse_partition.toml --release``
     - SIGNOFF PASS
     - 13.8 min
   * - ``signoff run signoff/assens_kse.toml --release``
     - SIGNOFF PASS
     - 17.5 min
   * - ``make handoff handoff-check``, after the release runs, so that the
       manifest names their reports
     - HANDOFF CHECK PASS
     - 1.8 min

Each time is the wall clock from the run's start or the previous step's line
in the run's status log to the step's own line. The hand-off step ran from
05:24:28 to 05:26:15 UTC, 1 min 47 s.

The verdict lines are in ``runs/excerpts/release_1_0/``: ``*_signoff.txt`` for the
runs of ``make signoff``, ``*_release.txt`` for the release runs and
``own_checks.txt`` for the own checks. ``signoff/pending`` is empty.

Figures
-------

Slack in ps, from the release runs, which equal those of ``make signoff``
and ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kse_partition``
     - ``assens_kse``
   * - setup, functional, SS / TT / FF
     - +36.3 / +131.2 / +167.1
     - +78.2 / +202.0 / +266.0
   * - setup, shift, SS / TT / FF
     - +564.6 / +700.0 / +770.3
     - +536.9 / +674.7 / +739.8
   * - hold, both modes, SS / TT / FF
     - +15.8 / +12.0 / +9.1
     - +30.6 / +19.0 / +10.2
   * - hand-off check, shift SDC as written, hold at FF (registers
       outside clock gates only)
     - +12.6
     - +12.1
   * - static IR drop, VDD / VSS (limit)
     - 0.389% / 0.348% (0.4%)
     - 0.90% / 1.23% (1.6%)
   * - die
     - 60.804 x 91.260 um, 5,549.0 um2 (goal at most 5,549)
     - 199.26 x 199.26 um, 39,704.5 um2 (goal at most 39,705)
   * - utilization at the floorplan, from the netlist
     - 55.93%
     - 82.73% of the core (spine rows 27.7%)
   * - utilization routed, fill left out (not judged)
     - 59.1%
     - 83.5% of the core
   * - cells synthesized / placed
     - 15,034 / 16,327
     - 6,162 / 8,533
   * - SLVT share of the final netlist
     - 0.9%
     - 1.8%
   * - power on the workload
     - 26.4 mW
     - 117.8 mW, partitions included
   * - coverage, lines / branches
     - 100% / 100%
     - 99.6% / 99.5%
   * - mutants, all / control
     - 90% / 95%
     - 93.3% / 95%
   * - excepted endpoints of those timed
     - 3,828 of 11,758
     - 260 of 8,170
   * - DRC and router violations
     - 0
     - 0

Flat timing of both netlists with every copy's parasitics gave setup
+35.7 ps at SS and hold +9.1 ps at FF in the functional mode. The group
broadcast reaches all four partitions in one cycle with at least +313.4 ps
of setup at SS and +75.2 ps of hold at FF, and the capture clocks spread
over 17.6 ps at SS. The partition's own power estimate is 15.31 mW at TT.

ECO stage
---------

The ECO stage found nothing to repair at either level, so the fill stage
started from the routed layout unchanged. From ``eco.rpt`` of each level:

::

    kse_partition                                assens_kse
    eco: nothing to repair                       eco: nothing to repair
    cells added 0, resized 0, moved 0,           cells added 0, resized 0, moved 0,
    removed 0, nets rerouted 0                   removed 0, nets rerouted 0
    func SS setup 30.1, hold 17.3                func SS setup 60.0, hold 33.1
    func FF setup 157.1, hold 9.1                func FF setup 257.9, hold 10.9
    limits: slew 0, capacitance 0, fanout 0      limits: slew 0, capacitance 0, fanout 0

Sign-off's ``frozen`` check, which compares each final layout with its
routed DEF, passed at both levels with no cell or net changed.

Hand-off set
------------

``build/handoff/`` holds 31 files and ``MANIFEST.rst``. Every worst setup
and hold slack that the set gives on its own came within 1.12 ps of
sign-off's, in both modes at SS and FF, and the top on the partitions'
views came within 5.1 ps of flat timing (margins 12 ps for setup and 21 ps
for hold, ``runs/handoff_first_run.rst``).

Shift timing
------------

Sign-off timed the shift mode with ``scan_en`` and ``scan_mode`` high. Its
effective constraints for shift (``timing/shift/*/effective.sdc`` of each
level) carry ``set_case_analysis 1`` on both ports, as
``constraints/*.shift.sdc`` sets them. The ``[[inserted]]`` entry, which
holds both at 0, serves the comparison of the netlist with the RTL, the
gate-level runs and the mutants, not timing. The worst hold at FF in shift
is therefore a scan path, from ``timing/shift/FF/hold.rpt`` of the
partition:

::

    Startpoint: g_coeff[0].u_expander.keystream[86]$_DFF_P_
    Endpoint: g_coeff[0].u_expander.state[27]$_DFF_P_
      0.0199    0.0002    0.1424 v g_coeff[0].u_expander.state[27]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
               -0.0082    0.1261   clock reconvergence pessimism
                          0.0091   slack (MET)

The hand-off check read the same mode, constraints as written, at +12.6 ps,
on ``u_ctrl.w_count[4]`` into the SI pin of ``u_ctrl.w_count[2]``, which
sign-off's own list of endpoints also gives at +12.62 ps. The two runs
differ only in the sequential libraries:

.. list-table::
   :header-rows: 1

   * - Input
     - Sign-off
     - Hand-off check, as written
   * - constraints
     - ``constraints/kse_partition.shift.sdc``, case analysis 1 on both
       scan controls
     - the set's ``kse_partition.shift.sdc``, written from the same
       constraints, with the same case analysis, uncertainty and derates
   * - parasitics
     - its own extraction of the final layout
     - the set's extraction, which gives the same slack
   * - corner
     - FF
     - FF
   * - clock reconvergence pessimism
     - removed (-8.2 ps on its worst path)
     - removed (-8.1 ps on its worst path)
   * - sequential libraries
     - its own copies, in which the clock gates' conditional falling clock
       arc has no ``when``
     - the kit's
   * - hold endpoints timed
     - 5,879
     - 1,003
   * - worst hold
     - +9.06 ps, ``state[27]`` SI
     - +12.62 ps, ``w_count[2]`` SI

With the kit's libraries and SE held at 1, the open timer disables the
clock arc of each of the partition's 57 clock gates
(``report_disabled_edges`` lists ``CLK GCLK constant SE=1`` for each), so
no rising edge reaches a register behind a gate, and those registers are
not timed at all. ``state[27]`` lies behind ``u_state_gate``, and a report
to its SI pin finds no path. Read with sign-off's copies of the sequential
libraries, the same session on the hand-off set gives +9.06 ps on sign-off's
path and times all 5,879 endpoints. The top behaves alike: +12.08 ps as
written with the kit's libraries, +10.23 ps on sign-off's path
(``u_body.beat_data[30]`` into the SI pin of
``u_body.g_body_entry[1].entry_data[50]``) with sign-off's. With the scan
controls held at 0 no gate's clock arc is disabled and all 5,879 endpoints
are timed, which is why the check's comparison with sign-off agreed within
1.12 ps. After this release the check was changed to read corrected
copies of the sequential libraries and to fail on any register without a
clock (``runs/handoff_first_run.rst``, third run).

What was not checked
--------------------

- The memories' timing views are typical only, so every slack through the
  accumulators and the input buffers, and their power, is an estimate.
- The hand-off check's timing of the shift SDC as written covers only the
  registers outside clock gates, so its failure on a negative slack there
  cannot see a gated register. Sign-off times all of them.
- The seven surviving mutants are argued unobservable and checked by bound
  assertions (``runs/mutants.rst``); no formal proof was run.
- The hand-off check times TT only as far as loading the views, and does
  not compare the top's abstract with its GDS.
- The ECO stage's repair path ran on a damaged copy of the routed partition
  only (``make eco-test``); this release needed none.
- The spread of the group broadcast's capture clocks and the routed
  utilization are reported, not judged, since neither the plan nor the
  specification bounds them.
