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

The design is **not signed off**. The partition passes the whole sign-off
(SIGNOFF PASS, `runs/excerpts/kse_partition_signoff.txt`). The top reaches
GDS and passes every check but `crossings` and `record`, which stand open in
`signoff/pending` with the project's own checks that are still missing.

## Status

Figures come from the sign-off runs of commit `18b9833` (partition, run
part-signoff-4 in `runs/signoff.csv`) and of the same RTL for the top (run
top-signoff-2 in `runs/top_first_pass.rst`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps | +36.3 ps (partition), +95.9 ps (top) | sign-off `slack` |
| Hold at FF | no negative slack | +9.1 ps (partition), +10.3 ps (top) | sign-off `slack` |
| Throughput | one group per 96 cycles per partition | 96.00 cycles | bench run `workload` |
| Cells per partition | about 22,000 (bar 66,000) | 15,036 synthesized at `GROUP_ROWS` = 4 | `runs/first_synthesis.rst` |
| Cells at the top | about 9,000 (bar 27,000) | 6,196 synthesized | `runs/top_first_pass.rst` |
| SLVT share | at most 28% per level | 0.0% (partition, placed), 1.9% (top, routed) | `make placed-cells`, top sign-off |
| Approved cells only | every level | no barred instance | `scripts/cell_list.py report` |
| Partition utilization | 56% | 55.9% at the floorplan, 59.1% routed | partition sign-off |
| Partition aspect | 1.5 | 1.501 (60.80 x 91.26 um) | `make flow-check` |
| Channels between partitions | at most 10 um | 8.1 um | `make flow-check` |
| Static IR drop, top | 1.6% | 0.51% with the partitions at 0 mW (sign-off); 1.12% with each at 24 mW (estimate) | `runs/top_first_pass.rst` |
| Static IR drop, partition | 0.4% | 0.389% | partition sign-off `ir` |
| Partition power | 20 to 24 mW planned | 26.4 mW in sign-off (17.7 mW of it the register files' views); 15.45 mW of cells and 6 mW of macros in the own estimate | partition sign-off `power`, `runs/power_estimate.rst` |
| DRC, routing | no marker beyond a stock block's | 0 at both levels | sign-off `drc`, `routing` |
| Sign-off | SIGNOFF PASS at every level | partition PASS; top open on `crossings` and `record` | `signoff/pending` |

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
