# pwlc

pwlc is the piecewise-linear corrector of a 560 MS/s four-way interleaved
digitizer, with the four-lane source-synchronous capture from its
sub-converters. Every 140 MHz core cycle it takes one sample from each lane,
looks up offset and gain in a 32 x 16 grid indexed by amplitude and slope,
interpolates them bilinearly and delivers four corrected 14-bit samples, 12
cycles later. A least-squares updater refines the grid from a calibration
tone, and the host loads and reads the tables over a register ring. We build
it in IHP SG13G2 from RTL to GDS with eight 256 x 32 two-port SRAMs. Release
1.6 has 31,624 synthesized cells (`lp_whole3`) and 38,546 placed without
ties and fill (`make lp-own-checks` on `lp3`). The block goes to the chip as
a hard partition with its GDS, abstract, Liberty models at three corners,
netlists, parasitics and constraints. It comes in two speed grades with the
same pins and outline, 140 MHz for the 560 MS/s converter (releases 1.1,
1.2, 1.4, 1.5 and 1.6) and 160 MHz for the 640 MS/s one (release 1.3).

<img src="runs/lp_final.png" alt="routed layout lp3 of release 1.6" height="420">

*The routed layout `lp3` of release 1.6, drawn by `make lp-pictures`.*

The current release is 1.6.1, commit `1484fe9`. It is release 1.6's layout
`lp3` byte for byte (GDS, netlist and `ID` 0x7041), with its power in
operation measured and every power figure corrected to name its window.
Release 1.6 (commit `544acab`) is a low-power respin with release 1.5's
function, release 1.4's pins and outline and `ID` 0x7041. Port A of the
macros reads only where its word may have changed, and synthesis gates the
clocks of 987 flops. That takes the power over the whole workload run,
which is mostly a table read-back over the ring, from 75.864 to 45.184 mW.
In operation, streaming the calibration tone, release 1.6 draws 103.687 mW
against release 1.5's 105.411 mW, only 1.6% less, so the respin has not
reached its intent in operation. The pwlc design plan (Power in operation) ranks the next
measures. Release 1.6's streaming runs end SIGNOFF PASS (`op2`, and
`release27` and `release28` on `1484fe9`), and one fresh-clone `make
signoff` rebuilt and signed off releases 1.1 to 1.6 with every own check
passing (`fresh8`). The release notes give every release in full.

## Targets and results

The limits are the specification's, as the locked limits of release 1.6 and
its sign-off configuration hold them. The results are release 1.6's, from
the record run `lp_whole3` and the own checks on `lp3`, built from the files
of `544acab`, and the release run `release21` on that commit. The power in
operation is release 1.6.1's, from the streaming runs `op2` (`make
operating-power`) on the same layout. Each power figure names its window:
the whole workload run is 1,479.769 us, mostly table read-back; the
streaming window is 42.845 us on the calibration tone and 28.561 us on
`cal_edges`.

| target | limit | release 1.6 | run |
|---|---|---|---|
| throughput | 4 samples a cycle | 4.000 | sign-off `bench`, `lp_whole3`, `release21` |
| latency, FIFO read to output | at most 13 cycles | 12 | sign-off `bench`, `lp_whole3`, `release21` |
| clocks | `core_clk` and `fclk0` to `fclk3` at 140 MHz (7.1428 ns), `ring_clk` and scan shift at 25 MHz | timed at 7.1428 ns, 40 of 40 clock items | sign-off `clocks`, `lp_whole3` |
| power over the whole workload run (1,479.769 us, mostly read-back) | at most 72.07 mW, 5% under release 1.5's | 45.184 mW | sign-off `power`, `goals`, `lp_whole3`, `release21` |
| power in operation, streaming the calibration tone (42.845 us) | none; the chip's budget takes it | 103.687 mW, 86.4 mA at 1.2 V (release 1.5: 105.411 mW, 87.8 mA; release 1.3 at 160 MHz: 120.512 mW, 100.4 mA) | sign-off `power`, `pwlc_lp_tone`, `op2` |
| power in operation, streaming `cal_edges`, a full-scale tone near the Nyquist rate (28.561 us) | none | 102.116 mW, 85.1 mA (release 1.5: 103.695 mW, 86.4 mA; release 1.3: 118.526 mW, 98.8 mA) | sign-off `power`, `pwlc_lp_peak`, `op2` |
| setup, both modes, all corners | 0 ns | +0.660 ns (func, slow) | sign-off `slack`, `lp_whole3` |
| hold, both modes, all corners | 0 ns | +0.055 ns | sign-off `slack`, `lp_whole3` |
| clock gating checks | met, both modes, both corners | worst setup 2.489 ns, hold 0.227 ns over 168 gates | sign-off `slack`, `lp_whole3`; `make lp-gating-slack`, `lp3` |
| port budgets | lanes valid 1.3 ns either side of the `fclk` edge at the pins, 3.2 ns to the decimation filter, 20 ns on the ring | met within the setup and hold figures above | sign-off `slack`, `constrained`, `lp_whole3` |
| bench runs | all pass | 20 of 20 bench items, 24 of 24 gate-level items | sign-off `bench`, `gatesim`, `lp_whole3` |
| mutants, coverage | 85% of 30 and 70% of 20 caught, 90% of lines and branches | passed, 2 of 2 and 3 of 3 items | sign-off `mutants`, `coverage`, `lp_whole3` |
| die area, outline, pins, pin order | 2,864,000 to 2,875,000 um2, release 1.4's abstract | 2,869,531 um2, abstract equal to release 1.4's | sign-off `goals`, `frozen`, `lp_whole3`; `make lp-compare-lef`, `lp3` |
| macro area | at least 770,000 um2 (eight SRAMs) | passed | sign-off `goals`, `lp_whole3` |
| cells | size 62,000 in the locked limits | 31,624 synthesized; 38,546 placed with 168 clock gates, 1,491 spares and 497 spare ties counted apart | `lp_whole3`; `make lp-own-checks`, `lp3` |
| utilization | 52% of the core less the keep-out | 53.4% | `make lp-own-checks`, `lp3` |
| static IR drop | at most 3% per rail | passed, fed over the TopMetal1 pins; streaming the tone 0.067% (0.802 mV) on VDD, at `cal_edges` 0.067% (0.802 mV) | sign-off `ir`, `lp_whole3`; `pwlc_lp_tone`, `pwlc_lp_peak`, `op2` |
| `core_clk` insertion, skew over all sinks | at most 2.7 ns, at most 0.6 ns | 1.355 ns, 0.415 ns (slow), over 4,712 sinks with the 987 gated flops | `make lp-own-checks` (clock tree), `lp3` |
| lane capture spread | at most 350 ps | 19 to 68 ps slow, 8 to 27 ps fast | `make lp-own-checks` (lane timing), `lp3` |
| `fclk` insertion delay | at most 1.2 ns | 0.683 to 0.783 ns slow | `make lp-own-checks` (lane timing), `lp3` |
| keep-out 200 x 200 um, south-west | empty, blocked on every layer | floorplan rules hold | `make lp-own-checks`, `lp3` |
| layers | signals up to Metal5, grid up to TopMetal1, nothing on TopMetal2 | held | sign-off `routing`, `grid`, `lp_whole3` |
| scan | 13 chains, every flop, shift through all | 13 chains, every gated flop on one, all shift with the gates' test input on `scan_mode` | `make lp-own-checks`, `lp3` |
| control outputs after reset | never unknown | known after reset, 4 seeds | `make lp-own-checks`, `lp3` |
| spares | 21 spares and 7 ties a cluster, every kind within 200 um | 71 clusters, worst planned reach 170.4 um | `make lp-own-checks` (spares), `lp3` |
| DRC, LVS, antennas, crossings, equivalence | clean | clean | sign-off, `lp_whole3`, `release21` |
| hand-off views | LEF, Liberty at three corners, netlists, SPEF, constraints | built and held to their committed copies | sign-off `rebuilt`, `lp_whole3`, `release21` |

## Releases

| release | what it is | commit | configuration | release run (record run) | verdict |
|---|---|---|---|---|---|
| 1.6.1 | release 1.6's layout byte for byte, with the power in operation of releases 1.3, 1.5 and 1.6 and the corrected figures | `1484fe9` | the six `signoff/pwlc_*_tone.toml` and `*_peak.toml` | `release27`, `release28` (`op2`) | SIGNOFF PASS, 32 checks each |
| 1.6 | a low-power respin of the 140 MHz block, `ID` 0x7041, 45.184 mW over the whole run | `544acab` | `signoff/pwlc_lp.toml` | `release21` (`lp_whole3`) | SIGNOFF PASS, 32 checks |
| 1.5 | release 1.4 with `STATUS.raw_active` and `ID` 0x7032 in metal alone | `039369f` | `signoff/pwlc_metal.toml` | `release15` (`metal_whole2`) | SIGNOFF PASS, 32 checks |
| 1.4 | release 1.2 with 69 clusters of spare cells | `43bbcd3` | `signoff/pwlc_spare.toml` | `release11` (`spare_whole2`) | SIGNOFF PASS, 32 checks |
| 1.3 | the 160 MHz grade of release 1.2 | `8b3d1b8` | `signoff/pwlc_160.toml` | `release10` (`g160_whole2`) | SIGNOFF PASS, 32 checks |
| 1.2 | release 1.1 with `CTRL.raw`, an ECO | `36604f1` | `signoff/pwlc_raw.toml` | `release6` (`raw_whole3`) | SIGNOFF PASS, 32 checks |
| 1.1 | release 1.0's layout, the density deck left to the chip | `2509261` | `signoff/pwlc.toml` | `release3` (`whole6`) | SIGNOFF PASS, 31 checks |
| 1.0 | the first release layout `route3` | `db1c950` | `signoff/pwlc.toml` | `release2` (`whole5`) | SIGNOFF FAIL on `TM2.c` alone, not signed off |

Releases 1.1 to 1.5 still sign off on 1.6's commit (`release22` to
`release26`).

## Open items

The sign-off's list of open items is empty. These are left unchecked or only
partly checked, and the integration notes (What sign-off did not check) give
them in full.

- Global density is judged in the chip's sign-off, and on the block's GDS only `TM2.c` fails (`whole5`, `density1`, `raw_density1`, `spare_density1`, `metal_density1`, `lp_density1`).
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
- Release 1.6 is 1.6% under release 1.5 in operation on the calibration tone, not 5%: its saving holds over the whole run only (`op2`). The plan ranks the next measures; none is implemented.
- Power figures leave out glitches, take the SRAM Liberty at the typical corner alone, and count port B's accesses at the product of two duties on one net (streaming the tone 6.0 mW, 10.1 mW counted once per net, `op2`).
- `cal_edges`, chosen as the peak input, draws less than the calibration tone on every layout, so the budget takes the tone's figure; no other input was run streaming.
- Releases 1.1, 1.2 and 1.4 were not measured in operation; release 1.5's streaming figure stands for them as an estimate.
- Release 1.6 needed 71 spare clusters against release 1.4's 69, and four of its macros lead by under 0.1 ns under placement estimates (a report at 140 MHz).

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
early sign-off, the bank lockstep bench of release 1.6, `signoff lock`,
and the operating-point configurations' check and the window patch's
design and bench checks on `pwlc_lp_tone`, each with its bad input. On
`7152f56` it took 9 m 36 s for 24 of 24 steps, from a clean clone
with an empty home folder.

`make operating-power` runs the six sign-offs in operation (releases 1.5,
1.6 and 1.3, each streaming the calibration tone and `cal_edges`) into
`build/signoff/op/`, one at a time, and `make op-record` writes their
breakdowns and tables into `runs/`. It is not part of `make signoff`, and
needs the layouts that `make signoff` builds. On the files of `035c2fe` it
took 82 m 32 s (`op2`).

`make signoff` builds and signs off releases 1.1 to 1.6, each with its own
checks. From a fresh clone of `aa81cf5` with an empty build folder it took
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
