# pwlc

pwlc is the piecewise-linear corrector of a four-way interleaved digitizer,
with the four-lane source-synchronous capture from its sub-converters. Every
core cycle it takes one sample from each lane, looks up offset and gain in a
32 x 16 grid indexed by amplitude and slope, interpolates them bilinearly
and delivers four corrected 14-bit samples, 12 cycles later. A
least-squares updater refines the grid from a calibration tone, and the host
loads and reads the tables over a register ring. The block is built in IHP
SG13G2 from RTL to GDS, with eight two-port SRAMs, and goes to the chip as a
hard partition, in two speed grades with the same pins and outline: 140 MHz
for the 560 MS/s converter (releases 1.1, 1.2, 1.4 and 1.5) and 160 MHz for
the 640 MS/s one (release 1.3).

<img src="runs/metal_final.png" alt="routed layout of release 1.5" height="420"> <img src="runs/metal_marked.png" alt="nets of the metal-only change" height="420">

**Release 1.5** is release 1.4 with two register changes made in metal and
vias alone, on its spares: `STATUS` bit 12 `raw_active`, the raw flag of the
output word through a two-flop synchronizer into `ring_clk`, so the firmware
can wait for `CTRL.raw` to take effect instead of waiting a fixed time, and
`ID` 0x7032, whose low four bits count metal revisions on release 1.4's
base layers. A scripted ECO on release 1.4's routed database (`make
metal-layout`, `flow/eco_metal.tcl`, plan by `scripts/metal_plan.py`) first
checks the start against the committed layer digests of release 1.4's
released GDS, then connects 12 spares (a tap and three repeaters on the
1 mm route from the flag to the ring node, the ring node cluster's two
flops as the synchronizer on the ring chain, two `nor2`, an inverter and
three muxes on the read data) and reroutes the 35 touched nets. No cell is
added, removed, moved or resized, and release 1.5's GDS differs from 1.4's
in Metal2 to Metal5 and Via1 to Via4 alone (`make metal-compare-gds`,
`runs/metal/mask_layers.txt`). The flag is phase 0's edge-12 flag, since
phase 3's, which the plan first named, is not in 1.4's base layers.
Its whole run `metal_whole2` (`signoff/pwlc_metal.toml --record`, `8782e83`) ended SIGNOFF PASS with 31 checks: setup +0.520 ns and hold +0.052 ns as release 1.4's, power 75.86 mW, 0 cells added, removed, moved or resized, 36 nets rerouted. Its own checks passed 32 of 32 on `metal2`. Release 1.5 is commit `039369f`, **signed off** for its own configuration: on that commit `release15` (`signoff/pwlc_metal.toml --release`) ended **SIGNOFF PASS** with 32 checks passed, and release 1.4 still signs off there (`release16`, `signoff/pwlc_spare.toml --release`, PASS with 32). Releases 1.1 to 1.3 still sign off on the same commit: `release17` (`signoff/pwlc.toml --release`, SIGNOFF PASS with 31), `release19` (`signoff/pwlc_raw.toml --release`, PASS with 32) and `release20` (`signoff/pwlc_160.toml --release`, PASS with 32). A first `pwlc_raw` run, `release18`, was stopped unfinished after 12 minutes, with no check failed, so that no more than two sign-offs shared the machine. The run record is `runs/metal.rst`, the used spares are in
`runs/metal/used_spares.txt`, the views in `handoff/metal/`, and the
pictures above show the final layout and the touched nets alone.

| figure | limit or goal | release 1.5 (`metal2`) | release 1.4 (`spare1`) | release 1.3 (`g160_route3`) |
|---|---|---|---|---|
| setup, both modes, all corners | 0 ns; 1.5 within 2% of the period of 1.4's | +0.520 ns (`metal_whole2`) | +0.520 ns (`spare_whole2`) | +0.119 ns at 6.25 ns (`g160_whole2`) |
| hold, both modes, all corners | 0 ns; as above | +0.052 ns (`metal_whole2`) | +0.052 ns (`spare_whole2`) | +0.058 ns (`g160_whole2`) |
| power on the workload | 1.5 within 1% of 1.4's | 75.86 mW (+0.004%) (`metal_whole2`) | 75.86 mW (`spare_whole2`) | 86.47 mW (`g160_whole2`) |
| cells added, removed, moved, resized | 0 for 1.5 | 0, 0, 0, 0 (`metal_whole2`) | 1,725, 0, 0, 0 (`spare_whole2`) | own layout |
| nets rerouted | at most 100 for 1.5 | 36 (`metal_whole2`) | 691 (`spare_whole2`) | own layout |
| layers below Metal1 | equal to 1.4's released GDS | all equal; 12 metal and via layers differ (`make metal-compare-gds`, `metal2`) | | |
| `raw_active` after a `CTRL.raw` write | shown by every `STATUS` read after the write | 12 of 12 bench runs, bound asserted on every switch (`metal_whole2`) | | |
| scan | 13 chains, every flop, shift through all | 13 chains, 5,310 flops (ring chain 210), all shift; 136 free spare flops counted apart | 13 chains, 5,308 flops, all shift | 13 chains, 5,308 flops, all shift |
| free spare reach | 200 um (reported) | 166.2 to 205.0 um; `mux` 205.0 and `nor` 204.7 um over | 166.2 to 177.1 um | no spares |
| abstract | release 1.4's | byte for byte (`make metal-compare-lef`, `metal2`) | 1.2's byte for byte | 1.2's outline and pins |
| DRC, LVS, antennas, crossings, equivalence | clean | clean, DRC 0 markers (`metal_whole2`) | clean (`spare_whole2`) | clean (`g160_whole2`) |
| density deck on the block's GDS | the kit's rules; global ones in the chip's sign-off | only `TM2.c` fails, as for 1.1, 1.2 and 1.4; Metal1 to Metal5 39.94 to 49.39% (`metal_density1`, `make metal-density-deck`) | only `TM2.c` fails (`spare_density1`) | not run |

**Release 1.4** is release 1.2 with spare cells in its base layers, so that
a fault found on silicon can be mended in metal alone. A scripted ECO on
release 1.2's routed database (`make spare-layout`, `flow/eco_spare.tcl`)
adds 69 clusters, each of 21 spares (two scan flops with reset, muxes,
NAND, NOR, XOR, XNOR, AOI, OAI, inverters, four buffers, a delay cell and
two antenna diodes) and 7 ties, 1,932 cells in all, and moves or removes no
cell of release 1.2. The clusters sit where the logic is, beside each
lane's capture box and in the ring node, so that every cell of the
function has a spare of every kind within 200 um (worst 177.1 um, `make
check-spares`). Every spare input is tied low, outputs are open, and every
spare is `dont_touch`. Function, pins, outline, macros, grid and timing are
release 1.2's: setup +0.520 ns and hold +0.052 ns against 1.2's +0.521 and
+0.052 ns, power 75.86 mW, and the abstract is release 1.2's byte for byte.
Utilization rises from 51.8% to 52.8%. Its whole run `spare_whole2`
(`signoff/pwlc_spare.toml --record`) ended SIGNOFF PASS with 31 checks, and its own
checks passed 28 of 28. Release 1.4 is commit `43bbcd3`, **signed off**: on
that commit `release11` (`signoff/pwlc_spare.toml --release`) ended
**SIGNOFF PASS** with 32 checks passed, and releases 1.1, 1.2 and 1.3 still
sign off there, `release12` (`signoff/pwlc.toml --release`) with 31,
`release13` (`signoff/pwlc_raw.toml --release`) with 32 and `release14`
(`signoff/pwlc_160.toml --release`) with 32. The run record is `runs/spare.rst`, the spare map
`runs/spare/spare_map.txt` with a picture of the clusters in
`runs/spare_marked.png`, the views are in `handoff/spare/`, and the
integration notes say how a metal-only fix uses the spares.

**Release 1.3** is the 160 MHz grade of release 1.2: the same function
(`CTRL.raw` included), registers, latency and pins, with `core_clk` and
`fclk0` to `fclk3` at 6.25 ns. It is a full implementation of release 1.2's
patched RTL, not an ECO: synthesis at 6.25 ns without retiming and its own
placement, clock trees and routing with the release's floorplan, pin, macro
and grid scripts (`make g160-layout`, build folder `build/g160`). No RTL
change was needed. Two hooks of its own (`flow/g160/cts_post.tcl`) split an
overloaded clock pin net and clock every SRAM's output registers at least
0.2 ns after the macro. That lead is the plan's margin rule for the SRAM
read path, not a need that a run has shown: `g160_route2`, with leads of
0.080 to 0.194 ns, met every timing check of the grade's sign-off (setup
+0.167 ns), and its worst SRAM read slack is not known, because its reports
were not kept. Holding the rule took 137 buffers and moved the `core_clk`
skew from 0.437 to 0.558 ns and the setup slack from +0.167 to +0.119 ns
(`g160_route3`). Its whole
run `g160_whole2` (`signoff/pwlc_160.toml --record`) ended SIGNOFF PASS
with 31 checks, and its own checks passed 26 of 26. Release 1.3 is commit
`8b3d1b8`, **signed off**: on that commit `release10`
(`signoff/pwlc_160.toml --release`) ended **SIGNOFF PASS** with 32 checks
passed, and releases 1.1 and 1.2 still sign off there, `release8`
(`signoff/pwlc.toml --release`) with 31 and `release9`
(`signoff/pwlc_raw.toml --release`) with 32. A first try of the grade's,
`release7`, was ended by the machine's out-of-memory killer with no
verdict while three sign-off runs and a `make signoff` shared the machine.
The release notes (`doc/release_notes.rst`) give every release. The run record is `runs/g160.rst`, the hand-off views are in
`handoff/g160/`, and the integration notes have a section on what the chip
sees differently at 160 MHz.

**Release 1.2** adds `CTRL.raw` (bit 3): while it is set every output word
is the uncorrected `y = 4x`, so the firmware can read the converter's own
samples without reloading the tables. It is an ECO on the routed database
of release 1.1 (`make eco-layout`, patches in `eco/`), adding 156 cells and
moving none. Release 1.2 is commit `36604f1`, signed off by its release
runs `release6` (`signoff/pwlc_raw.toml --release`, SIGNOFF PASS with 32
checks) and `release5` (`signoff/pwlc.toml --release`, SIGNOFF PASS with
31). Its record is `runs/eco_raw.rst`, and its views are in `handoff/raw/`.

**Release 1.1** is commit `2509261`, signed off by its release run
`release3` (SIGNOFF PASS, 31 checks passed), with the layout `route3`.
On the block's own GDS the density deck passed every rule but the
whole-chip TopMetal2 minimum, on release 1.1 and on the ECO alike (runs
`whole5`, `density1` and `raw_density1`, `runs/density_fill.rst`). Its
views are in `handoff/`.

A whole `make signoff` from a fresh clone of `ef1608d` (run `fresh3`, 82
minutes) rebuilt releases 1.1 and 1.2: release 1.1 ended SIGNOFF PASS and
both passed their own checks, but the ECO's sign-off failed `equiv` alone,
93 registers left undecided by the time limit on a loaded machine, as in
`release4`. The ECO's and the grade's configurations now double every time
limit (`raw_equiv1`: `equiv` passed in 344 s), and the whole target then
rebuilt and signed off all three releases (`fresh4`, 142 minutes, under
Building).

The table gives the 140 MHz figures of release 1.1 (and 1.2 where it
differs) beside those of the 160 MHz grade and of release 1.4.

## Targets and results

| target | limit | 140 MHz result | run, commit | 160 MHz result (1.3) | run, commit | release 1.4 result | run, commit |
|---|---|---|---|---|---|---|---|
| raw output (1.2) | `y = 4x` on all four phases, whole words, latency and rate unchanged | 12 of 12 bench runs checked word by word, switch at the sixth core edge in RTL | sign-off `bench`, run `raw_whole3` (`5104de9`) | the same 12 bench runs at 6.25 ns | sign-off `bench`, `g160_whole2` (`e5ec08c`) | the same 12 bench runs | sign-off `bench`, `spare_whole2` (`e271616`) |
| ECO cells (1.2) | at most 200 added, none moved or removed | 156 added, 0 moved, 0 removed, 356 nets rerouted | sign-off `frozen`, `goals`, run `raw_whole3` | not an ECO: own layout |  | spares: 1,449 spares and 483 ties added (1,725 as sign-off counts cells with a signal pin), 0 moved, 0 removed, 691 nets rerouted (414 new tie nets) | sign-off `frozen`, `goals`, `spare_whole2` (`e271616`) |
| ECO timing and checks (1.2) | as release 1.1 | setup +0.521 ns, hold +0.052 ns; 31 checks passed | `raw_whole3` | see the rows below |  | setup +0.520 ns, hold +0.052 ns, power within 0.005% of 1.2's | `spare_whole2` (`e271616`) |
| throughput | 4 samples a cycle | 4.000 | sign-off `bench`, runs `whole6` (`3f1a145`) and `release3` (`2509261`) | 4.000 | sign-off `bench`, `g160_whole2` (`e5ec08c`) | 4.000 | sign-off `bench`, `spare_whole2` (`e271616`) |
| latency, FIFO read to output | at most 13 cycles | 12 | sign-off `bench`, runs `whole6` (`3f1a145`) and `release3` (`2509261`) | 12 | sign-off `bench`, `g160_whole2` (`e5ec08c`) | 12 | sign-off `bench`, `spare_whole2` (`e271616`) |
| bench runs | all pass | 10 of 10, RTL and layout netlist from 3 random starts and all ones | sign-off `bench`, `gatesim`, runs `whole6` (`3f1a145`) and `release3` (`2509261`) | 12 of 12 at 6.25 ns, RTL and layout netlist from 3 random starts and all ones | sign-off `bench`, `gatesim`, `g160_whole2` (`e5ec08c`) | 12 of 12, RTL and layout netlist from 3 random starts and all ones | sign-off `bench`, `gatesim`, `spare_whole2` (`e271616`) |
| mutants | 85% of 30, 70% of 20 | 100%, 100% | sign-off `mutants`, runs `whole6` (`3f1a145`) and `release3` (`2509261`) | 100%, 100% | sign-off `mutants`, `g160_whole2` (`e5ec08c`) | 100%, 100% | sign-off `mutants`, `spare_whole2` (`e271616`) |
| coverage | 90% of lines and branches | 99.7% and 99.7% | sign-off `coverage`, runs `whole6` (`3f1a145`) and `release3` (`2509261`) | 99.7% and 99.7% | sign-off `coverage`, `g160_whole2` (`e5ec08c`) | 99.7% and 99.7% | sign-off `coverage`, `spare_whole2` (`e271616`) |
| setup, both modes, all corners | 0 ns | +0.527 ns (func, slow) | sign-off `slack`, runs `whole6` (`3f1a145`) and `release3` (`2509261`) | +0.119 ns (func, slow), at 6.25 ns | sign-off `slack`, `g160_whole2` (`e5ec08c`) | +0.520 ns (func, slow) | sign-off `slack`, `spare_whole2` (`e271616`) |
| hold, both modes, all corners | 0 ns | +0.052 ns (scan, fast) | sign-off `slack`, runs `whole6` (`3f1a145`) and `release3` (`2509261`) | +0.058 ns (scan, fast) | sign-off `slack`, `g160_whole2` (`e5ec08c`) | +0.052 ns (scan, fast) | sign-off `slack`, `spare_whole2` (`e271616`) |
| cells | about 31,000 as placed (estimate); corrected planned size about 31,800 synthesized and 36,800 placed | 31,778 synthesized, 36,816 placed without ties and fill (2,815 ties), `FRAC_W` = 5 | `make cell-counts`, `route3`, `b85e146`; the same in `fresh2` (`2509261`) | 32,865 synthesized, 38,370 placed without ties and fill | `make g160-own-checks` (cell counts), `g160_route3` (`0a8c1eb`) | 32,593 synthesized (1.2's), 38,421 placed without ties and fill (1,449 of them spares), 3,298 ties | `make spare-own-checks` (cell counts), `spare1` |
| utilization | 52% | 51.8% of the core less the keep-out | `make check-utilization`, `route3`, `b85e146`; the same in `fresh2` (`2509261`) | 52.2% of the core less the keep-out, same outline | `make g160-own-checks`, `g160_route3` (`0a8c1eb`) | 52.8% of the core less the keep-out, same outline | `make spare-own-checks`, `spare1` |
| outline, frozen with the RTL | 2,864,000 to 2,875,000 um2, 1.6:1, long edges west and east | 1,339.2 x 2,142.72 um, 2,869,531 um2 keep-out included | sign-off `goals`, runs `whole6` (`3f1a145`) and `release3` (`2509261`) | 1,339.2 x 2,142.72 um, equal to 1.2's with its pins and pin order | sign-off `goals`, `frozen`, `g160_whole2` (`e5ec08c`) | equal to 1.2's with its pins and pin order | sign-off `goals`, `frozen`, `spare_whole2` (`e271616`) |
| channel density | at most 60% | 44.1 to 44.4% | placement report, `route2`, `b6b23a3` | 44.2 to 44.5% | placement report, `g160_route3` | not measured on the spare layout |  |
| static IR drop | at most 3% per rail | 0.080% VDD, 0.050% VSS, fed over the TopMetal1 pins | sign-off `ir`, runs `whole6` (`3f1a145`) and `release3` (`2509261`) | 0.067% (0.81 mV), fed over the TopMetal1 pins | sign-off `ir`, `g160_whole2` (`e5ec08c`) | 0.080% (0.96 mV), fed over the TopMetal1 pins | sign-off `ir`, `spare_whole2` (`e271616`) |
| lane capture spread | at most 350 ps | 16 to 50 ps slow, 6 to 23 ps fast | `make lane-timing`, `route3`, `b85e146`; the same in `fresh2` (`2509261`) | 17 to 61 ps slow, 7 to 23 ps fast | `make g160-lane-timing`, `g160_route3` | 16 to 50 ps slow, 6 to 23 ps fast | `make spare-lane-timing`, `spare1` |
| fclk insertion delay | at most 1.2 ns | 0.69 to 0.88 ns slow | `make lane-timing`, `route3`, `b85e146`; the same in `fresh2` (`2509261`) | 0.63 to 0.72 ns slow | `make g160-lane-timing`, `g160_route3` | 0.69 to 0.88 ns slow | `make spare-lane-timing`, `spare1` |
| core_clk insertion, skew over all sinks | at most 2.7 ns, 0.6 ns | 1.847 ns, 0.542 ns (slow, 5% derate included); flip-flops alone 0.348 ns, SRAM pins 0.24 to 0.28 ns early | `make clock-tree`, `route3`, `b85e146`; the same in `fresh2` (`2509261`) | 1.515 ns, 0.558 ns (slow, derate included) | `make g160-clock-tree`, `g160_route3` | 1.847 ns, 0.542 ns (slow, derate included), as 1.2's | `make spare-clock-tree`, `spare1` |
| SRAM macro clock lead over its output registers (1.3) | at least 0.2 ns at the slow corner (the plan's margin rule) | 0.208 to 0.247 ns (no limit at 140 MHz) | `make clock-tree`, `route3` | 0.200 to 0.325 ns; SRAM reads +0.293 ns at the least | `make g160-clock-tree`, `g160_route3`; sign-off `slack`, `g160_whole2` (`e5ec08c`) | 0.206 to 0.248 ns between midpoints (no limit at 140 MHz) | `make spare-clock-tree`, `spare1` |
| keep-out 200 x 200 um, south-west | empty, blocked on every layer | empty and blocked, no fill | `make check-floorplan-final`, `route3`, `b85e146`; the same in `fresh2` (`2509261`) | empty and blocked, no fill | `make g160-own-checks`, `g160_route3` (`0a8c1eb`) | empty and blocked, no spare in it | `make spare-own-checks`, `spare1` |
| scan | 13 chains, every flop, shift through all | 13 chains, 5,298 flops, all shift | `make check-scan`, `make scan-sim`, `route3`, `b85e146`; the same in `fresh2` (`2509261`) | 13 chains, 5,308 flops, all shift | `make g160-own-checks`, `g160_route3` (`0a8c1eb`) | 13 chains, 5,308 flops, all shift; 138 spare flops on no chain, counted apart | `make spare-own-checks`, `spare1` |
| control outputs after reset | never unknown | known from release, 4 seeds | `make reset-sim`, `route3`, `b85e146`; the same in `fresh2` (`2509261`) | known from release, 4 seeds | `make g160-own-checks`, `g160_route3` (`0a8c1eb`) | known from release, 4 seeds | `make spare-own-checks`, `spare1` |
| crossings, equivalence, LVS, antennas | clean | clean | sign-off, runs `whole6` (`3f1a145`) and `release3` (`2509261`) | clean | sign-off, `g160_whole2` (`e5ec08c`) | clean | sign-off, `spare_whole2` (`e271616`) |
| DRC | clean | 0 markers of the main and extra rules (`whole6`) and of the main rules (`release3`, which leaves the extra rules out), density deck off | sign-off `drc`, runs `whole6` (`3f1a145`) and `release3` (`2509261`) | 0 markers of the main and extra rules, density deck off | sign-off `drc`, `g160_whole2` (`e5ec08c`) | 0 markers of the main and extra rules, density deck off | sign-off `drc`, `spare_whole2` (`e271616`) |
| metal density | the kit's rules; global ones in the chip's sign-off | on the block's own GDS: Activ 37.9%, GatPoly 24.9%, Metal1 to Metal5 40.2 to 49.5%, TopMetal1 50.1%, no 800 um window under 25%, TopMetal2 0%; global density, TopMetal2 among it, is judged in the chip's sign-off on the merged layout | the kit's density deck, run `whole5`, `b85e146`, and `density1` (`make density-deck`), `3f1a145`; the block's sign-off leaves it off from `whole6` | not run on the grade's GDS |  | on its own GDS: Activ 37.89%, GatPoly 24.59%, Metal1 to Metal5 39.95 to 49.40%, TopMetal1 50.07%; only `TM2.c` fails, as for 1.1 and 1.2 | the kit's density deck, `spare_density1` (`make spare-density-deck`) |
| hand-off views | LEF, Liberty at three corners, netlists, SPEF, constraints | built and held to their committed copies; the models within 5 ps of flat timing | sign-off `rebuilt`, runs `whole6` (`3f1a145`) and `release3` (`2509261`); `make check-lef`, `make check-liberty`, `route3` | built and held to their committed copies in `handoff/g160/`; the models checked against flat timing | sign-off `rebuilt`, `g160_whole2` (`e5ec08c`); `make g160-own-checks` | built and held to their committed copies in `handoff/spare/`; the models checked against flat timing | sign-off `rebuilt`, `spare_whole2` (`e271616`); `make spare-own-checks`, `spare1` |
| power on the workload | none | 75.78 mW (1.1), 75.86 mW (1.2) | sign-off `power`, `whole6`, `raw_whole3` | 86.47 mW | sign-off `power`, `g160_whole2` (`e5ec08c`) | 75.86 mW | sign-off `power`, `spare_whole2` (`e271616`) |
| abstract (1.3, 1.4) | outline and pins of 1.2 | | | equal: outline, 160 pins and their shapes; antenna figures differ | `make g160-compare-lef`, `g160_route3` | equal to 1.2's byte for byte | `make spare-compare-lef`, `spare1` |
| spare reach (1.4) | a spare of every kind within 200 um of every cell of the function, Manhattan, centre to centre | | | | | 166.2 (`buf`) to 177.1 um (`flop`) | `make check-spares`, `spare1` |
| spare ties and outputs (1.4) | every input on a tie of at most 8 pins, no output connected, none in the keep-out or a halo | | | | | 2,829 inputs on 414 ties of at most 7 pins, every output open, none in the keep-out, a halo or a capture box | `make check-spares`, `spare1` |

The lane timing sheet for chip integration is `runs/lane_timing.txt`, and
the clock tree figures `runs/clock_tree.txt`. Both are written by
`make lane-timing` and `make clock-tree` and copied there. Cells by unit
and by kind are in `runs/cell_counts.txt` and the design plan. The 160 MHz
grade's sheet, tree figures and counts are in `runs/g160/`, at both
corners, and release 1.2's in `runs/raw/`.

The requirements' figure of about 31,000 cells as placed was an estimate.
With `FRAC_W`, the interpolation fraction width, at 5, the smallest width
allowed, the design places 36,816 cells, so the planned size is corrected
to the measured one. Nothing is padded and no function is cut. The main
difference is the updater (about 9,600 cells against 5,000 estimated), and
a smaller updater is an area-recovery change for a later release. The
updater sits in the west part at mid height, against the macro column,
because the east strip would be 75 to 88% full with it (design review P1,
run `place_frac5`).

`signoff/pending` holds no item. Left unchecked or only partly checked,
as the integration notes list in full: global density is judged in the
chip's sign-off, the SRAMs are black boxes to DRC and LVS, the `rtl`
check rests on random cycles for 548 of 18,424 compare points, scan
capture and fault coverage are not simulated and no test patterns exist,
the metal fill is not in the extracted parasitics, and the `core_clk` skew
over all sinks has 58 ps of margin at the slow corner. For the 160 MHz
grade: its skew has 42 ps of margin, one macro's clock lead is at its limit
(0.2001 ns, with +0.293 ns of slack on its read paths), the equivalence checker leaves 6
compare points of the final netlist undecided in 30 minutes (the chain
through its synthesis is proved, as for release 1.2), and the density deck
was not run on its GDS. For release 1.4: the density deck passed every
rule but `TM2.c` on its GDS (`spare_density1`), the core
reset has only five copies, all beside the reset unit, and a lane's
free-running clock leaves lie 97 to 511 um from the cluster at its capture
box (`runs/spare.rst`). For release 1.5: the free `mux2_1` and `nor2_1`
spares now reach 205.0 and 204.7 um, over release 1.4's 200 um, since the
ring node's cluster gave both of each; the ring domain's reset alone is
forced in a direct simulation outside sign-off (11 seeds), since sign-off
refuses a bench that reaches into the design; and no drawn mutant landed in
the new synchronizer, so the bench's bad-input runs stand for it
(`runs/metal.rst`).

## Tools

The project needs these tools, at these versions or compatible ones.
Which tool runs each step is in `tools/README.rst`.

| tool | version | used for |
|---|---|---|
| signoff | 1.6d | the sign-off: `signoff run signoff/pwlc.toml` |
| gatesyn | 0.19.0 | synthesis |
| laypnr | 0.25.0 | placement, clock trees, routing, the abstract and the timing models |
| poppy | 2026-12-14 (3b6340a265dc) | the scan shift and reset simulations |
| eqcheck | 0.14.0 | equivalence of the synthesized and placed netlists |
| OpenROAD, OpenSTA | 26Q2, 3.1.0 | timing scripts, parasitics, pictures, hand-off constraints |
| OpenROAD-flow-scripts | as installed in `/opt/orfs/flow` | the layout flow's stages |
| KLayout | 0.30.8, Python module 0.30.12 | the GDS merge and the metal fill |
| Verilator | 5.046 | the testbench, as the sign-off command runs it |
| Python, pytest | 3.11, 9.2 | the reference model, its tests and the project's scripts |
| IHP SG13G2 | 0.3.0 in `/opt/pdk` | cells, SRAMs, rules |

Only **SIGNOFF PASS** from `signoff run` with `signoff/pwlc.toml` (release
1.1), `signoff/pwlc_raw.toml` (1.2), `signoff/pwlc_160.toml` (1.3) or
`signoff/pwlc_spare.toml` (1.4) is signed off.
The project's own scripts cover what that command does not measure (lane
spread, insertion delay, skew, utilization, floorplan and scan rules, scan
shift, the four-state reset simulation, cell counts and the hand-off
views), and each is seen to fail on a planted bad input.

## RTL freeze

The RTL is frozen. It last changed in commit `b45f564`, which took the
alignment levels that cross clock domains straight from state bits, and no
later run called for a change. The routed layout then holds 658,979 um2 of
standard cells without fill and 770,133 um2 of SRAMs. At 52% of the core
less the keep-out, 1.6:1 with the long edges west and east and a 10 um core
margin, that gives the frozen outline of 1,339.2 x 2,142.72 um, 2,869,531
um2 keep-out included, which the sign-off's `goals` check now holds.

## Building

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the reference model's tests, the lock, design, bench,
mutant and coverage checks of the sign-off command, synthesis and the
layout flow through global placement with its checks, the reset structure
of the registers that feed the macros, the bad-input runs of the
utilization check and the pin map, equivalence of the placed netlist with
the RTL, and the early sign-off of the placed design, for release 1.1 and,
where they differ, for the ECO and the 160 MHz grade: the ECO's lock,
design, bench, mutant and coverage checks, and the grade's lock and design
checks (its bench, mutants and coverage run only if its RTL differs from
1.2's), its flow through global placement with its checks and early
sign-off, and the equivalence of its placed netlist with its RTL, and the
lock and design checks of release 1.4 (its RTL and bench are release
1.2's, so nothing else is repeated). From a clean clone with an
empty HOME it took 2 m 43 s on this machine at release 1.1, and at release
1.3 (commit `229d786`) 7 m 45 s for 13 of 13 steps, beside a `make
signoff`, and at release 1.4 (commit `e271616`) 8 m 23 s for 14 of 14
steps, beside a sign-off run and a layout.

`make signoff` builds and signs off release 1.1, then the ECO (release
1.2), the 160 MHz grade (release 1.3), the spare cells (release 1.4) and
the metal-only change (release 1.5), each with its own checks. For
release 1.1 it builds the layout from synthesis to GDS with its decap
cells and metal fill (`make layout`, 3.5 minutes), the hand-off views
(`make handoff`, 3.5 minutes) and the pin map, runs the whole sign-off
(19 minutes for `whole6`, most of it in DRC) and then the project's own
checks (`make own-checks`, 23 checks in 9 minutes). The sign-off
command's last line is its verdict, SIGNOFF PASS at the release; only that
verdict is signed off. `make density-deck` runs the kit's density deck on
the GDS, which the block's sign-off leaves to the chip's; only the
whole-chip TopMetal2 rule may fail in it (`runs/density_fill.rst`).
From a fresh clone of the release commit with an empty build folder, the
whole target took 35 minutes on this machine's 15 cores, the layout flow
at its default of four threads, with a release run beside it for 12 of
those minutes (run `fresh2`). It gave the release's GDS and DEF
checksums, SIGNOFF PASS with the figures of `whole6`, and 23 of 23 own
checks (release notes, Release 1.1, Rebuilding).

With the ECO and the grade, the whole target from a fresh clone of
`229d786` (the design, flow and configurations of the release commit
`8b3d1b8`, which adds documents only) with an empty build folder took 142
minutes on 15 cores, each layout step on four threads and the sign-off
runs at their own defaults, with up to three release runs beside it (run
`fresh4`). Every part passed: release 1.1 SIGNOFF PASS (30 checks), the
ECO SIGNOFF PASS (31) and the grade SIGNOFF PASS (31), `lock` N/A outside
the workspace; own checks 24 of 24, 24 of 24 and 26 of 26; both equivalence
chains proved. The grade's layout came out identical to `g160_route3`
(`rebuilt` passed on its committed views). The earlier `fresh3`, on
`ef1608d` before the time limits were doubled, failed the ECO's `equiv`
alone.

With the spare cells, the whole target from a fresh clone of the release
commit `43bbcd3` with an empty build folder took 155 minutes on 15 cores,
each layout step on four threads, with the four release runs of 1.4 one at
a time beside it for its first 70 minutes (run `fresh5`). It ended with
exit 0: releases 1.1, 1.2, 1.3 and 1.4 SIGNOFF PASS (30, 31, 31 and 31
checks, `lock` N/A outside the workspace), own checks 24, 24, 26 and 28 of
as many, both equivalence chains proved, and the spare layout's DEF and GDS
identical to `spare1`'s (SHA-256 starting `20a3d7cac55c` and
`59df8ad96fcc`).

With the metal-only change, the whole target from a fresh clone of
`bf3b29e` (the design, flow and configurations of the release commit
`039369f`, which it follows with records only) with an empty build folder
took 221 minutes on 15 cores, each layout step on four threads and the
sign-off runs at their own defaults, with the release runs of 1.1 to 1.3
and the density deck on 1.5's GDS one at a time beside it for its first 88
minutes (run `fresh6`). It ended with exit 0: releases 1.1, 1.2, 1.3, 1.4
and 1.5 SIGNOFF PASS (30, 31, 31, 31 and 31 checks, `lock` N/A outside the
workspace), own checks 24, 24, 26, 28 and 32 of as many, both equivalence
chains proved, and the spare and metal layouts' GDS identical to `spare1`'s
and `metal2`'s (SHA-256 starting `59df8ad96fcc` and `25e4dd488545`; the
metal layout's DEF too).

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make final`, `make handoff`, `make density-deck`, `make cell-counts`, `make pin-map`,
`make check-floorplan`, `make check-reset-structure`, `make picture`,
`make picture-final`, `make -C tb runs` (every bench run with its time),
and `make model-test`. Builds go to `build/`.

## Contents

| folder | what |
|---|---|
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), review table (`design_review.rst`), integration notes (`integration.rst`) with the pin map (`pin_map.rst`), release notes (`release_notes.rst`) |
| `rtl/` | SystemVerilog, one module a file; `pwlc.sv` is the top |
| `model/` | Python reference model, its tests, the calibration case generator |
| `tb/` | self-checking testbench; scan shift (`scan/`) and four-state reset (`reset/`) benches of the layout netlist |
| `tests/` | calibration vectors and bad inputs for the project's own checks, with the scripts that make them (`cases/`), unit benches (`unit/`) |
| `constraints/` | SDC for modes `func` and `scan` |
| `flow/` | layout settings and hook scripts: floorplan, power grid, pins, scan, placement, clock trees, routing, metal fill |
| `handoff/` | the committed hand-off views: abstract LEF, Liberty models, integration constraints |
| `tools/` | make includes, the synthesis script and notes for the tools |
| `scripts/` | the project's checks, the hand-off and timing scripts, the cell counts and the pin map |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and their records |
