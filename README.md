# Assens-KSE

Assens-KSE is a TFHE LWE key-switching engine. It switches a ciphertext of up
to 2,048 coefficients (torus mod 2^32) to dimension 768 under a seeded key.
The mask of every key row is regenerated on chip by Kreyvium, so only the
row's 32-bit body is fetched from memory. The block is laid out in ASAP7 as
four identical hardened partitions (`kse_partition`, each with two Kreyvium
expanders, eight MAC lanes and two accumulator register files) around a top
(`assens_kse`) that holds the two input buffers, the digit unit, the body MAC
and the result stream.

<img src="doc/img/assens_kse_eco1_routed.png" alt="Routed top after ECO 1, its 16 new cells ringed" width="360">

The current release is **release 1.2** (commit `4671e22`), signed off at
943 ps, the 1.06 GHz grade. It adds check-bit error injection to `ECC_TEST`
(bits 2 and 3 invert check bits 0 and 6 of every word written) as a
functional ECO on release 1.1's final top. The ECO added 16 cells at cut
points on the existing nets, moved or removed no released cell and left the
partition untouched (doc/plan.rst, section Release 1.2 ECO). The ECO'd top is
signed off as `assens_kse_eco1`. Release 1.3, in progress, adds a 1.2 GHz
grade at 833 ps.

The RTL is frozen at the memory clock gating (commit `3254166`), and a change
needs a reason from a report, a review or a failing test. The outlines are
frozen too. The design is described in
[doc/interface.rst](doc/interface.rst), [doc/plan.rst](doc/plan.rst),
[doc/constraints.rst](doc/constraints.rst),
[doc/design_review.rst](doc/design_review.rst) and
[doc/integration.rst](doc/integration.rst).

## Targets and results

The 1.06 GHz grade's figures come from release 1.2, that is `make signoff` and
`signoff run --release` on a clean clone of commit `4671e22`
([record](runs/release_1_2.rst)), and equal
[runs/signoff.csv](runs/signoff.csv). The partition is release 1.1's, and its
sign-off gave the same figures again. Its figures come first, then the top's.
Times are in ps. Own checks are named by make target, run on the ECO'd top in
their `eco1-` form.

| Target | Required | 1.06 GHz grade (943 ps), release 1.2 | 1.2 GHz grade (833 ps) | Run |
|---|---|---|---|---|
| Throughput | one group per 96 cycles a partition | 96.00 cycles | not yet built | bench run `workload` |
| Setup at SS in func and shift, hold at FF | no negative slack | +44.7, +614.8, +8.3 / +82.1, +541.9, +8.7 | not yet built | sign-off `slack` |
| Flat timing, setup at SS in func and shift, hold at FF | no negative slack | +39.3, +541.9, +5.8 | not yet built | `flat-timing` |
| Group broadcast into the partitions | one cycle | setup +266.3, hold +65.1, spread 24.3 and 23.1 (not judged) | not yet built | `digit-skew` |
| Clock trees: sink slew at SS, skew at SS and FF | slew 55, skew 30 | 47.7, 19.2, 15.3 / 49.6, 13.8, 12.7 | not yet built | `clock-tree` |
| Power on the sustained workload | 20.0 mW a partition, 90.0 mW the block | 19.92 mW, 86.17 mW | not yet built | sign-off `power`, `goals` |
| Static IR drop | 0.4%, 1.6% | 0.275%, 0.919% (VSS) | not yet built | sign-off `ir` |
| Placed cells | about 22,000, 9,000, 97,000 in all | 16,042, 8,456, 72,624 | not yet built | sign-off `placement` |
| SLVT share, approved cells only | at most 28% per level | 0.4%, 2.0%, no barred cell | not yet built | `final-cells` |
| Partition utilization | 56% | 55.85%, routed 58.5% not judged | not yet built | `layout-check` |
| Outlines, frozen | 5,549 um2 at aspect 1.5, 39,705 um2, channels 10 um | 60.804 x 91.260 um, 199.26 x 199.26 um, 8.1 um | not yet built | sign-off `goals`, `layout-check` |
| Coverage of lines and branches, mutants caught | 90%, 85% of 30 and 70% of 20 in control | 100% and 100%, 90% and 95% / 99.6% and 99.5%, 93.3% and 95% | not yet built | sign-off `coverage`, `mutants` |
| Crossings and exceptions | a scheme for each crossing, exceptions on crossing registers only | pass, 3,828 and 268 excepted endpoints | not yet built | sign-off `crossings`, `exceptions` |
| Scan | at most 400 flops a chain, every chain shifts | 11 chains a partition (longest 265), 50 in all (longest 349) | not yet built | `scan-shift` |
| No unknown control output after reset | every level | pass | not yet built | `reset-x` |
| ECO 1 | 16 cells added, none moved or removed, at most 80 nets, frozen items kept, equal to the patched RTL | as required, 45 nets | not yet built | sign-off `frozen`, `equiv`, `goals` |
| Hand-off set | every view read back | within 1.11 of sign-off, top on the views within 12.15 (hold, bar 21) and 11.27 (setup at FF, bar 12) of flat | not yet built | `handoff-check-eco1` |
| DRC, routing | no marker beyond a stock block's | none | not yet built | sign-off `drc`, `routing` |
| Sign-off | SIGNOFF PASS under `--release` | PASS at both levels | not yet built | [excerpts](runs/excerpts/release_1_2/) |

Each macro counts its view's power plus the specification's figure (3 mW a
register file, 2 mW an input buffer). The views charge power at every clock
edge, and a memory that gated its own clock would save less, so power is an
estimate. The planned size was corrected to the measured one, because
`GROUP_ROWS` = 4 is the top of the accepted range (doc/plan.rst, section
Size). Earlier releases' figures are in their records.

## Open items and weaknesses

- The partition's 19.92 mW lies close to its 20.0 mW goal. The margin rests on a
  packed placement (density 0.88) whose neighbours gave 19.96 to 20.03 mW, so
  a netlist change can cross the goal
  ([runs/power_logic.rst](runs/power_logic.rst)).
- Three mutants survive at the top, as in release 1.1, and four in the
  partition, each argued in [runs/mutants.rst](runs/mutants.rst). No formal
  proof was run. The memory clock gates' enables are checked only by a unit
  bench (`tests/unit/kse_memory_gate_tb.sv`).
- The memories have typical views only, so every slack through them (derated
  by 10% in sign-off) and their power are estimates.
- The kit's sequential Liberty conditions the clock gates' clock arc on their
  enables, which the open timer reads as no edge with `scan_en` high. The
  hand-off check, flat timing, the digit skew and the ECO 1 stage read
  corrected copies (`scripts/handoff_liberty.py`), the flow and its other
  reports the kit's files. A scratch probe (not kept) found the router's timer
  passing the edge in shift anyway, so the flow's shift repair did see those
  paths, although release 1.1's record says otherwise.
- The router's extraction and timer differ from sign-off's (9% more wire
  capacitance, no common clock path removal on port paths), so the ECO stage
  and the flow's reports err on the slow side.
- The digit-broadcast spread and the routed utilization are not judged.
- No kept tool breaks the IR drop down by part of the grid.
- ECO 1 is an all-layer ECO, because release 1.1 has no spare cells.
- The patched bench's twelve runs take 29 to 31 s of the 40 s allowed.
- Flat timing of the ECO'd top reads up to 3.4 ps less slack than release
  1.1's (setup at FF), while sign-off moved by at most 0.8 ps. This was not
  traced, and it leaves the hand-off check at 11.27 of its 12 ps bar.
- Release 1.2's hand-off manifest leaves the top's GDS out of the top report's
  inputs, because it knew only release 1.1's path. The GDS that sign-off read
  has the same SHA-256, and a later commit fixes the path.

## Releases

| Release | Commit | Record | What it holds | Build |
|---|---|---|---|---|
| 1.3 | in progress | | 1.2 GHz grade at 833 ps (`kse_partition_1200`, `assens_kse_1200`) | `make grade-flow` into `build/flow_1200` |
| 1.2 | `4671e22` | [release_1_2](runs/release_1_2.rst) | ECO 1, check-bit error injection | `make signoff`, then `make handoff-eco1 handoff-check-eco1` |
| 1.1 | `49a1653` | [release_1_1](runs/release_1_1.rst) | memory clock gating, designed clock trees, 19.92 and 86.17 mW | `make signoff`, then `make handoff handoff-check` |
| 1.0 | `34dc704` | [release_1_0](runs/release_1_0.rst) | first signed-off block, 26.4 and 117.8 mW | as release 1.1 |

Each release was signed off from a clean clone of its commit, beside the
project's folder so that sign-off compared the locked limits. Every level gave
SIGNOFF PASS in `make signoff` and again under `--release`, partition first,
with `signoff/pending` empty, and the hand-off read-back passed. To rebuild a
release, clone its commit, link `build/` to an empty folder and run its
commands. Release 1.2's `make signoff` also signs off release 1.1's levels.
Release 1.0's testbench and cases equal those that sign-off compares today.

## Tools and commands

The project needs the synthesis tool, the place-and-route tool, the simulator
and the equivalence checker named in [tools/README.rst](tools/README.rst),
which gives their versions and which of them runs each step. It also needs the
OpenROAD tools, Verilator, KLayout, Python 3 and the `signoff` command, which
is the project's sign-off: only its SIGNOFF PASS counts as signed off. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | every check that CI runs (the test command) |
| `make signoff` | both levels to GDS and the ECO, sign-off of each level, the own checks and hand-off read-backs (`SIGNOFF_ARGS=--record` records the figures) |

Sign-off is run one level at a time, partition first:

    signoff run signoff/kse_partition.toml -j 4
    signoff run signoff/assens_kse.toml -j 4
    signoff run signoff/assens_kse_eco1.toml -j 4
