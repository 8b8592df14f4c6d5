# Assens-KSE

Assens-KSE is a TFHE LWE key-switching engine. It switches a ciphertext of up
to 2,048 coefficients (torus mod 2^32) to dimension 768 under a seeded key.
The mask of every key row is regenerated on chip by Kreyvium, so only the
row's 32-bit body is fetched from memory. The block is laid out in ASAP7 as
four identical hardened partitions (`kse_partition`, each with two Kreyvium
expanders, eight MAC lanes and two accumulator register files) around a top
(`assens_kse`) that holds the two input buffers, the digit unit, the body MAC
and the result stream.

<img src="doc/img/assens_kse_1200_routed.png" alt="Routed top of the 1.2 GHz grade" width="360">

The current release is **release 1.3** (commit `10793f2`): two speed grades
of release 1.2's function, check-bit error injection in `ECC_TEST` included:

- the 1.06 GHz grade at 943 ps, release 1.2 as released: release 1.1's
  partition and the top after ECO 1 (`kse_partition`, `assens_kse_eco1`),
  rebuilt byte for byte;
- the 1.2 GHz grade at 833 ps, a new layout of both levels from the same
  RTL with the grade's own constraints and settings (`kse_partition_1200`,
  `assens_kse_1200`). It drops into the same place: outline, pins, pin order
  and bumps are the 1.06 GHz grade's (doc/plan.rst, section Release 1.3).

The RTL and the outlines are frozen; a change needs a reason from a report,
a review or a failing test. The design is described in
[doc/interface.rst](doc/interface.rst), [doc/plan.rst](doc/plan.rst),
[doc/constraints.rst](doc/constraints.rst),
[doc/design_review.rst](doc/design_review.rst) and
[doc/integration.rst](doc/integration.rst).

## Targets and results

The figures come from release 1.3, that is `make signoff` and
`signoff run --release` on a clean clone of commit `10793f2`
([record](runs/release_1_3.rst)), and equal
[runs/signoff.csv](runs/signoff.csv). The 1.06 GHz grade's databases are
release 1.2's, byte for byte, and its sign-off gave release 1.2's figures
again. The partition's figures come first, then the top's. Times are in ps.
Own checks are named by make target, run on the ECO'd top in their `eco1-`
form and on the 1.2 GHz grade in their `grade-` form.

| Target | Required | 1.06 GHz grade (943 ps) | 1.2 GHz grade (833 ps) | Run |
|---|---|---|---|---|
| Throughput | one group per 96 cycles a partition | 96.00 cycles | 96.00 cycles | bench run `workload` |
| Setup at SS in func and shift, hold at FF | no negative slack | +44.7, +614.8, +8.3 / +82.1, +541.9, +8.7 | +13.9, +495.9, +5.6 / +36.4, +419.3, +7.6 | sign-off `slack` |
| Flat timing, setup at SS in func and shift, hold at FF | no negative slack | +39.3, +541.9, +5.8 | +25.7, +419.3, +5.7 | `flat-timing` |
| Group broadcast into the partitions | one cycle | setup +266.3, hold +65.1, spread 24.3 and 23.1 (not judged) | setup +184.8, hold +94.7, spread 8.8 and 8.3 (not judged) | `digit-skew` |
| Clock trees: sink slew at SS, skew at SS and FF | slew 55, skew 30 | 47.7, 19.2, 15.3 / 49.6, 13.8, 12.7 | 51.4, 24.2, 17.4 / 44.2, 15.2, 13.5, no useful skew | `clock-tree` |
| Power on the sustained workload | 20.0 and 90.0 mW at 943 ps, 23.0 and 102.0 mW at 833 ps | 19.92 mW, 86.17 mW | 21.79 mW, 93.99 mW | sign-off `power`, `goals` |
| Static IR drop | 0.4%, 1.6% | 0.275%, 0.919% (VSS) | 0.381% (VDD), 1.004% (VSS) | sign-off `ir` |
| Placed cells | about 22,000, 9,000, 97,000 in all | 16,042, 8,456, 72,624 | 15,885, 8,797, 72,337 | sign-off `placement` |
| SLVT share, approved cells only | at most 28% per level | 0.4%, 2.0%, no barred cell | 0.6%, 1.1%, no barred cell | `final-cells` |
| Partition utilization | 56% | 55.85%, routed 58.5% not judged | 56.04%, routed 59.2% not judged | `layout-check` |
| Outlines, frozen | 5,549 um2 at aspect 1.5, 39,705 um2, channels 10 um | 60.804 x 91.260 um, 199.26 x 199.26 um, 8.1 um | the same, pins and bumps too (`grade-dropin`) | sign-off `goals`, `layout-check` |
| Coverage of lines and branches, mutants caught | 90%, 85% of 30 and 70% of 20 in control | 100% and 100%, 90% and 95% / 99.6% and 99.5%, 93.3% and 95% | the same | sign-off `coverage`, `mutants` |
| Crossings and exceptions | a scheme for each crossing, exceptions on crossing registers only | pass, 3,828 and 268 excepted endpoints | the same | sign-off `crossings`, `exceptions` |
| Scan | at most 400 flops a chain, every chain shifts | 11 chains a partition (longest 265), 50 in all (longest 349) | 11 chains a partition (longest 265), 50 in all (longest 347) | `scan-shift` |
| No unknown control output after reset | every level | pass | pass | `reset-x` |
| ECO 1 | 16 cells added, none moved or removed, at most 80 nets, frozen items kept, equal to the patched RTL | as required, 45 nets | in the RTL, laid out anew | sign-off `frozen`, `equiv`, `goals` |
| Hand-off set | every view read back | within 1.11 of sign-off, top on the views within 12.15 (hold, bar 21) and 11.27 (setup at FF, bar 12) of flat | within 0.45 of sign-off, top on the views within 2.21 of flat | `handoff-check-eco1` |
| DRC, routing | no marker beyond a stock block's | none | none | sign-off `drc`, `routing` |
| Sign-off | SIGNOFF PASS under `--release` | PASS at both levels | PASS at both levels | [excerpts](runs/excerpts/release_1_3/) |

Each macro counts its view's power plus the specification's figure (3 mW a
register file, 2 mW an input buffer), so power is an estimate. `GROUP_ROWS` =
4 is the top of the accepted range (doc/plan.rst, section Size). Earlier
releases' figures are in their records.

## Open items and weaknesses

- 1.06 GHz grade: the partition's 19.92 mW lies close to its 20.0 mW goal, on
  a packed placement whose neighbours gave 19.96 to 20.03 mW
  ([runs/power_logic.rst](runs/power_logic.rst)).
- 1.2 GHz grade: the partition's setup margin at SS is 13.9 ps (`res_tready`
  into a bank's read enable, 500 ps outside), its static drop 0.381% of the
  0.4% share (0.31% expected), at hold buffers beside the banks' pins. No
  useful skew, placement region or other synthesis script was tried. The
  grade's top takes its pins from the 1.06 GHz top's floorplan.
- Three mutants survive at the top and four in the partition, each argued in
  [runs/mutants.rst](runs/mutants.rst). No formal proof was run. The memory
  clock gates' enables are checked by a unit bench only.
- The memories have typical views only, so every slack through them (derated
  by 10%) and their power are estimates.
- The kit's sequential Liberty drops the clock gates' clock arc with `scan_en`
  high in the open timer. The hand-off check, flat timing, the digit skew and
  the ECO 1 stage read corrected copies (`scripts/handoff_liberty.py`); the
  flow reads the kit's files, whose edge the router's timer passes anyway.
- The digit-broadcast spread and the routed utilization are not judged. No
  kept tool breaks the IR drop down by part of the grid.
- ECO 1 is an all-layer ECO (release 1.1 has no spare cells). Its patched
  bench takes 29 to 31 s of the 40 s allowed, and `make eco1-bench-bite`
  (70 s) is not in CI.
- The flat comparison of the hand-off check depends on which register the
  constraints take as reference (nearest the mean clock arrival): on release
  1.2 that pick cost 3.4 ps and left 0.73 ps to the 12 ps bar
  ([runs/release_1_2.rst](runs/release_1_2.rst)).
- Release 1.2's hand-off manifest misses the top's GDS among the top report's
  inputs (same SHA-256; fixed in a later commit).
- The scan check judges each chain's inversions by polarity, since the layout's
  repair may add inverter pairs (two on the grade partition's chains 0 and 1).

## Releases

| Release | Commit | Record | What it holds | Build |
|---|---|---|---|---|
| 1.3 | `10793f2` | [release_1_3](runs/release_1_3.rst) | 1.2 GHz grade at 833 ps, beside release 1.2 rebuilt | `make signoff` (both grades and ECO 1), then `make grade-handoff grade-handoff-check` |
| 1.2 | `4671e22` | [release_1_2](runs/release_1_2.rst) | ECO 1, check-bit error injection | `make signoff`, then `make handoff-eco1 handoff-check-eco1` |
| 1.1 | `49a1653` | [release_1_1](runs/release_1_1.rst) | memory clock gating, designed clock trees, 19.92 and 86.17 mW | `make signoff`, then `make handoff handoff-check` |
| 1.0 | `34dc704` | [release_1_0](runs/release_1_0.rst) | first signed-off block, 26.4 and 117.8 mW | as release 1.1 |

Each release was signed off from a clean clone of its commit beside the
project's folder, so that sign-off compared the locked limits: SIGNOFF PASS in
`make signoff` on every level and under `--release` on the released levels,
with `signoff/pending` empty and the hand-off read-back passed. To rebuild a
release, clone its commit, link `build/` to an empty folder and run its
commands. Release 1.3's `make signoff` also compares the rebuilt 1.06 GHz
databases with release 1.2's SHA-256 sums (`make release-sums`).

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
| `make signoff` | both grades to GDS and the ECO, sign-off of each level, the own checks and hand-off read-backs (`SIGNOFF_ARGS=--record` records the figures) |
| `make grade-flow` | the 1.2 GHz grade's layouts in `build/flow_1200` |

Sign-off is run one level at a time, partition first:

    signoff run signoff/kse_partition.toml -j 4
    signoff run signoff/assens_kse.toml -j 4
    signoff run signoff/assens_kse_eco1.toml -j 4
    signoff run signoff/kse_partition_1200.toml -j 4
    signoff run signoff/assens_kse_1200.toml -j 4
