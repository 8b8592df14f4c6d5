# Assens-KSE

Assens-KSE is a TFHE LWE key-switching engine. It switches a ciphertext of up
to 2,048 coefficients (torus mod 2^32) to dimension 768 under a seeded key:
the mask of every key row is regenerated on chip by Kreyvium, so only the
row's 32-bit body is fetched from memory. It is laid out in ASAP7 at 943 ps
(1.06 GHz, SS corner) as four identical hardened partitions (`kse_partition`,
each with two Kreyvium expanders, eight MAC lanes and two accumulator
register files) around a top (`assens_kse`) that holds the two input
buffers, the digit unit, the body MAC and the result stream.

<img src="doc/img/assens_kse_routed.png" alt="Routed top with its four partitions" width="360">

Both levels are **signed off** and released as **release 1.0**, commit
`34dc704` (see [Release 1.0](#release-10)). The RTL is frozen at commit `11dc777`; a later
RTL change needs a reason from a report, a review or a failing test. The
outlines are frozen too (`doc/plan.rst`, section Floorplan).

## Targets and results

Figures come from release 1.0: `make signoff` and `signoff run --release`
at both levels on a clean clone of commit `34dc704`
(`runs/release_1_0.rst`, `runs/excerpts/`). They equal the figures recorded
in `runs/signoff.csv`. Slack is in ps.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps | +36.3 (partition), +78.2 (top) | sign-off `slack` |
| Hold at FF | no negative slack | +9.1 (partition), +10.2 (top) | sign-off `slack` |
| Shift mode, setup at SS and hold at FF | no negative slack | +564.6 and +9.1 (partition), +536.9 and +10.2 (top), with `scan_en` and `scan_mode` high, so scan paths included | sign-off `slack` |
| Flat timing, both netlists and every copy's parasitics | no negative slack | func: setup +35.7 at SS, hold +9.1 at FF; shift: +536.8 and +9.1 | `make flat-timing` |
| Group broadcast into the four partitions | one cycle from the same registers | setup at least +313.4 at SS, hold at least +75.2 at FF; capture clock spread 17.6 (SS) and 9.9 (FF) | `make digit-skew` |
| Throughput | one group per 96 cycles per partition | 96.00 cycles | bench run `workload` |
| Placed cells per partition | about 22,000 | 16,327 (15,034 synthesized) at `GROUP_ROWS` = 4 | sign-off `placement`, `size` |
| Placed cells at the top | about 9,000 | 8,533 (6,162 synthesized) | sign-off `placement`, `size` |
| Placed cells in all | about 97,000 | 73,841 | four partitions and the top |
| SLVT share | at most 28% per level | 0.9% (partition), 1.8% (top), final netlists | `make final-cells` |
| Approved cells only | every level | no barred instance | `make final-cells` |
| Partition utilization | 56% | 55.93% at the floorplan from the synthesized netlist; 57.1% placed and 59.1% routed without fill (not judged) | `make flow-check`, `make layout-check` |
| Partition outline | frozen, at most 5,549 um2, aspect 1.5 | 60.804 x 91.260 um (5,549.0 um2), aspect 1.501 | sign-off `goals`, `make layout-check` |
| Top die | frozen, at most 39,705 um2 | 199.26 x 199.26 um (39,704.5 um2) | sign-off `goals` |
| Channels between partitions | at most 10 um | 8.1 um | `make layout-check` |
| Static IR drop, top | 1.6% | 1.23% (VSS), 0.90% (VDD), bumps as sources, each partition at its 26.4 mW | sign-off `ir` |
| Static IR drop, partition | 0.4% | 0.389% (VDD), 0.348% (VSS) | sign-off `ir` |
| Power | 20 to 24 mW planned a partition | 26.4 mW a partition (17.7 mW of it the register files' views), 117.8 mW the top; own estimate 15.31 mW of cells and macros a partition | sign-off `power`, `make power-estimate` |
| Coverage | 90% of lines and branches | 100% and 100% (partition), 99.6% and 99.5% (top) | sign-off `coverage`, in CI |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 95% (partition), 93.3% and 95% (top) | sign-off `mutants`, in CI |
| Crossings | every crossing has its scheme | pass at both levels | sign-off `crossings` |
| Timing exceptions | each covers crossing registers only | 3,828 excepted endpoints in the partition, 260 at the top, every one a synchronizer's first stage or a register of a qualified bus | `make exceptions`, `doc/constraints.rst` |
| Scan | at most 400 flops a chain, every chain shifts | 11 chains a partition (longest 265), 50 in the block (longest 347, at the top) | `make flow-check-scan`, `make scan-shift` |
| No unknown control output after reset | every level | pass in four states and from random starts | `make reset-x` |
| ECO stage | nothing left to repair | nothing to repair at either level; no cell or net changed | `build/flow/*/eco.rpt`, sign-off `frozen` |
| Hand-off set | every view, read back | every worst slack within 1.2 ps of sign-off's | `make handoff-check` |
| DRC, routing | no marker beyond a stock block's | 0 at both levels | sign-off `drc`, `routing` |
| Sign-off | SIGNOFF PASS at every level | PASS at both levels | `runs/excerpts/` |

### Size against the estimates

The specification's estimates are 22,000 cells a partition, 9,000 at the
top and 97,000 in all, with `GROUP_ROWS` planned at 4 and 2 to 4 accepted.
The build uses 4, the top of the accepted range, and still comes out 26%
below the estimate a partition and 24% below it in all. The expanders, the
lanes and the throughput follow from the group depth, so nothing more can
be built without leaving the accepted range. The planned size is therefore
corrected to the measured one, and the design is neither padded with logic
that does no work nor cut (`doc/plan.rst`, section Size).

## Closed and open

Closed: the whole flow from RTL to GDS at both levels, with an ECO stage
between routing and fill; both outlines frozen and judged against the
locked die-area goals; every timing exception accounted for endpoint by
endpoint; the hand-off set with its manifest and read-back; sign-off PASS
at both levels. `signoff/pending` is empty.

Open, and listed as weaknesses below: seven surviving mutants without a
formal proof, the memories' typical-only timing views, and figures that are
reported but not judged (the digit-broadcast spread and the routed
utilization).

### Known weaknesses

- Surviving mutants: at the top, the status copy taken while the
  acknowledge is high (the held bus does not change then), the body count's
  reset and an expander clock gate's enable during reset; in the partition,
  a clock-gate enable during reset, two reset values of registers that are
  loaded before use, and one accumulator write enable. `runs/mutants.rst`
  gives each reason. No formal proof was run.
- The accumulators and the input buffers' memories have typical timing
  views only, so every slack that touches them is an estimate (sign-off
  derates them by 10%), and so is their power.
- Sign-off times the shift mode with `scan_en` and `scan_mode` high, as
  the shift constraints set them. Release 1.0's hand-off check timed those
  constraints on the kit's Liberty, where the open timer stops the clock at
  every clock gate once `scan_en` is high, so its as-written figures (+12.6
  and +12.1 ps) covered only the registers outside gates. The check now
  reads its own copies of the sequential libraries without that arc's
  condition and fails on any register without a clock
  (`runs/handoff_first_run.rst`).
- The partition's static drop uses 0.389% of its 0.4% share. The peak lies
  beside the accumulator banks, where two clock leaf buffers draw most of
  the local current (`runs/eco_first_run.rst`).
- The router's own extraction and timer differ from sign-off's (9% more
  wire capacitance, and port paths timed without the reference register's
  common clock path), so the ECO stage and the flow's reports err on the
  slow side, and flat timing's port hold reads up to 15 ps low.
- Routed partition utilization (59.1%) is above the floorplan's 56%; the
  tree, repair and hold buffers add it, and routing is clean.
- Sign-off's power of 26.4 mW a partition is above the plan's 20 to 24 mW,
  because the register files' Liberty views give 17.7 mW of it. With the
  specification's 3 mW a macro, the own estimate is 15.31 mW
  (`make power-estimate`).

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
| `make layout-check`, `make final-cells` | outline, utilization, aspect and channels of both final layouts, and the cell list and SLVT share of both final netlists |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each, partition first, then every own check and the hand-off read-back (`SIGNOFF_ARGS=--record` records the figures) |

Sign-off is run one level at a time, partition first:

    signoff run signoff/kse_partition.toml -j 4
    signoff run signoff/assens_kse.toml -j 4

## Release 1.0

Release 1.0 is commit `34dc704`. A clean clone of it, laid beside the
project's folder so that sign-off compared the locked limits, gave SIGNOFF
PASS at both levels in `make signoff` and again in `signoff run --release`,
partition first, with `signoff/pending` empty. `make handoff` then built the
hand-off set in `build/handoff/` with its manifest, and its read-back
passed. The run record is `runs/release_1_0.rst`. Later work keeps the
release buildable from its commit: check it out and run `make signoff` and
`make handoff`.

## Tools

The project needs the synthesis tool, the place-and-route tool, the
simulator and the equivalence checker named in [tools/README.rst](tools/README.rst),
which also gives their versions and which of them runs each step; the
OpenROAD tools, Verilator and KLayout; Python 3; and the `signoff` command,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
