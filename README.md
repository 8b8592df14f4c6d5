# Assens-KSE

Assens-KSE is a TFHE LWE key-switching engine. It switches a ciphertext of up
to 2,048 coefficients (torus mod 2^32) to dimension 768 under a seeded key.
The mask of every key row is regenerated on chip by Kreyvium, so only the
row's 32-bit body is fetched from memory. The block is laid out in ASAP7 as
four identical hardened partitions (`kse_partition`: Kreyvium expanders, MAC
lanes and two accumulator register files) around a top (`assens_kse`: input
buffers, digit unit, body MAC and result stream).

<img src="doc/img/assens_kse_rows2_routed.png" alt="Routed top of the two-row derivative" width="360">

The current release is **release 1.5** (commit `845b56e`). It holds four
layouts of the block:

| Layout | Levels | Period | ID | Since |
|---|---|---|---|---|
| 1.06 GHz grade | `kse_partition`, `assens_kse_eco1` | 943 ps | 0x4B | release 1.2, rebuilt byte for byte |
| 1.2 GHz grade, base with spare cells | `kse_partition_1200`, `assens_kse_1200` | 833 ps | 0x4B | release 1.4, rebuilt byte for byte |
| 1.2 GHz grade, ECO 2 in metal only | `assens_kse_1200_eco2` | 833 ps | 0x4C | release 1.4, rebuilt byte for byte |
| Two-row derivative, `GROUP_ROWS` = 2 | `kse_partition_rows2`, `assens_kse_rows2` | 943 ps | 0x4D | new in release 1.5 |

The grades drop into one place (outline, pins, bumps). The derivative serves
a system that needs half the key-switch rate; it has its own outline and
does not drop into the grades' place ([doc/integration.rst](doc/integration.rst)).
The design is described in [doc/interface.rst](doc/interface.rst),
[doc/plan.rst](doc/plan.rst), [doc/constraints.rst](doc/constraints.rst),
[doc/design_review.rst](doc/design_review.rst) and
[doc/integration.rst](doc/integration.rst). The RTL, the patches and the
outlines are frozen; a change needs a reason from a report, a review or a
failing test.

## Targets and results

The figures come from release 1.5's run on a clean clone of `845b56e`
(`make signoff`, with `--release` on the derivative's levels;
[record](runs/release_1_5.rst)). Partition first, then top, slack in ps.

| Target | Required | 1.06 GHz grade | 1.2 GHz base / ECO 2 | Derivative | Run |
|---|---|---|---|---|---|
| Throughput | one group per 96 cycles a partition | 96.00 cycles | 96.00 cycles | 96.00 cycles, two-row groups (goal) | bench run `workload` |
| Setup at SS in func and shift, hold at FF | no negative slack | +44.7, +614.8, +8.3 / +82.1, +541.9, +8.7 | +30.3, +502.3, +4.7 / +22.0, +427.9, +9.6 / +21.6, +428.3, +9.6 | +40.6, +631.1, +9.2 / +96.7, +541.4, +11.2 | sign-off `slack` |
| Flat timing, the same three | no negative slack | +39.3, +541.9, +5.8 | +28.8, +427.8, +4.9 / +27.9, +428.3, +4.9 | +48.9, +541.4, +7.5 | `flat-timing` |
| Power, sustained workload | 20.0 and 90.0 mW at 943 ps, 23.0 and 102.0 mW at 833 ps | 19.92, 86.17 mW | 21.71, 93.62 / 93.63 mW | 18.10, 78.78 mW | sign-off `power`, `goals` |
| Static drop, worst net | 0.4% and 1.6% | 0.27%, 0.66% | 0.34%, 0.70% / 0.70% | 0.26%, 0.79% | sign-off `ir` |
| Placed cells, spares apart | about 22,000 and 9,000 (11,000 at G = 2) | 16,042, 8,456 | 15,697 + 136, 9,162 + 221 | 12,001 + 102, 8,901 + 221 | `final-cells`, spare checks |
| SLVT share, approved cells only | at most 28% a level | 0.4%, 2.0% | 0.6%, 2.1% / 2.1% | 0.6%, 0.3% | `final-cells` |
| Outlines, frozen | partition at 56% and aspect 1.5, channels about 10 um | 60.804 x 91.260, 199.26 x 199.26 um | the same, pins and bumps too | 55.674 x 83.430, 189.000 x 184.950 um (goals) | sign-off `goals`, drop-in and outline checks |
| Coverage, mutants caught | 90% of lines and branches, 85% and 70% | 100%, 27 and 19 of 30 and 20 / 99.6%, 28 and 19 | the same | 100%, 27 and 19 / 99.6%, 28 and 19 | sign-off `coverage`, `mutants` |
| Scan, reset, clock trees, spares | every chain shifts, no unknown output, slew 55 ps, skew 30 ps, 30 um to a spare group | pass, no spares | pass, 8 and 13 groups, ECO 2 took 19 | pass, 6 and 13 groups, skew 22.4 and 23.7 ps | `scan-shift`, `reset-x`, `clock-tree`, spare checks |
| Hand-off set read back | within 2 ps of sign-off, top on views within 12 / 21 ps of flat | pass | pass | within 0.90 ps, 10.25 ps (hold at SS) | `handoff-check-eco1`, `eco2-handoff-check`, `rows2-handoff-check` |
| Sign-off | SIGNOFF PASS, `--release` on the new levels | PASS at both levels | PASS at all three | PASS under `--release` at both | [excerpts](runs/excerpts/release_1_5/) |

Each memory counts its typical view's power plus the specification's figure,
so power and drop are estimates. Older releases' figures are in their records.

## Closed in release 1.5

- The derivative is signed off under the release bars at both levels, with
  its outline, power and throughput goals judged and its committed views
  and bump map rebuilt equal ([record](runs/release_1_5.rst)). Its hand-off
  set is packed and read back (`make rows2-handoff rows2-handoff-check`,
  [doc/integration.rst](doc/integration.rst)).
- Each bump now feeds every strap under its pad along a row of points. With
  one point at the pad's centre, the drop followed the pads' places against
  the M8 straps: the derivative's top read 1.476% on VDD and now 0.61%
  ([runs/supply_feed_points.rst](runs/supply_feed_points.rst)).
- CI runs the product's mutants again (26 to 27 minutes with an empty HOME).
- The derivative partition's power is given by group (doc/plan.rst, section
  Release 1.5): a key switch costs 838.8 nJ against the product's 461.7 nJ,
  since the banks and state registers draw as much at G = 2.

## Open items and weaknesses

- Sign-off's drop solver joins each M9 strap piece between two via stacks
  to the grid at one end only, so every top's drop reads high. It stands in
  `signoff/pending` as a `tool:` row, nothing fails under it, and
  `make ir-sources-check` keeps each pad's feed points on a via stack.
- The 1.06 GHz partition's 19.92 mW lies close to its 20.0 mW goal
  ([runs/power_logic.rst](runs/power_logic.rst)).
- The 1.2 GHz base's hold at FF (4.7 ps, `res_tready` into a bank's
  `ren_in`) and its top's setup at SS (22.0 ps, `s_body_tdata`, whose hold
  padding at FF costs setup) are thin; the same causes thin the derivative
  (`make rows2-thin-paths`). Neither was fixed.
- The mutants that survive at each level are argued in
  [runs/mutants.rst](runs/mutants.rst). No formal proof was run.
- The memories have typical views only, so slack through them and their
  power are estimates. The digit-broadcast spread and the routed
  utilization are not judged.
- The benches' twelve runs take over sign-off's 40 s aim: up to 64 s in the
  derivative (its descriptions state 75 s) and about 42 s in the product.
  The stated time stops no run.
- The bite checks of the ECO and derivative benches (`make eco1-bench-bite`,
  `eco2-bench-bite`, `rows2-bench-bite`) are not in CI, which takes 8 to
  10 minutes with an empty HOME ([runs/ci_time.rst](runs/ci_time.rst)).
- The kit's sequential Liberty drops the clock gates' clock arc with
  `scan_en` high in the open timer; the own timing checks and the hand-off
  read-backs use corrected copies (`scripts/handoff_liberty.py`).
- ECO 1 is an all-layer ECO (release 1.1 has no spare cells).

## Releases

| Release | Commit | Record | What it holds | Build |
|---|---|---|---|---|
| 1.5 | `845b56e` | [release_1_5](runs/release_1_5.rst) | two-row derivative at 943 ps, beside releases 1.2 and 1.4 rebuilt | `make signoff SIGNOFF_RELEASE_LEVELS="kse_partition_rows2 assens_kse_rows2"`, then `make rows2-handoff rows2-handoff-check` |
| 1.4 | `6236750` | [release_1_4](runs/release_1_4.rst) | spare cells in the 1.2 GHz grade, ECO 2 in metal only | `make signoff`, then `make eco2-handoff eco2-handoff-check` |
| 1.3 | `10793f2` | [release_1_3](runs/release_1_3.rst) | 1.2 GHz grade at 833 ps | `make signoff`, then `make grade-handoff grade-handoff-check` |
| 1.2 | `4671e22` | [release_1_2](runs/release_1_2.rst) | ECO 1, check-bit error injection | `make signoff`, then `make handoff-eco1 handoff-check-eco1` |
| 1.1 | `49a1653` | [release_1_1](runs/release_1_1.rst) | memory clock gating, designed clock trees | `make signoff`, then `make handoff handoff-check` |
| 1.0 | `34dc704` | [release_1_0](runs/release_1_0.rst) | first signed-off block | as release 1.1 |

Each release was signed off from a clean clone of its commit beside the
project's folder, so that sign-off compared the locked limits. To rebuild a
release, clone its commit, link `build/` to an empty folder and run its
commands. `make release-sums` compares the rebuilt grades with the SHA-256
sums of releases 1.2, 1.4 and 1.5.

## Tools and commands

The project needs the synthesis tool, the place-and-route tool, the simulator
and the equivalence checker named in [tools/README.rst](tools/README.rst),
which gives their versions and which of them runs each step. It also needs the
OpenROAD tools, Verilator, KLayout, Python 3 and the `signoff` command, which
is the project's sign-off: only its SIGNOFF PASS counts as signed off. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | every check that CI runs, one group of `ci.mk` after another (`.ci/run` runs them side by side) |
| `make signoff` | every layout to GDS, sign-off of each level, the own checks and the hand-off read-backs (`SIGNOFF_ARGS=--record` records the figures, `SIGNOFF_RELEASE_LEVELS` names levels run with `--release`) |
| `make grade-flow`, `make eco2`, `make rows2-flow` | the 1.2 GHz grade's layouts, ECO 2's stage, the derivative's layouts |
| `make rows2-checks`, `make rows2-handoff rows2-handoff-check` | the derivative's own checks, and its hand-off set with its read-back |

Sign-off runs one level at a time, partition first, for example
`signoff run signoff/kse_partition_rows2.toml -j 4` and then
`signoff run signoff/assens_kse_rows2.toml -j 4`.
