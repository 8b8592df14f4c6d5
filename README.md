# Assens-KSE

Assens-KSE is a TFHE LWE key-switching engine. It switches a ciphertext of up
to 2,048 coefficients (torus mod 2^32) to dimension 768 under a seeded key:
the mask of every key row is regenerated on chip by Kreyvium, so only the
row's 32-bit body is fetched from memory. It is laid out in ASAP7 at 943 ps
(1.06 GHz, SS corner) as four identical hardened partitions (`kse_partition`,
each with two Kreyvium expanders, eight MAC lanes and two accumulator
register files) around a top (`assens_kse`) that holds the two input
buffers, the digit unit, the body MAC and the result stream.

![Routed top with its four partitions](doc/img/assens_kse_routed.png)

![Routed partition, accumulators on the west edge](doc/img/kse_partition_routed.png)

Both levels are **signed off**: `make signoff` on a clean checkout of
commit `8145e0e` rebuilt both from the sources to GDS and gave SIGNOFF PASS
for the partition and then for the top, and every own check passed
(`runs/excerpts/`). `signoff/pending` is empty.

The RTL is frozen at commit `11dc777`. A later RTL change needs a reason
from a report, a review or a failing test.

## Status

Figures come from `make signoff` on a clean checkout of commit `8145e0e`
(34.8 minutes on four threads a run), whose sign-off figures equal those
recorded in `runs/signoff.csv`. Slack is in ps.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps | +36.3 (partition), +82.8 (top) | sign-off `slack` |
| Hold at FF | no negative slack | +9.1 (partition), +11.1 (top) | sign-off `slack` |
| Shift mode, setup at SS and hold at FF | no negative slack | +564.6 and +9.1 (partition), +581.6 and +11.1 (top) | sign-off `slack` |
| Flat timing, both netlists and every copy's parasitics | no negative slack | func: setup +30.1 at SS, hold +7.3 at FF; shift: +554.4 and +7.3 | `make flat-timing` |
| Group broadcast into the four partitions | one cycle from the same registers | setup at least +220.0 at SS, hold at least +67.5 at FF; capture clock spread 21.5 (SS) and 13.2 (FF) | `make digit-skew` |
| Throughput | one group per 96 cycles per partition | 96.00 cycles | bench run `workload` |
| Cells per partition | about 22,000 (bar 66,000) | 15,034 synthesized at `GROUP_ROWS` = 4 | sign-off `size` |
| Cells at the top | about 9,000 (bar 27,000) | 6,373 synthesized | sign-off `size` |
| SLVT share | at most 28% per level | 0.9% (partition), 0.2% (top), final netlists | `make final-cells` |
| Approved cells only | every level | no barred instance | `make final-cells` |
| Partition utilization | 56% at the floorplan | 55.9% at the floorplan, 59.1% routed without fill (not judged) | `make flow-check`, `make layout-check` |
| Partition aspect | 1.5 | 1.501 (60.804 x 91.260 um) | `make layout-check` |
| Channels between partitions | at most 10 um | 8.1 um | `make layout-check` |
| Top die | from the partition's outline | 199.26 x 199.26 um | sign-off `placement` |
| Static IR drop, top | 1.6% | 1.23% (VSS), 0.90% (VDD), bumps as sources, each partition at its 26.4 mW | sign-off `ir` |
| Static IR drop, partition | 0.4% | 0.389% | sign-off `ir` |
| Power | 20 to 24 mW planned a partition | 26.4 mW a partition (17.7 mW of it the register files' views), 117.8 mW the top; own estimate 15.45 mW of cells and macros a partition | sign-off `power`, `make power-estimate` |
| Coverage | 90% of lines and branches | 100% and 100% (partition), 99.6% and 99.5% (top) | sign-off `coverage`, in CI |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 95% (partition), 93.3% and 95% (top) | sign-off `mutants`, in CI |
| Crossings | every crossing has its scheme | pass at both levels | sign-off `crossings` |
| Scan | at most 400 flops a chain, every chain shifts | 11 chains (partition), 50 (top), longest 265 | `make flow-check-scan`, `make scan-shift` |
| No unknown control output after reset | every level | pass in four states and from random starts | `make reset-x` |
| DRC, routing | no marker beyond a stock block's | 0 at both levels | sign-off `drc`, `routing` |
| Sign-off | SIGNOFF PASS at every level | PASS at both levels | `runs/excerpts/` |

### Known weaknesses

- Surviving mutants: at the top, the status copy taken while the
  acknowledge is high (the held bus does not change then), the body count's
  reset and an expander clock gate's enable during reset; in the partition,
  a clock-gate enable during reset, two reset values of registers that are
  loaded before use, and one accumulator write enable. `runs/mutants.rst` gives each reason.
- The accumulators and the input buffers' memories have typical timing
  views only, so every slack that touches them is an estimate (sign-off
  derates them by 10%).
- Routed partition utilization (59.1%) is above the floorplan's 56%; the
  tree, repair and hold buffers add it, and routing is clean.

## Using it

The interface is specified in [doc/interface.rst](doc/interface.rst), the
structure in [doc/plan.rst](doc/plan.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and what integration needs
in [doc/integration.rst](doc/integration.rst).

| Command | What it does |
|---|---|
| `make test` | every check that CI runs (the test command) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make synth` | synthesizes both levels |
| `make flow-partition` | takes the partition to GDS, abstract and timing views |
| `make flow-top` | takes the top to GDS |
| `make flow-place` | floorplans and places both levels |
| `make scan-shift`, `make reset-x`, `make power-estimate` | the project's own checks |
| `make flat-timing`, `make digit-skew` | flat timing of both netlists with every copy's parasitics, and the skew of the group broadcast at the four partitions |
| `make layout-check`, `make final-cells` | utilization, aspect and channels of both final layouts, and the cell list and SLVT share of both final netlists |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each, partition first, then every own check |

Sign-off is run one level at a time, partition first:

    signoff run signoff/kse_partition.toml -j 4
    signoff run signoff/assens_kse.toml -j 4

## Tools

The project needs the synthesis tool, the place-and-route tool, the
simulator and the equivalence checker named in [tools/README.rst](tools/README.rst),
which also gives their versions and which of them runs each step; the
OpenROAD tools, Verilator and KLayout; Python 3; and the `signoff` command,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
