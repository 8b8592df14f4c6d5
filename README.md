# Assens-KSE

Assens-KSE is a TFHE LWE key-switching engine. It switches a ciphertext of up
to 2,048 coefficients (torus mod 2^32) to dimension 768 under a seeded key.
The mask of every key row is regenerated on chip by Kreyvium, so only the
row's 32-bit body is fetched from memory. The block is laid out in ASAP7 as
four identical hardened partitions (`kse_partition`: Kreyvium expanders, MAC
lanes and two accumulator register files) around a top (`assens_kse`: input
buffers, digit unit, body MAC and result stream).

<img src="doc/img/assens_kse_eco1_routed.png" alt="Routed top of the 1.06 GHz grade" width="320">

The current release is **release 1.10** (commit `1974ff4`). It times the
flat design in sign-off's timer, so that the hand-off read-back compares the
views with flat timing in one timer. Its layouts are release 1.9's, byte for
byte. It holds five layouts of the block:

| Layout | Levels | Period | ID |
|---|---|---|---|
| 1.06 GHz grade | `kse_partition`, `assens_kse_eco1` | 943 ps | 0x4B |
| 1.2 GHz grade, base with spare cells | `kse_partition_1200`, `assens_kse_1200` | 833 ps | 0x4B |
| 1.2 GHz grade, ECO 2 in metal only | `assens_kse_1200_eco2` | 833 ps | 0x4C |
| Two-row derivative, `GROUP_ROWS` = 2 | `kse_partition_rows2`, `assens_kse_rows2` | 943 ps | 0x4D |
| One-buffer derivative | `assens_kse_onebuffer` on `kse_partition` | 943 ps | 0x4E |

The grades drop into one place (outline, pins, bumps). The derivatives have
outlines of their own: the two-row one serves half the key-switch rate, and
the one-buffer top holds both resident ciphertexts in one buffer, for a die
11.3% smaller at the product's rate ([doc/integration.rst](doc/integration.rst)).
The design is described in [doc/interface.rst](doc/interface.rst),
[doc/plan.rst](doc/plan.rst), [doc/constraints.rst](doc/constraints.rst) and
[doc/design_review.rst](doc/design_review.rst). The RTL, the patches and the
outlines are frozen; a change needs a reason from a report, a review or a
failing test.

## Targets and results

The figures come from release 1.10's run on a clean clone of `1974ff4`
(`make signoff`, with `--release` on every level;
[record](runs/release_1_10.rst)). Partition first, then top, slack in ps.
Every level gives SIGNOFF PASS, and every own check passes.

| Target | Required | 1.06 GHz grade | 1.2 GHz base / ECO 2 | Two-row | One-buffer top | Run |
|---|---|---|---|---|---|---|
| Throughput | one group per 96 cycles a partition | 96.00 | 96.00 | 96.00 (goal) | 96.00 (goal) | bench `workload` |
| Setup at SS in func and shift, hold at FF | no negative slack | +71.6, +583.1, +6.8 / +57.7, +537.8, +7.9 | +20.6, +495.1, +2.0 / +36.3, +441.4, +9.8 / +35.9, +441.2, +9.8 | +68.7, +638.1, +6.9 / +76.5, +546.2, +8.3 | +59.0, +552.4, +8.1 | sign-off `slack` |
| Flat timing, the same three | no negative slack | +49.6, +537.8, +6.8 | +20.6, +441.4, +5.5 / +20.6, +441.2, +5.5 | +73.0, +546.2, +6.9 | +59.0, +552.4, +6.8 | `flat-timing` |
| Power, sustained workload | 20.0 and 90.0 mW at 943 ps (one-buffer top 84.5), 23.0 and 102.0 at 833 ps | 19.99, 86.45 mW | 21.74, 93.85 / 93.85 | 18.13, 78.93 | 84.41 mW (goal) | sign-off `power` |
| Static drop, worst net | 0.4% and 1.6% | 0.33%, 0.64% | 0.32%, 0.70% / 0.70% | 0.28%, 0.78% | 0.63% | sign-off `ir` |
| Placed cells, spares apart | about 22,000 and 9,000 | 16,076, 8,423 | 15,601 + 136, 8,975 + 170 | 11,701 + 102, 8,577 + 204 | 9,536 + 221 | `final-cells` |
| SLVT share | at most 28% a level | 0.5%, 0.6% | 0.8%, 4.3% / 4.3% | 0.7%, 1.2% | 3.8% | `final-cells` |
| Outline | partition at 56%, aspect 1.5 | 60.804 x 91.260, 199.26 x 199.26 um | the same | 4,616.4, 34,844.7 um2 (goals) | 176.796 x 199.26 um, 35,228 um2 (goal 35,734) | sign-off `goals` |
| Coverage, mutants caught | 90%, 26 of 30 and 14 of 20 | 100%, 28 and 18 / 99.6%, 29 and 19 | the same | 100%, 27 and 18 / 99.6%, 28 and 19 | 99.6%, 29 and 19 | sign-off |
| Scan, reset, trees, spares | every chain shifts, slew 55 ps, skew 30 ps, 30 um to a spare | pass | pass, 8 and 10 groups | pass, 6 and 12 groups | pass, 13 groups | own checks |
| Hand-off read-back | 2 ps of sign-off, views within 12 / 21 ps of flat | pass, 8.2 ps from flat (5.1 at release 1.1's top) | pass, 2.4 / 2.8 ps | pass, 6.2 ps | pass, 8.0 ps | `*handoff-check` |
| Sign-off | SIGNOFF PASS, `--release` | PASS | PASS | PASS | PASS | [excerpts](runs/excerpts/release_1_10/) |

Each memory counts its typical view's power plus the specification's figure,
so power and drop are estimates. Older releases' figures are in their records.

## Open items and weaknesses

- Thin margins: the 1.06 GHz partition's power (19.993 of 20.0 mW), the
  one-buffer top's (84.41 of 84.5 mW), and the 1.2 GHz partition's setup at
  SS and hold at FF (+20.6 and +2.0 ps). A change of a few cells in the
  partition moves its power by 0.05 mW ([runs](runs/runs.rst), r19-part-*).
- Sign-off's drop solver joins each M9 strap piece between two via stacks
  to the grid at one end only, so every top's drop reads high. It stands in
  `signoff/pending` as a `tool:` row, and `make ir-sources-check` keeps each
  pad's feed points on a via stack.
- The router's timer reads core clock outputs 15 to 18 ps lower at FF
  than sign-off's timer when the flat design's port reference is a
  partition register, so flat timing runs in sign-off's timer, as the
  read-back does ([record](runs/release_1_10.rst)). The one-buffer top keeps
  its repair budgets, which cover the router's reading.
- Not tested: a ring reset cancels a load that waits for a partition's EN.
- The ring reset sweep at the partitions' key-load start runs with the
  resets run's own case (n = 16, l = 2), not at n = 36 to 62 and l = 1,
  and steps the reset's entry by about one `clk` cycle with some values
  repeated or skipped, since the reset acts on a ring edge.
- The one-buffer top's twelve bench runs take over sign-off's 40 s aim:
  65 s of simulation in release 1.10's sign-off, against 38 s in the
  product's top. The stated time stops no run.
- The surviving mutants are argued in [runs/mutants.rst](runs/mutants.rst).
  The memories have typical views only.
- ECO 1's stage on release 1.1's top (`flow/assens_kse/eco1.tcl`) is kept
  but no longer built or tested; it runs at commit `4310b2a` (release 1.7).
  The lists of sums of releases 1.2 to 1.8 stay in their records.
- The kit's sequential Liberty drops the clock gates' clock arc with
  `scan_en` high in the open timer; the own timing checks use corrected
  copies (`scripts/handoff_liberty.py`).

## Releases

| Release | Commit | Record | What it holds |
|---|---|---|---|
| 1.10 | `1974ff4` | [release_1_10](runs/release_1_10.rst) | flat timing in sign-off's timer, release 1.9's layouts |
| 1.9 | `336c9d9` | [release_1_9](runs/release_1_9.rst) | ring reset at the partitions' key-load start repaired, every level laid out anew |
| 1.8 | `0bbbb0c` | [release_1_8](runs/release_1_8.rst) | four faults at the ports repaired, every level laid out anew |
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
with the SHA-256 sums of release 1.9, whose layouts release 1.10 carries. The earlier releases rebuild from
their own commits, and their sums stay in their records.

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
