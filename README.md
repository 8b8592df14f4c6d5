# Assens-KSE

Assens-KSE is a TFHE LWE key-switching engine. It switches a ciphertext of up
to 2,048 coefficients (torus mod 2^32) to dimension 768 under a seeded key:
the mask of every key row is regenerated on chip by Kreyvium, so only the
row's 32-bit body is fetched from memory. It is laid out in ASAP7 at 943 ps
(1.06 GHz, SS corner) as four identical hardened partitions (`kse_partition`,
each with two Kreyvium expanders, eight MAC lanes and two accumulator
register files) around a top (`assens_kse`) that holds the two input
buffers, the digit unit, the body MAC and the result stream.

<img src="doc/img/assens_kse_eco1_routed.png" alt="Routed top after ECO 1, with its four partitions, input buffers, bumps and the 16 new cells ringed" width="360">

The current release is **release 1.2**, commit `4671e22`, signed off at
both levels (see [Releases](#releases)). It adds
check-bit error injection to `ECC_TEST` (bits 2 and 3 invert check bits 0
and 6 of every word written, `doc/interface.rst`) as a functional ECO on
release 1.1's final top: 16 cells added at cut points on the existing nets,
no released cell moved or removed, and the partition untouched
(`doc/plan.rst`, section Release 1.2 ECO). Its sign-off configuration is
`signoff/assens_kse_eco1.toml`.

Release 1.1 (commit `49a1653`) gates each memory's
clock by its access enable, builds both clock trees as the plan derives
them, and brings power to the targets: 19.92 mW a partition and 86.17 mW
for the block, against 26.4 and 117.8 mW in release 1.0. The RTL is frozen
again at the memory clock gating (commit `3254166`); a later RTL change
needs a reason from a report, a review or a failing test. The outlines are
frozen too (`doc/plan.rst`, section Floorplan).

## Release 1.2 against release 1.1

The ECO'd top's figures come from sign-off of `assens_kse_eco1` in the
release 1.2 run on a clean clone of commit `4671e22` (`runs/release_1_2.rst`,
`runs/excerpts/release_1_2/`), and equal those recorded in
`runs/signoff.csv`; release 1.1's top is the same run's `assens_kse`. The
partition is release 1.1's, and its sign-off in the same run gave release
1.1's figures again. Slack is in ps.

| Target | Required | Release 1.2 top (ECO'd) | Release 1.1 top | Run |
|---|---|---|---|---|
| Cells added, removed, moved | as the patch was made: 16, 0, 0 | 16, 0, 0 (fill aside) | | sign-off `frozen`, `goals` |
| Nets routed again | at most 80 | 45 | | sign-off `frozen`, `goals` |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the four new registers | pass | | sign-off `frozen` |
| Equal to the patched RTL and its synthesis | every register and output | pass | | sign-off `equiv`, `rtl` |
| Setup at SS, func / shift | no negative slack, within 5 of release 1.1 | +82.1 / +541.9 | +82.1 / +541.6 | sign-off `slack` |
| Setup at TT and FF, func | no negative slack | +185.7 and +242.7 | +184.9 and +242.4 | sign-off `slack` |
| Hold at SS, TT and FF, both modes | no negative slack, within 5 of release 1.1 | +29.6, +14.6, +8.7 | +30.1, +14.5, +9.0 | sign-off `slack` |
| Power on the sustained workload, top with its four partitions | at most 90.0 mW | 86.17 mW | 86.17 mW | sign-off `power`, `goals` |
| Static IR drop, top | 1.6% | 0.919% (6.43 mV, VSS) | 0.919% | sign-off `ir` |
| New registers' clock leaves at SS | within the 55 ps aim | 45.6 ps (`clknet_leaf_28_clk`), 21.2 ps (`clknet_leaf_13_ring_clk`), by the router's extraction | | ECO stage report |
| Scan chains with the new registers | at most 400, none ending on `u_control.ecc_test` | chain 45 349 flops, chain 49 104; every chain shifts | 347 and 102 | `make eco1-check-scan`, `make eco1-scan-shift` |
| Own checks on the ECO'd top | pass | flat timing, digit skew, clock tree, exceptions, reset, layout, cell list: pass | pass | `make eco1-checks` |
| Flat timing, func: setup at SS, hold at FF | no negative slack | +39.3, +5.8 | +39.3, +6.3 | `make eco1-flat-timing` |
| Hand-off set of release 1.2 | every view, read back | every worst slack within 1.11 ps of sign-off's, every register clocked; top on the views within 12.15 ps (hold, bar 21) and 11.27 ps (setup at FF, bar 12) of flat timing | 0.92 ps; 9.49 and 7.56 | `make handoff-check-eco1` |
| ECO stage against a top rebuild | | 6.0 s against 54.4 s from the floorplan | | release run |
| Sign-off | SIGNOFF PASS under `--release` | PASS: `kse_partition` and `assens_kse_eco1`, lock compared | PASS | `runs/excerpts/release_1_2/` |

## Targets and results

Figures come from release 1.1: `make signoff` and `signoff run --release`
at both levels on a clean clone of commit `49a1653`
(`runs/release_1_1.rst`, `runs/excerpts/release_1_1/`). They equal the
figures recorded in `runs/signoff.csv`. Slack is in ps.

| Target | Required | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Power on the sustained workload, partition | at most 20.0 mW | 19.92 mW | 26.4 mW | sign-off `power`, `goals` |
| Power on the sustained workload, top with its four partitions | at most 90.0 mW | 86.17 mW | 117.8 mW | sign-off `power`, `goals` |
| Core clock, setup at SS | 943 ps | +44.7 (partition), +82.1 (top) | +36.3, +78.2 | sign-off `slack` |
| Hold at FF | no negative slack | +8.3 (partition), +9.0 (top) | +9.1, +10.2 | sign-off `slack` |
| Shift mode, setup at SS and hold at FF, `scan_en` and `scan_mode` high | no negative slack | +614.8 and +8.3 (partition), +541.6 and +9.0 (top) | +564.6 and +9.1, +536.9 and +10.2 | sign-off `slack` |
| Flat timing, both netlists and every copy's parasitics | no negative slack | func: setup +39.3 at SS, hold +6.3 at FF; shift: +541.6 and +6.3 | +35.7 and +9.1; +536.8 and +9.1 | `make flat-timing` |
| Group broadcast into the four partitions | one cycle from the same registers | setup at least +266.3 at SS, hold at least +65.1 at FF; capture clock spread 24.3 (SS) and 23.1 (FF) | +313.4, +75.2; 17.6 and 9.9 | `make digit-skew` |
| Clock trees, every sink at SS, macro clock pins included | slew within the 55 ps aim, skew within 30 ps | partition: 47.7 ps, skew 19.2 (SS) and 15.3 (FF); top: 49.6 ps, skew 14.1 and 12.9 | not judged | `make clock-tree` |
| Static IR drop, partition | 0.4% | 0.275% (VSS), 0.273% (VDD) | 0.389% | sign-off `ir` |
| Static IR drop, top | 1.6% | 0.919% (VSS), 0.682% (VDD), bumps as sources, each partition at its 19.92 mW | 1.23% | sign-off `ir` |
| Throughput | one group per 96 cycles per partition | 96.00 cycles | 96.00 | bench run `workload` |
| Placed cells per partition | about 22,000 | 16,042 (15,030 synthesized) at `GROUP_ROWS` = 4 | 16,327 | sign-off `placement`, `size` |
| Placed cells at the top | about 9,000 | 8,440 (6,166 synthesized) | 8,533 | sign-off `placement`, `size` |
| Placed cells in all | about 97,000 | 72,608 | 73,841 | four partitions and the top |
| SLVT share | at most 28% per level | 0.4% (partition), 2.0% (top), final netlists | 0.9%, 1.8% | `make final-cells` |
| Approved cells only | every level | no barred instance | same | `make final-cells` |
| Partition utilization | 56% | 55.85% at the floorplan from the synthesized netlist; 58.5% routed without fill (not judged) | 55.93%, 59.1% | `make flow-check`, `make layout-check` |
| Partition outline | frozen, at most 5,549 um2, aspect 1.5 | 60.804 x 91.260 um (5,549.0 um2), aspect 1.501 | same | sign-off `goals`, `make layout-check` |
| Top die | frozen, at most 39,705 um2 | 199.26 x 199.26 um (39,704.5 um2) | same | sign-off `goals` |
| Channels between partitions | at most 10 um | 8.1 um | same | `make layout-check` |
| Coverage | 90% of lines and branches | 100% and 100% (partition), 99.6% and 99.5% (top) | same | sign-off `coverage`, in CI |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 95% (partition), 93.3% and 95% (top) | same | sign-off `mutants`, in CI |
| Crossings | every crossing has its scheme | pass at both levels | pass | sign-off `crossings` |
| Timing exceptions | each covers crossing registers only | 3,828 excepted endpoints in the partition, 260 at the top, every one a synchronizer's first stage or a register of a qualified bus | same | `make exceptions`, `doc/constraints.rst` |
| Scan | at most 400 flops a chain, every chain shifts | 11 chains a partition (longest 265), 50 in the block (longest 347, at the top) | same | `make flow-check-scan`, `make scan-shift` |
| No unknown control output after reset | every level | pass in four states and from random starts | pass | `make reset-x` |
| ECO stage | nothing left to repair | nothing to repair at either level; no cell or net changed | same | `build/flow/*/eco.rpt`, sign-off `frozen` |
| Hand-off set | every view, read back | every worst slack within 0.92 ps of sign-off's, every register clocked in every mode; top on the views within 9.5 ps of flat timing | 1.12 ps | `make handoff-check` |
| DRC, routing | no marker beyond a stock block's | 0 at both levels | 0 | sign-off `drc`, `routing` |
| Sign-off | SIGNOFF PASS at every level | PASS at both levels, with the power goals | PASS | `runs/excerpts/release_1_1/` |

Sign-off counts each macro at its Liberty view's power on the workload plus
the specification's figure a macro (3 mW a register file, 2 mW an input
buffer). The views charge internal power at every clock edge, which the
clock gates now remove in idle cycles. A memory that gated its own clock
would save less than these views show, so the power figures are estimates
(`doc/plan.rst`, sections Memories and Power grids).

Power by group, in mW (sign-off's report, release 1.1 against 1.0):

| Level | Total | Macros | Combinational | Sequential | Clock network |
|---|---|---|---|---|---|
| `kse_partition` | 19.92 (26.41) | 11.59 (17.70) | 4.52 (4.63) | 3.01 (3.12) | 0.81 (0.96) |
| `assens_kse`, its own part | 6.47 (12.22) | 4.31 (9.96) | 0.13 (0.12) | 1.28 (1.27) | 0.75 (0.86) |

### Size against the estimates

The specification's estimates are 22,000 cells a partition, 9,000 at the
top and 97,000 in all, with `GROUP_ROWS` planned at 4 and 2 to 4 accepted.
The build uses 4, the top of the accepted range, and still comes out 27%
below the estimate a partition and 25% below it in all. The expanders, the
lanes and the throughput follow from the group depth, so nothing more can
be built without leaving the accepted range. The planned size is therefore
corrected to the measured one, and the design is neither padded with logic
that does no work nor cut (`doc/plan.rst`, section Size).

## Closed and open

Closed in release 1.2: check-bit error injection in `ECC_TEST` as an ECO
patch (RTL, model, testbench, macro model and cases in `eco/eco1/`) with
all 16 values checked against the model in the existing runs, wrong
results included; the ECO stage on release 1.1's final top, with its cut
points found by query, its own sign-off configuration with the `[frozen]`
table and the patch's goals, and every own check run on the ECO'd top; the
ECO stage reading the corrected sequential libraries; the power-grid
breakdown that rested on an unkept script taken out of the plan; a failing
case for the scan cell models' clock-gate guard; the partition's empty rows
measured and explained in the plan.

Closed in release 1.1: the memory clock gating with its unit bench; clock
trees derived in the plan and built as derived at both levels, with the
macro gates sized (ICGx8DC) and tapped by arrival and the partitions' clock
pins balanced against the top's registers; an own clock-tree report with
its failing cases; the power grids derived in the plan; both power targets
met and judged by sign-off; the hand-off check and flat timing reading the
clock gates' clock arc so that every register is timed in shift; sign-off
PASS at both levels under the release bars. `signoff/pending` is empty.

Open, and listed as weaknesses below: the surviving mutants without a
formal proof (three at the top in the ECO's draw, the same as release
1.1's, and four in the partition), the memories' typical-only views (which also make every power
figure an estimate), the partition's thin margin on its power goal, and
figures that are reported but not judged (the digit-broadcast spread and
the routed utilization).

### Known weaknesses

- The partition's power is 19.92 mW against its 20.0 mW goal. The margin
  rests on a packed placement (density 0.88) whose neighbours in the
  setting gave 19.96 to 20.03 mW, so a netlist change can cross the goal
  (`runs/power_logic.rst`).
- Surviving mutants: at the top, the status copy taken while the
  acknowledge is high (the held bus does not change then), the body count's
  reset and an expander clock gate's enable during reset; in the partition,
  a clock-gate enable during reset, two reset values of registers that are
  loaded before use, and one accumulator write enable. `runs/mutants.rst`
  gives each reason. No formal proof was run. The memory clock gates'
  enables are checked edge by edge by a unit bench
  (`tests/unit/kse_memory_gate_tb.sv`), which sign-off's mutant draw does
  not run.
- The accumulators and the input buffers' memories have typical timing
  views only, so every slack that touches them is an estimate (sign-off
  derates them by 10%), and so is their power.
- The kit's sequential Liberty conditions each clock gate's clock arc on
  its enables, which the open timer reads as no rising edge when `scan_en`
  is high. The hand-off check, flat timing, the digit skew and the ECO 1
  stage read corrected copies (`scripts/handoff_liberty.py`); sign-off reads
  its own. The release 1.1 layout flow's stages, the timing views, the
  clock-tree report, the exception check and the power estimate read the
  kit's files in the router's timer. A scratch probe on release 1.1's final
  top (not kept) found that timer passing the rising edge through the gates
  in shift with the kit's files too, with the same hold path through
  `u_ingress.u_b0_gate` in either case, so the flow's shift repair did see
  those paths; release 1.1 said otherwise, and that is corrected here.
- The router's own extraction and timer differ from sign-off's (9% more
  wire capacitance, and port paths timed without the reference register's
  common clock path), so the ECO stage and the flow's reports err on the
  slow side.
- Routed partition utilization (58.5%) is above the floorplan's 56%; the
  tree, repair and hold buffers add it, and routing is clean.
- The plan gives no breakdown of the IR drop by part of the grid, because
  no kept tool computes one; it gives sign-off's release 1.1 totals
  (`doc/plan.rst`, section Power grids).
- ECO 1 is an all-layer ECO, because release 1.1 has no spare cells; its
  new cells go on free sites in the base layers.
- The patched bench's twelve runs take 29 to 31 s in sign-off's bench,
  against the 40 s that the specification allows for all of them.
- Flat timing of the ECO'd top reads up to 3.4 ps less slack than release
  1.1's (setup at FF); sign-off's slack moved by at most 0.8 ps. The
  difference was not traced path by path (`runs/release_1_2.rst`). It
  brings the hand-off check's comparison of the top on the partitions'
  views with flat timing to 11.27 ps of its 12 ps bar for setup at FF.
- Release 1.2's hand-off manifest says that the top's GDS is not among the
  top report's inputs, because the manifest knew only release 1.1's path;
  the GDS that sign-off read has the same SHA-256, and a later commit gives
  the manifest that path.

## Using it

The interface is specified in [doc/interface.rst](doc/interface.rst), the
structure in [doc/plan.rst](doc/plan.rst), the constraints in
[doc/constraints.rst](doc/constraints.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and what integration needs
in [doc/integration.rst](doc/integration.rst).

| Command | What it does |
|---|---|
| `make test` | every check that CI runs (the test command) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make synth` | synthesizes both levels |
| `make flow-place` | floorplans and places both levels |
| `make flow-partition` | takes the partition to GDS, abstract and timing views |
| `make flow-top` | takes the top to GDS |
| `make flow-eco`, `make flow-top-eco`, `make eco-test` | the ECO stage of each level, and its test on a damaged copy |
| `make handoff`, `make handoff-check` | builds the hand-off set in `build/handoff/` with its manifest, and reads it back |
| `make scan-shift`, `make reset-x`, `make power-estimate` | the project's own checks |
| `make flat-timing`, `make digit-skew` | flat timing of both netlists with every copy's parasitics, and the skew of the group broadcast at the four partitions |
| `make exceptions` | lists every excepted endpoint and checks that it is a crossing register |
| `make clock-tree`, `make clock-tree-test` | reports both final clock trees at SS and FF against the aims in each level's setup, and shows the report fail on a damaged copy |
| `make layout-check`, `make final-cells` | outline, utilization, aspect and channels of both final layouts, and the cell list and SLVT share of both final netlists |
| `make eco1-source`, `make eco1-function` | applies the ECO 1 patches to a copy in `build/eco1/src`, and runs sign-off's lock, design and bench on it (in CI) |
| `make eco1` | synthesizes the patched top and runs the ECO stage on release 1.1's final top, which it rebuilds from the frozen scripts when absent |
| `make eco1-checks`, `make eco1-stage-test` | the own checks on the ECO'd top, and the stage stopping on the kit's sequential libraries, on an item left open and on a repair that changes a released cell |
| `make handoff-eco1`, `make handoff-check-eco1` | release 1.2's hand-off set (the released partition and the ECO'd top) in `build/eco1/handoff/`, read back |
| `make signoff` | rebuilds both levels to GDS and the ECO, runs `signoff run` on each of `kse_partition`, `assens_kse` and `assens_kse_eco1`, then every own check of both tops and both hand-off read-backs (`SIGNOFF_ARGS=--record` records the figures) |

Sign-off is run one level at a time, partition first:

    signoff run signoff/kse_partition.toml -j 4
    signoff run signoff/assens_kse.toml -j 4
    signoff run signoff/assens_kse_eco1.toml -j 4

## Releases

| Release | Commit | Record | What it holds |
|---|---|---|---|
| 1.2 | `4671e22` | `runs/release_1_2.rst` | ECO 1 on release 1.1's top: check-bit error injection in `ECC_TEST`, 16 cells added |
| 1.1 | `49a1653` | `runs/release_1_1.rst` | memory clock gating, designed clock trees, power at 19.92 and 86.17 mW |
| 1.0 | `34dc704` | `runs/release_1_0.rst` | the first signed-off block, 26.4 and 117.8 mW |

Each release was signed off from a clean clone of its commit, laid beside
the project's folder so that sign-off compared the locked limits: SIGNOFF
PASS at both levels in `make signoff` and again in `signoff run --release`,
partition first, with `signoff/pending` empty, and `make handoff
handoff-check` passed after the release runs. To rebuild a release, clone
the repository, check out its commit, link `build/` to an empty folder, and
run `make signoff`, then `make handoff handoff-check` (releases 1.0 and 1.1)
or `make handoff-eco1 handoff-check-eco1` (release 1.2). Release 1.2's
`make signoff` also rebuilds release 1.1's levels from the frozen scripts
and signs them off. Release 1.0 builds
this way from `34dc704` with its own sources and configurations; its
testbench and cases equal those that sign-off now compares.

## Tools

The project needs the synthesis tool, the place-and-route tool, the
simulator and the equivalence checker named in [tools/README.rst](tools/README.rst),
which also gives their versions and which of them runs each step; the
OpenROAD tools, Verilator and KLayout; Python 3; and the `signoff` command,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
