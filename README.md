# pwlc

pwlc is the piecewise-linear corrector of a 560 MS/s four-way interleaved
digitizer, with the four-lane source-synchronous capture from its
sub-converters. Every 140 MHz core cycle it takes one sample from each lane,
looks up offset and gain in a 32 x 16 grid indexed by amplitude and slope,
interpolates them bilinearly and delivers four corrected 14-bit samples, 12
cycles later. A least-squares updater refines the grid from a calibration
tone, and the host loads and reads the tables over a register ring. We build
it in IHP SG13G2 from RTL to GDS with eight 256 x 32 two-port SRAMs. Release
1.7.1 has 33,776 synthesized cells (`lp2_whole2`) and 41,689 placed without
ties and fill, spares included (`make lp2-own-checks` on `lp2_6`). The block goes to the chip as
a hard partition with its GDS, abstract, Liberty models at three corners,
netlists, parasitics and constraints. It comes in two speed grades with the
same pins and outline, 140 MHz for the 560 MS/s converter (releases 1.1,
1.2, 1.4, 1.5, 1.6, 1.7 and 1.7.1) and 160 MHz for the 640 MS/s one
(release 1.3).

<img src="runs/lp2_final.png" alt="routed layout lp2_6 of release 1.7.1" height="420">

*The routed layout `lp2_6` of release 1.7.1, drawn by `make lp2-pictures`.*

The current release is 1.7.1, commit `05841d6`, the second low-power
respin with release 1.5's function, release 1.4's pins and outline and
`ID` 0x7051, laid out anew (`lp2_6`, whose RTL and layout are those of
`9b74851`; `05841d6` adds hand-off constraints with corrected references).
The interpolators keep their waiting
samples in rotating entries that clock one at a time instead of a shift,
port B leaves out the write-back of a word that an update leaves
unchanged, and the even macro does not read at row 31. A bank takes no
update request while it runs a fill, and `TBL_CMD` starts an access only
with its unnamed bits zero; release 1.7 (`64adb1e`, layout `lp2_3`) and
every earlier release keep one update of a fill's window and decode
`TBL_CMD` on bits 2:0 (interface specification, Telling releases apart).
In operation, streaming the calibration tone, release 1.7.1 draws 99.020
mW against release 1.5's 105.411 mW (6.1% less) and 97.404 mW on
`cal_edges` against 103.695 mW (6.1% less). Over the whole workload run it
draws 42.901 mW. Its release run ends SIGNOFF PASS with 32 checks (`release37` on `05841d6`), the
project's own checks pass 35 of 35, and `lp2_whole2` recorded its figures. The release notes give
every release in full.

## Targets and results

The limits are the specification's, as the locked limits of release 1.7
and its sign-off configurations hold them. The results are release 1.7.1's
layout `lp2_6`, from the record run `lp2_whole2`, the release run
`release37`, the partial runs `lp2_peak2` and `lp2_wholerun2` and `make
lp2-own-checks`, built from the design files of the release commit
`05841d6`. Each
power figure names its window: the streaming window is 42.845 us on the
calibration tone and 28.561 us on `cal_edges`, and the whole workload run
is 1,479.769 us, mostly table read-back. Power is at the typical corner
without glitches, with the macros from the kit's SRAM Liberty (an
estimate).

| target | limit | release 1.7.1 | run |
|---|---|---|---|
| throughput | 4 samples a cycle | 4.000 | sign-off `bench`, `release37` |
| latency, FIFO read to output | at most 13 cycles | 12 | sign-off `bench`, `release37` |
| clocks | `core_clk` and `fclk0` to `fclk3` at 140 MHz (7.1428 ns), `ring_clk` and scan shift at 25 MHz | timed at 7.1428 ns | sign-off `clocks`, `release37` |
| power streaming the calibration tone | at most 100.14 mW, 95% of release 1.5's | 99.020 mW, 82.5 mA at 1.2 V (release 1.7: 99.041 mW) | sign-off `power`, `goals`, `lp2_whole2`, `release37` |
| power streaming `cal_edges` | at most 98.51 mW | 97.404 mW, 81.2 mA (release 1.7: 97.301 mW) | sign-off `power`, `goals`, `lp2_peak2` |
| power over the whole workload run | at most 47.44 mW | 42.901 mW | sign-off `power`, `goals`, `lp2_wholerun2` |
| setup, hold, both modes, all corners | 0 ns | +0.426 ns, +0.052 ns | sign-off `slack`, `lp2_whole2`, `release37` |
| clock gating checks | met, both modes, both corners | worst setup 3.091 ns, hold 0.247 ns over 255 gates | sign-off `slack`, `release37`; `make lp2-own-checks` |
| port budgets | lanes 1.3 ns either side of the `fclk` edge at the pins, 3.2 ns to the decimation filter, 20 ns on the ring | met within the figures above | sign-off `slack`, `constrained`, `release37` |
| bench, mutants, coverage | all pass; 85% of 30 and 70% of 20 caught, 90% | passed | sign-off `bench`, `gatesim`, `mutants`, `coverage`, `release37` |
| update requests behind a fill, reserved `TBL_CMD` values | as the interface specification says | `fill_updates` and `tbl_cmd_reserved` pass, and each fails without its mend | sign-off `bench`; `make lp2-mend-tests`, `lp2-mend-tests-bad` |
| function against release 1.5 | every output on every cycle, `ID` aside, where no fill meets `cal_en` and no reserved `TBL_CMD` value is written | 43 of 43 lockstep runs in each simulator, four planted faults caught | `make lp2-lockstep`, `lp2-lockstep-bad` |
| die area, outline, pins, pin order | 2,864,000 to 2,875,000 um2, release 1.4's abstract | 2,869,531 um2, abstract equal to release 1.4's | sign-off `goals`, `frozen`, `release37` |
| cells | size 62,000 in the locked limits | 33,776 synthesized | `lp2_whole2` |
| utilization | 52% of the core less the keep-out | 54.8% | `make lp2-own-checks` |
| static IR drop | at most 3% per rail | 0.059% on VDD streaming the tone | sign-off `ir`, `lp2_whole2` |
| `core_clk` insertion, skew over all sinks | at most 2.7 ns, 0.6 ns | 1.847 ns, 0.566 ns (slow) over 4,867 sinks with the 1,647 gated flops | `make lp2-own-checks` |
| lane capture spread, `fclk` insertion | at most 350 ps, 1.2 ns | 17 to 60 ps, 0.645 to 0.791 ns (slow) | `make lp2-own-checks` |
| scan | 13 chains, every flop | 13 chains, every gated flop on one, all shift; the datapath reset bit toggles 234 times in the alternating pattern (117 asked) and the lane resets see none | `make lp2-own-checks` |
| control outputs after reset | never unknown | known after reset, 4 seeds | `make lp2-own-checks` |
| spares | 21 spares and 7 ties a cluster, every kind within 200 um | 68 clusters, worst planned reach 173.2 um | `make lp2-own-checks` |
| hand-off constraints | the block's slacks within 5 ps at each corner | within 0.5 ps, with corrected references | `make lp2-own-checks` |
| DRC, LVS, antennas, crossings, equivalence, hand-off views | clean, built and held to their committed copies | passed | sign-off, `release37` |

## Releases

| release | what it is | commit | configuration | release run (record run) | verdict |
|---|---|---|---|---|---|
| 1.7.1 | release 1.7 with two faults mended, a new layout `lp2_6`, `ID` 0x7051, 99.020 mW streaming the tone | `05841d6` (RTL and layout of `9b74851`) | `signoff/pwlc_lp2.toml` (with `_peak` and `_whole`) | `release37`, `release36` (`lp2_whole2`) | SIGNOFF PASS, 32 checks; own checks 35 of 35 |
| 1.7 | a second low-power respin, `ID` 0x7051, 99.041 mW streaming the tone; keeps one update of a fill's window and decodes `TBL_CMD` on bits 2:0 | `64adb1e` | `signoff/pwlc_lp2.toml` (with `_peak` and `_whole`) | `release29` (`lp2_whole1`) | SIGNOFF PASS, 32 checks |
| 1.6.1 | release 1.6's layout byte for byte, with the power in operation of releases 1.3, 1.5 and 1.6 and the corrected figures | `1484fe9` | the six `signoff/pwlc_*_tone.toml` and `*_peak.toml` | `release27`, `release28` (`op2`) | SIGNOFF PASS, 32 checks each |
| 1.6 | a low-power respin of the 140 MHz block, `ID` 0x7041, 45.184 mW over the whole run | `544acab` | `signoff/pwlc_lp.toml` | `release21` (`lp_whole3`) | SIGNOFF PASS, 32 checks |
| 1.5 | release 1.4 with `STATUS.raw_active` and `ID` 0x7032 in metal alone | `039369f` | `signoff/pwlc_metal.toml` | `release15` (`metal_whole2`) | SIGNOFF PASS, 32 checks |
| 1.4 | release 1.2 with 69 clusters of spare cells | `43bbcd3` | `signoff/pwlc_spare.toml` | `release11` (`spare_whole2`) | SIGNOFF PASS, 32 checks |
| 1.3 | the 160 MHz grade of release 1.2 | `8b3d1b8` | `signoff/pwlc_160.toml` | `release10` (`g160_whole2`) | SIGNOFF PASS, 32 checks |
| 1.2 | release 1.1 with `CTRL.raw`, an ECO | `36604f1` | `signoff/pwlc_raw.toml` | `release6` (`raw_whole3`) | SIGNOFF PASS, 32 checks |
| 1.1 | release 1.0's layout, the density deck left to the chip | `2509261` | `signoff/pwlc.toml` | `release3` (`whole6`) | SIGNOFF PASS, 31 checks |
| 1.0 | the first release layout `route3` | `db1c950` | `signoff/pwlc.toml` | `release2` (`whole5`) | SIGNOFF FAIL on `TM2.c` alone, not signed off |

Releases 1.1 to 1.6 signed off on 1.7's commit (`release30` to
`release35`, SIGNOFF PASS with 32, 31, 32, 32, 32 and 32 checks). Their
configurations have since changed only in the reasons of two crossing
waivers; a fresh clone of `8d8d768`, which has them, rebuilt and signed off releases 1.1 to 1.6 with them in 273 minutes, SIGNOFF PASS with 30, 31, 31, 31, 31 and 31 checks (`lock` N/A outside the workspace), own checks 24, 24, 26, 28, 32 and 35 of as many, three equivalence proofs passed and every GDS byte for byte as released (run `fresh9`, `runs/fresh9_signoff.txt`). No release run of 1.1 to 1.6 was made with the new reasons. On `814cf5f`, `make signoff` ran in a clean clone whose build folder held those layouts and release 1.7.1's, with the clone's files dated before the build so that make took the layouts as current. Releases 1.1 to 1.6 ended SIGNOFF PASS with 31, 32, 32, 32, 32 and 32 checks, own checks 24, 24, 26, 28, 32 and 35 of as many, the three equivalence proofs passed and every GDS was as released (run `warm11`, `runs/warm11_signoff.txt`). The run was stopped by hand at the start of release 1.7.1's part. That part had run in full on `05841d6` (`lp2_part1`, `runs/lp2_part1_signoff.txt`): the layout was rebuilt from its floorplan byte for byte, equivalence passed, sign-off ended PASS with 32 checks, both partial power runs passed and the own checks passed 35 of 35.

## Open items

The sign-off's list of open items is empty. These are left unchecked or only
partly checked, and the integration notes (What sign-off did not check) give
them in full.

- Global density is judged in the chip's sign-off, and on the block's GDS only `TM2.c` fails (`whole5`, `density1`, `raw_density1`, `spare_density1`, `metal_density1`, `lp_density1`, `lp2_density1`, `lp2_density2`).
- The SRAMs are black boxes to DRC and LVS.
- The `rtl` check rests on random cycles for part of its compare points (548 of 18,424 in `whole6`, 551 of 18,460 in `release15`).
- Scan capture and fault coverage are not simulated, and no test patterns exist.
- The metal fill is not in the extracted parasitics.
- The `core_clk` skew over all sinks has 58 ps of margin at the slow corner (`metal2`).
- The design places 36,816 cells against the requirements' estimate of about 31,000 (`route3`), and a smaller updater is left to a later release.
- The 160 MHz grade's `core_clk` skew has 42 ps of margin, and one macro's clock lead is at its limit, 0.2001 ns with +0.293 ns of slack on its read paths (`g160_route3`, `g160_whole2`).
- The equivalence checker leaves 6 compare points of the 160 MHz grade's final netlist undecided in 30 minutes, and the chain through its synthesis is proved instead.
- The density deck was not run on the 160 MHz grade's GDS.
- Release 1.4's core reset has only five copies, all beside the reset unit, and a lane's free-running clock leaves lie 97 to 511 um from the spare cluster at its capture box (`spare1`).
- The free `mux2_1` and `nor2_1` spares of release 1.5 reach 205.0 and 204.7 um, over release 1.4's 200 um, since the ring node's cluster gave both of each (`metal2`).
- The ring domain's reset alone is forced only in a direct simulation outside sign-off (11 seeds), since sign-off refuses a bench that reaches into the design.
- No drawn mutant landed in release 1.5's new synchronizer, so the bench's bad-input runs stand for it.
- Release 1.7.1 meets its goals in operation with 1.12 mW to spare on the tone and 1.11 mW on `cal_edges` (`lp2_whole2`, `lp2_peak2`). Layouts of the same netlist drew 99.02 to 100.42 mW with sink clusters of 8, 10 and 12, so that margin is about the spread between layouts (`runs/lp2_mend.rst`). The updater's ungated registers (at most 0.28 mW) were not gated, and the delay lines gave 2.78 mW of the 3.8 mW estimated (release 1.7).
- The `core_clk` skew over all sinks of release 1.7.1 has 34 ps of margin at the slow corner (0.566 ns, `lp2_6`).
- No single `make signoff` has run to its end on the current commit, since a whole run takes about six hours. Its commands ran on `18b2403` in four clean clones side by side, each part passing (`base_part1`, `g160_part1`, `spare_part1`, `lp_part1`, `runs/spare_plan.rst`); four of its sign-offs ran a second time there, three after the kernel's OOM killer had ended them and one after release 1.4's layout was copied in from another clone.
- The Liberty check takes rst_n's recovery into the lane domains up to 70 ps shorter in the model than flat (62 ps in `lp2_3`, 47 ps before), a known slew difference of flat timing.
- Power figures leave out glitches, take the SRAM Liberty at the typical corner alone, and count port B's accesses at the product of two duties on one net (release 1.7 streaming the tone 3.4 mW, 7.6 mW counted once per net; counted that way the saving against release 1.5 is still 6.0%).
- `cal_edges`, chosen as the peak input, draws less than the calibration tone on every layout, so the budget takes the tone's figure; no other input was run streaming.
- Releases 1.1, 1.2 and 1.4 were not measured in operation; release 1.5's streaming figure stands for them as an estimate.
- The spare planner orders candidates at equal distances as numpy's sort does, which changes with the vector unit numpy dispatches to. The layouts of releases 1.4, 1.6 and 1.7.1 therefore take committed plans (`flow/spare_plan/`, `flow/lp/spare_plan/`, `flow/lp2/spare_plan/`), each only on the DEF it was made from, and remaking one (`make check-spare-plan`, `make spare-plan-commit`) needs AVX2 and numpy 2.4.6. No AVX-512 host was at hand, so the plan that numpy's own order gives there was not run (`runs/spare_plan.rst`).
- Release 1.6 needed 71 spare clusters and releases 1.7 and 1.7.1 68 against release 1.4's 69, and four of release 1.6's macros lead by under 0.1 ns under placement estimates (a report at 140 MHz).

## Building and testing

The project needs these tools, at these versions or compatible ones. Which
tool runs each step, with its name, is in [tools/README.rst](tools/README.rst).

| tool | version | used for |
|---|---|---|
| signoff | 1.6d | the sign-off: `signoff run signoff/pwlc.toml` |
| synthesis | 0.19.0 | synthesis |
| place and route | 0.25.0 | placement, clock trees, routing, the abstract and the timing models |
| simulator | 2026-12-14 (3b6340a265dc) | the scan shift and reset simulations |
| equivalence checker | 0.14.0 | equivalence of the synthesized and placed netlists |
| OpenROAD, OpenSTA | 26Q2, 3.1.0 | timing scripts, parasitics, pictures, hand-off constraints |
| OpenROAD-flow-scripts | as installed in `/opt/orfs/flow` | the layout flow's stages |
| KLayout | 0.30.8, Python module 0.30.12 | the GDS merge and the metal fill |
| Verilator | 5.046 | the testbench, as the sign-off command runs it |
| Python, pytest | 3.11, 9.2 | the reference model, its tests and the project's scripts |
| IHP SG13G2 | 0.3.0 in `/opt/pdk` | cells, SRAMs, rules |

Only **SIGNOFF PASS** from `signoff run` with a release's configuration (see
Releases) is signed off. The project's own scripts cover what that command
does not measure (lane spread, insertion delay, skew, utilization, floorplan
and scan rules, scan shift, the four-state reset simulation, cell counts and
the hand-off views), and each is seen to fail on a planted bad input.

The test command is `make ci`, which `.ci/run` calls after `make
tools-present`. It runs the reference model's tests, the sign-off command's
lock and design checks of every release with its bench, mutant and coverage
checks where a release's RTL or bench differs, the layout flow of releases
1.1, 1.3 and 1.6 through global placement with its checks, equivalence and
early sign-off, the bank lockstep bench of releases 1.6 and 1.7, `signoff
lock`, the operating-point configurations' check and the window patch's
design and bench checks on `pwlc_lp_tone`, and for release 1.7 its bench,
its flow through global placement with equivalence and early sign-off,
its configurations' check, a short whole-block lockstep against
release 1.5 and its two mend tests on copies without their mends, each
with its bad input. On `fc571f7` it took 16 m 19 s for 35 of 35 steps
beside a fresh-clone `make signoff`, and on `814cf5f` 26 m 57 s for 35 of
35 beside `make signoff` and a sign-off run, and on `18b2403` 24 m 28 s
for 35 of 35 beside the four parts of `make signoff`, each from a clean
clone with an empty home folder.

`make operating-power` runs the six sign-offs in operation (releases 1.5,
1.6 and 1.3, each streaming the calibration tone and `cal_edges`) into
`build/signoff/op/`, one at a time, and `make op-record` writes their
breakdowns and tables into `runs/`. It is not part of `make signoff`, and
needs the layouts that `make signoff` builds. On the files of `035c2fe` it
took 82 m 32 s (`op2`).

`make signoff` builds and signs off releases 1.1 to 1.6 and 1.7.1, each
with its own checks, release 1.7.1 with its two partial runs on
`cal_edges` and over the whole run. Release 1.7's layout `lp2_3` is
built only from its own commit `64adb1e` (it rebuilt byte for byte from
`e4789dc`). The spare layouts of releases 1.4, 1.6 and 1.7.1 take the committed plans
of `flow/spare_plan/`, `flow/lp/spare_plan/` and `flow/lp2/spare_plan/`,
each only on the DEF it was made from, so the build no longer depends
on the vector unit that numpy dispatches to (`runs/spare_plan.rst`). It
has not run whole in one go on the current commit. On `18b2403` its
commands ran in four clean clones with empty build folders side by side
(`base_part1`, `g160_part1`, `spare_part1` with numpy held to its
baseline dispatch, and `lp_part1`): all seven sign-offs ended SIGNOFF
PASS (31, 32, 32, 32, 32, 32 and 32 checks), the own checks passed 24,
24, 26, 28, 32, 35 and 35 of as many, the four equivalence proofs and
release 1.7.1's two partial runs passed, release 1.4 counted 1,725 added
cells, and every GDS came out as released. Three of those sign-offs ran
a second time in their clone after the kernel's OOM killer had ended
them beside the other runs, and release 1.6's after release 1.4's
layout was copied in for its `frozen` check. The last whole fresh clone of `aa81cf5` with an empty build folder took
264 m 36 s on 15 cores, with each layout step on four threads (run
`fresh8`, beside the streaming and release runs of 1.6.1), and ended with
exit 0: all six sign-offs SIGNOFF PASS (30, 31, 31, 31, 31 and 31 checks,
`lock` N/A outside the workspace), the own checks 24, 24, 26, 28, 32 and 35
of as many, and the three equivalence proofs passed. It built release 1.4's
layout before the respin's `frozen` check, and every GDS came out byte for
byte as the release layouts' (`runs/fresh8_signoff.txt`). `aa81cf5` differs
from the release commit `1484fe9` only in files that `make signoff` does
not read (the locked limits and configurations in operation, the window
patch, `tools/operating.mk` and its scripts, records, the Makefile's CI
step list and help line, and new rows of `runs/signoff.csv` for
`pwlc_lp_tone` and `pwlc_lp_peak`). Builds go to
`build/`. The release notes (Building and rebuilding) give what each step
runs, the other make targets and the earlier rebuilds.

The documents are the [pwlc interface specification](doc/interface.rst), the
[pwlc design plan](doc/plan.rst), the [pwlc design review](doc/design_review.rst),
the [pwlc integration notes](doc/integration.rst) with the
[pin map](doc/pin_map.rst), the [pwlc release notes](doc/release_notes.rst),
[Runs](runs/README.rst) and [Tools](tools/README.rst).
