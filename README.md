# Assens-KSE

Assens-KSE is a TFHE LWE key-switching engine. It switches a ciphertext of up
to 2,048 coefficients (torus mod 2^32) to dimension 768 under a seeded key.
The mask of every key row is regenerated on chip by Kreyvium, so only the
row's 32-bit body is fetched from memory. The block is laid out in ASAP7 as
four identical hardened partitions (`kse_partition`: Kreyvium expanders, MAC
lanes and two accumulator register files) around a top (`assens_kse`: input
buffers, digit unit, body MAC and result stream).

<img src="doc/img/assens_kse_onebuffer_routed.png" alt="Routed top of the one-buffer derivative" width="320">

The current release is **release 1.7** (commit `4310b2a`). It holds five
layouts of the block:

| Layout | Levels | Period | ID | Since |
|---|---|---|---|---|
| 1.06 GHz grade | `kse_partition`, `assens_kse_eco1` | 943 ps | 0x4B | release 1.2, rebuilt byte for byte |
| 1.2 GHz grade, base with spare cells | `kse_partition_1200`, `assens_kse_1200` | 833 ps | 0x4B | release 1.4, rebuilt byte for byte |
| 1.2 GHz grade, ECO 2 in metal only | `assens_kse_1200_eco2` | 833 ps | 0x4C | release 1.4, rebuilt byte for byte |
| Two-row derivative, `GROUP_ROWS` = 2 | `kse_partition_rows2`, `assens_kse_rows2` | 943 ps | 0x4D | release 1.5, rebuilt byte for byte |
| One-buffer derivative | `assens_kse_onebuffer` on the released `kse_partition` | 943 ps | 0x4E | release 1.6, laid out again in 1.7 |

The grades drop into one place (outline, pins, bumps). The derivatives have
outlines of their own and do not drop into it: the two-row one serves half
the key-switch rate, and the one-buffer top holds both resident ciphertexts
in one buffer, for a die 11.3% smaller at the product's rate
([doc/integration.rst](doc/integration.rst)). The design is described in
[doc/interface.rst](doc/interface.rst), [doc/plan.rst](doc/plan.rst),
[doc/constraints.rst](doc/constraints.rst) and
[doc/design_review.rst](doc/design_review.rst). The RTL, the patches and the
outlines are frozen; a change needs a reason from a report, a review or a
failing test.

## Targets and results

The figures come from release 1.7's run on a clean clone of `4310b2a`
(`make signoff`, with `--release` on the one-buffer top;
[record](runs/release_1_7.rst)). Partition first, then top, slack in ps.

| Target | Required | 1.06 GHz grade | 1.2 GHz base / ECO 2 | Two-row | One-buffer top | Run |
|---|---|---|---|---|---|---|
| Throughput | one group per 96 cycles a partition | 96.00 | 96.00 | 96.00 (goal) | 96.00 (goal) | bench `workload` |
| Setup at SS in func and shift, hold at FF | no negative slack | +44.7, +614.8, +8.3 / +82.1, +541.9, +8.7 | +30.3, +502.3, +4.7 / +22.0, +427.9, +9.6 / +21.6, +428.3, +9.6 | +40.6, +631.1, +9.2 / +96.7, +541.4, +11.2 | +83.1, +496.2, +11.5 (partition as released) | sign-off `slack` |
| Flat timing, the same three | no negative slack | +39.3, +541.9, +5.8 | +28.8, +427.8, +4.9 / +27.9, +428.3, +4.9 | +48.9, +541.4, +7.5 | +39.3, +496.1, +9.3 | `flat-timing` |
| Power, sustained workload | 20.0 and 90.0 mW at 943 ps (one-buffer top 84.5), 23.0 and 102.0 at 833 ps | 19.92, 86.17 mW | 21.71, 93.62 / 93.63 | 18.10, 78.78 | 84.20 mW (goal) | sign-off `power` |
| Static drop, worst net | 0.4% and 1.6% | 0.27%, 0.66% | 0.34%, 0.70% / 0.70% | 0.26%, 0.79% | 0.63% | sign-off `ir` |
| Placed cells, spares apart | about 22,000 and 9,000 | 16,042, 8,456 | 15,697 + 136, 9,162 + 221 | 12,001 + 102, 8,901 + 221 | 9,193 + 170 | `final-cells` |
| SLVT share | at most 28% a level | 0.4%, 2.0% | 0.6%, 2.1% / 2.1% | 0.6%, 0.3% | 4.8% | `final-cells` |
| Outline | partition at 56%, aspect 1.5 | 60.804 x 91.260, 199.26 x 199.26 um | the same | 4,644.9, 34,956 um2 (goals) | 176.796 x 199.26 um, 35,228 um2 (goal 35,734) | sign-off `goals` |
| Coverage, mutants caught | 90%, 26 of 30 and 14 of 20 | 100%, 27 and 19 / 99.6%, 28 and 19 | the same | the same | 99.6%, 28 and 19 | sign-off |
| Scan, reset, trees, spares | every chain shifts, slew 55 ps, skew 30 ps, 30 um to a spare | pass | pass, 8 and 13 groups | pass, 6 and 13 groups | pass, 10 groups, skew 12.2 ps | own checks |
| Hand-off read-back | 2 ps of sign-off, views within 12 / 21 ps of flat | pass | pass | pass | within 1.13 ps; FF setup 5.14 ps from flat | `*handoff-check` |
| Sign-off | SIGNOFF PASS, `--release` on new levels | PASS | PASS | PASS | PASS under `--release` | [excerpts](runs/excerpts/release_1_7/) |

Each memory counts its typical view's power plus the specification's figure,
so power and drop are estimates. Older releases' figures are in their records.

## Closed in release 1.7

- The one-buffer top's hand-off read-back meets every bar, and `make
  signoff` ends with status 0. Flat timing counted the port delays from a
  partition register, and the router's timer, unlike sign-off's, captures an
  output at that register's early clock, so every output read 22 ps lower
  at FF. The layout now repairs the outputs against 46 ps tighter budgets:
  the gap went from 16.27 to 5.14 ps, at the same 84.20 mW
  ([record](runs/onebuffer_clock_balance.rst)).
- The one-buffer bench holds a beat that waits for a buffer slot to 2 edges
  after the read that frees it, as the interface now states, and a bite
  copy one cycle later is caught.
- CI binds each group to processors of its own, as many as `nproc` gives,
  runs the bite checks of the ECO 1, ECO 2, two-row and one-buffer benches
  with their tests, and checks that every target of `make test` is in
  exactly one group: 489 s on a clean clone with an empty HOME, load
  average peak 10.7 ([runs/ci_time.rst](runs/ci_time.rst)).

## Open items and weaknesses

- The router's timer still reads the one-buffer top's outputs 22 ps lower
  at FF than sign-off's timer; the budgets only keep them off the worst
  path. The top's setup at SS fell from +103.3 to +83.1 ps. The released
  tops read their outputs low in the same way; the product's and ECO 1's
  gaps (7.56 and 11.27 ps) sit near the 12 ps bar, in their released layouts.
- Sign-off's drop solver joins each M9 strap piece between two via stacks
  to the grid at one end only, so every top's drop reads high. It stands in
  `signoff/pending` as a `tool:` row, and `make ir-sources-check` keeps each
  pad's feed points on a via stack.
- Power margins are thin: 0.3 mW on the one-buffer top, and the 1.06 GHz
  partition's 19.92 mW against 20.0.
- The 1.2 GHz base's hold at FF (4.7 ps, `res_tready` into a bank's
  `ren_in`) and its top's setup (22.0 ps, `s_body_tdata`, whose hold
  padding at FF costs setup) are thin (`make rows2-thin-paths`). Neither
  was fixed.
- The benches' twelve runs take over sign-off's 40 s aim: about 42 s in the
  product, up to 64 s in the two-row derivative (75 s stated) and 60 to
  79 s in the one-buffer top (90 s stated). The stated time stops no run.
- The surviving mutants are argued in [runs/mutants.rst](runs/mutants.rst).
  The memories have typical views only.
- The kit's sequential Liberty drops the clock gates' clock arc with
  `scan_en` high in the open timer; the own timing checks use corrected
  copies (`scripts/handoff_liberty.py`).

## Releases

| Release | Commit | Record | What it holds |
|---|---|---|---|
| 1.7 | `4310b2a` | [release_1_7](runs/release_1_7.rst) | one-buffer top laid out again with repair budgets, beside releases 1.2, 1.4 and 1.5 rebuilt |
| 1.6 | `33dc7ce` | [release_1_6](runs/release_1_6.rst) | one-buffer derivative of the top, beside releases 1.2, 1.4 and 1.5 rebuilt |
| 1.5 | `845b56e` | [release_1_5](runs/release_1_5.rst) | two-row derivative at 943 ps |
| 1.4 | `6236750` | [release_1_4](runs/release_1_4.rst) | spare cells in the 1.2 GHz grade, ECO 2 in metal only |
| 1.3 | `10793f2` | [release_1_3](runs/release_1_3.rst) | 1.2 GHz grade at 833 ps |
| 1.2 | `4671e22` | [release_1_2](runs/release_1_2.rst) | ECO 1, check-bit error injection |
| 1.1 | `49a1653` | [release_1_1](runs/release_1_1.rst) | memory clock gating, designed clock trees |
| 1.0 | `34dc704` | [release_1_0](runs/release_1_0.rst) | first signed-off block |

Each release was signed off from a clean clone of its commit beside the
project's folder, so that sign-off compared the locked limits. To rebuild a
release, clone its commit, link `build/` to an empty folder and run the
commands in its record. `make release-sums` compares the rebuilt layouts
with the SHA-256 sums of releases 1.2, 1.4, 1.5 and 1.7. Release 1.6's
one-buffer layout rebuilds from its own commit, and its sums stay in its
record.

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
| `make signoff` | every layout to GDS, sign-off of each level, the own checks and the hand-off read-backs (`SIGNOFF_RELEASE_LEVELS` names levels run with `--release`) |
| `make onebuffer-flow`, `make onebuffer-checks` | the one-buffer top's layout, and its own checks with the hand-off read-back |
| `make onebuffer-bench-bite` | the one-buffer bench against mutants of its patch |
| `make onebuffer-port-gap` | the one-buffer top's port slack on the views against flat timing, in both timers, with the clock arrival by register group |

Sign-off runs one level at a time, partition first, for example
`signoff run signoff/kse_partition.toml -j 4` and then
`signoff run signoff/assens_kse_onebuffer.toml -j 4`.
