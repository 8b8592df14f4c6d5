# Assens-KSE

Assens-KSE is a TFHE LWE key-switching engine. It switches a ciphertext of up
to 2,048 coefficients (torus mod 2^32) to dimension 768 under a seeded key.
The mask of every key row is regenerated on chip by Kreyvium, so only the
row's 32-bit body is fetched from memory. The block is laid out in ASAP7 as
four identical hardened partitions (`kse_partition`, each with two Kreyvium
expanders, eight MAC lanes and two accumulator register files) around a top
(`assens_kse`) that holds the two input buffers, the digit unit, the body MAC
and the result stream.

<img src="doc/img/assens_kse_1200_spares.png" alt="Routed top of the 1.2 GHz grade with its spare groups ringed" width="360">

The current release is **release 1.4** (commit `6236750`), with three
layouts of the block:

- the 1.06 GHz grade at 943 ps, release 1.2 as released (`kse_partition`,
  `assens_kse_eco1`), rebuilt byte for byte;
- the 1.2 GHz grade's base at 833 ps (`kse_partition_1200`,
  `assens_kse_1200`): release 1.3's function laid out again with spare cells,
  eight groups in each partition and 13 at the top, and with the partition's
  margin settings (doc/plan.rst, section Release 1.4). ID reads 0x4B;
- ECO 2 on the base's top (`assens_kse_1200_eco2`), a metal-only change on
  19 spare cells: STATUS bit 3 (ECC_ERR) and ID 0x4C (doc/interface.rst).

All three drop into the same place (outline, pins, pin order, bumps).
Release 1.3's grade layouts still rebuild from its commit.

Release 1.5 is under way, and not released: a derivative at `GROUP_ROWS` =
2 for an accelerator that needs half the key-switch rate (`kse_partition_rows2`,
`assens_kse_rows2`), release 1.4's newest function with ID 0x4D, laid out at
943 ps (doc/plan.rst, section Release 1.5). Its first full pass is in
[runs/rows2_first_pass.rst](runs/rows2_first_pass.rst). Its patch
(`derivatives/rows2/`) and its outlines, 55.674 x 83.430 um and
189.000 x 184.950 um, are frozen.

The RTL and the outlines are frozen; a change needs a reason from a report,
a review or a failing test. The design is described in
[doc/interface.rst](doc/interface.rst), [doc/plan.rst](doc/plan.rst),
[doc/constraints.rst](doc/constraints.rst),
[doc/design_review.rst](doc/design_review.rst) and
[doc/integration.rst](doc/integration.rst).

## Targets and results

The figures come from release 1.4, that is `make signoff` and
`signoff run --release` on a clean clone of commit `6236750`
([record](runs/release_1_4.rst)), and equal
[runs/signoff.csv](runs/signoff.csv). The 1.06 GHz grade's databases are
release 1.2's, byte for byte. The partition's figures come first, then the
base top's and ECO 2's, in ps. Own checks are make targets, in their `eco1-`,
`eco2-` and `grade-` forms on the other levels.

| Target | Required | 1.06 GHz grade (943 ps) | 1.2 GHz grade (833 ps): base / ECO 2 | Run |
|---|---|---|---|---|
| Throughput | one group per 96 cycles a partition | 96.00 cycles | 96.00 cycles | bench run `workload` |
| Setup at SS in func and shift, hold at FF | no negative slack | +44.7, +614.8, +8.3 / +82.1, +541.9, +8.7 | +30.3, +502.3, +4.7 / +22.0, +427.9, +9.6 / +21.6, +428.3, +9.6 | sign-off `slack` |
| Flat timing, setup at SS in func and shift, hold at FF | no negative slack | +39.3, +541.9, +5.8 | +28.8, +427.8, +4.9 / +27.9, +428.3, +4.9 | `flat-timing` |
| Group broadcast into the partitions | one cycle | setup +266.3, hold +65.1 (spread not judged) | setup +167.9, hold +85.9, spread 24.6 and 13.5 (not judged) / +167.5, +86.1 | `digit-skew` |
| Clock trees: sink slew at SS, skew at SS and FF | slew 55, skew 30 | 47.7, 19.2, 15.3 / 49.6, 13.8, 12.7 | 49.3, 23.3, 11.6 / 49.2, 18.7, 16.9 / 49.4, 17.7, 16.7 | `clock-tree` |
| Power on the sustained workload | 20.0 and 90.0 mW at 943 ps, 23.0 and 102.0 mW at 833 ps | 19.92 mW, 86.17 mW | 21.71 mW, 93.62 / 93.63 mW | sign-off `power`, `goals` |
| Static IR drop | 0.4%, 1.6% | 0.275%, 0.919% (VSS) | 0.339%, 1.001% (VSS) / 1.001% | sign-off `ir` |
| Placed cells, spares apart | about 22,000, 9,000, 97,000 in all | 16,042, 8,456, 72,624 | 15,697 and 136 spares, 9,162 and 221 spares, 71,950 and 765 spares | sign-off `placement`, `spare-check-*` |
| SLVT share, approved cells only, spares counted | at most 28% per level | 0.4%, 2.0%, no barred cell | 0.6%, 2.1% / 2.1%, no barred cell | `final-cells` |
| Partition utilization, spares counted | 56% | 55.85%, routed 58.5% not judged | 56.41% with 19.36 um2 of spares, routed 59.1% not judged | `layout-check` |
| Spare cells | every register within 30 um of a group, two groups by the ring node | none | 8 groups (19.36 um2) a partition, 13 (31.46 um2) at the top, each rule met; ECO 2 took 19 | `spare-check-partition`, `-top`, `-eco2` |
| ECO 2, metal only | no cell added, removed, moved or resized, at most 88 nets, masks V6 to M9 kept, equal to the patched RTL | | none, 54 nets, kept | sign-off `frozen`, `equiv`, `goals` |
| Outlines, frozen | 5,549 um2 at aspect 1.5, 39,705 um2, channels 10 um | 60.804 x 91.260 um, 199.26 x 199.26 um, 8.1 um | the same, pins and bumps too | sign-off `goals`, `grade-dropin`, `eco2-dropin` |
| Coverage of lines and branches, mutants caught | 90%, 85% of 30 and 70% of 20 in control | 100% and 100%, 90% and 95% / 99.6% and 99.5%, 93.3% and 95% | the same | sign-off `coverage`, `mutants` |
| Crossings and exceptions | a scheme for each crossing, exceptions on crossing registers only | pass, 3,828 and 268 excepted endpoints | the same | sign-off `crossings`, `exceptions` |
| Scan | at most 400 flops a chain, every chain shifts | 11 chains a partition (longest 265), 50 in all (longest 349) | 11 chains a partition (longest 265), 50 in all (longest 347), no spare flop in a chain | `scan-shift` |
| No unknown control output after reset | every level | pass | pass | `reset-x` |
| Hand-off set | every view read back | within 1.11 of sign-off, top on the views within 12.15 (hold) and 11.27 (setup) of flat | within 0.84 of sign-off, ECO 2's top on the views within 5.43 (setup) and 9.21 (hold) of flat, spare lists read back | `handoff-check-eco1`, `eco2-handoff-check` |
| DRC, routing | no marker beyond a stock block's | none | none | sign-off `drc`, `routing` |
| Sign-off | SIGNOFF PASS under `--release` | PASS at both levels | PASS at all three levels | [excerpts](runs/excerpts/release_1_4/) |

The two-row derivative's figures come from `signoff run --record` on both
levels at commit `aa28bb8` (run rows2-signoff-3) and its own checks
(`make rows2-checks`, run rows2-checks-2), partition first, then top:

| Target | Required | Two-row derivative (943 ps) | Run |
|---|---|---|---|
| Throughput | one two-row group per 96 cycles a partition | 96.00 cycles | bench run `workload` |
| Setup at SS in func and shift, hold at FF | no negative slack | +40.6, +631.1, +9.2 / +96.7, +541.4, +11.2 | sign-off `slack` |
| Flat timing, setup at SS in func and shift, hold at FF | no negative slack | +48.9, +541.4, +7.5 | `rows2-flat-timing` |
| Power on the sustained workload | 20.0 and 90.0 mW | 18.10 mW, 78.78 mW | sign-off `power`, `goals` |
| Static IR drop | 0.4%, 1.6% | 0.260%, 1.476% (VDD) | sign-off `ir` |
| Placed cells, spares apart | about 11,000, 9,000 | 12,001 and 102 spares, 8,901 and 221 spares, 56,905 and 629 spares in all | sign-off `placement`, `rows2-final-cells` |
| Outlines | 56% at aspect 1.5, channels 10 um, buffers inside the core | 55.674 x 83.430 um (55.91% with spares), 189.000 x 184.950 um, 9.45 um | `rows2-outline-check`, `rows2-layout-check` |
| Scan, spares, reset, trees | as the product | 50 chains (longest 339), 6 and 13 spare groups, pass, skew 22.4 and 23.7 ps | `rows2-checks` |
| Sign-off | SIGNOFF PASS | PASS at both levels, again against the recorded figures at `ca91e12`, not yet under `--release` | [excerpts](runs/excerpts/release_1_5/rows2_signoff.txt) |

Each macro counts its view's power plus the specification's figure, so power
is an estimate. `GROUP_ROWS` =
4 is the top of the accepted range (doc/plan.rst, section Size). Release
1.3's grade figures and earlier releases' are in their records.

## Open items and weaknesses

- 1.06 GHz grade: the partition's 19.92 mW lies close to its 20.0 mW goal, on
  a packed placement whose neighbours gave 19.96 to 20.03 mW
  ([runs/power_logic.rst](runs/power_logic.rst)).
- 1.2 GHz base: the partition's setup at SS rose from 13.9 to 30.3 ps and its
  drop fell from 0.381% to 0.339% ([runs/spares_base.rst](runs/spares_base.rst)),
  but its hold at FF fell from 5.6 to 4.7 ps (`res_tready` into a bank's
  `ren_in`), and the top's setup at SS fell from 36.4 to 22.0 ps, on
  `s_body_tdata` paths whose hold padding at FF costs setup at SS; neither was
  traced further. The worst setup path moves between path families from one
  placement to the next. No useful skew or placement region was tried.
- ECO 2 takes 19 spares from six groups, up to 45 um from the ring node's
  registers, on `ring_clk` (10 ns). Its gate count is 19 against the plan's 10
  to 15, because every input is taken from a register output.
- The ring node's two-group rule is judged at the centre of its registers
  (doc/plan.rst, section Release 1.4).
- Three mutants survive at the top and four in the partition, each argued in
  [runs/mutants.rst](runs/mutants.rst). No formal proof was run. The memory
  clock gates' enables are checked by a unit bench only.
- The memories have typical views only, so every slack through them (derated
  by 10%) and their power are estimates.
- The kit's sequential Liberty drops the clock gates' clock arc with `scan_en`
  high in the open timer; the own timing checks and the ECO stages read
  corrected copies (`scripts/handoff_liberty.py`).
- The digit-broadcast spread and the routed utilization are not judged.
- ECO 1 is an all-layer ECO (release 1.1 has no spare cells).
- CI takes about 26 minutes on a clean clone, of which the product's mutants
  take eight. The bite checks of both ECO benches and of the derivative's
  bench (`make eco1-bench-bite`, `make eco2-bench-bite`,
  `make rows2-bench-bite`, 70 s, three minutes and three minutes) are not in
  CI.

- Two-row derivative: the top's VDD drop reads 1.476% of its 1.6% share,
  against 0.984% on VSS, because the whole VDD grid sits about 3 mV above its
  bumps; the cause was not found. Its bench's twelve runs took 49 to 64 s of
  processor time beside a CI run, over the product's 40 s, so its design
  descriptions state 75 s. It has no hand-off set or `--release` run yet.

## Releases

| Release | Commit | Record | What it holds | Build |
|---|---|---|---|---|
| 1.4 | `6236750` | [release_1_4](runs/release_1_4.rst) | spare cells in the 1.2 GHz grade, ECO 2 in metal only | `make signoff` (both grades, ECO 1 and ECO 2), then `make eco2-handoff eco2-handoff-check` |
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
databases with release 1.2's SHA-256 sums (`make release-sums`), and so
does release 1.4's.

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
| `make signoff` | both grades, both ECOs and the derivative to GDS, sign-off of each level, the own checks and hand-off read-backs (`SIGNOFF_ARGS=--record` records the figures) |
| `make grade-flow` | the 1.2 GHz grade's base layouts, with spares, in `build/flow_1200` |
| `make eco2` | ECO 2's metal-only stage on the base top, in `build/eco2/flow` |
| `make rows2-flow`, `make rows2-checks` | the two-row derivative's layouts in `build/flow_rows2`, and its own checks |

Sign-off is run one level at a time, partition first:

    signoff run signoff/kse_partition.toml -j 4
    signoff run signoff/assens_kse.toml -j 4
    signoff run signoff/assens_kse_eco1.toml -j 4
    signoff run signoff/kse_partition_1200.toml -j 4
    signoff run signoff/assens_kse_1200.toml -j 4
    signoff run signoff/assens_kse_1200_eco2.toml -j 4
    signoff run signoff/kse_partition_rows2.toml -j 4
    signoff run signoff/assens_kse_rows2.toml -j 4
