# pwlc

pwlc is the piecewise-linear corrector of a 560 MS/s, 12-bit, four-way
interleaved digitizer, with the four-lane source-synchronous capture from
its sub-converters. Every 140 MHz core cycle it takes one sample from each
lane, looks up offset and gain in a 32 x 16 grid indexed by amplitude and
slope, interpolates them bilinearly and delivers four corrected 14-bit
samples, 12 cycles later. A least-squares updater refines the grid from a
calibration tone, and the host loads and reads the tables over a register
ring. The block is built in IHP SG13G2 from RTL to GDS, with eight two-port
SRAMs.

<img src="runs/final.png" alt="routed layout" height="420">

The design has reached GDS and the RTL is frozen. The whole sign-off run of
the routed layout (`route2`) gave SIGNOFF PASS in both modes at every corner (`runs/whole2_signoff.txt`). The design is **not signed
off**: it places 36,816 cells against about 31,000 required, and that item
stays open in `signoff/pending` (see below).

## Targets and results

| target | limit | result | run, commit |
|---|---|---|---|
| throughput | 4 samples a cycle | 4.000 | sign-off `bench`, run `whole2`, `b6b23a3` |
| latency, FIFO read to output | at most 13 cycles | 12 | sign-off `bench`, run `whole2`, `b6b23a3` |
| bench runs | all pass | 10 of 10, RTL and layout netlist from 3 random starts and all ones | sign-off `bench`, `gatesim`, run `whole2`, `b6b23a3` |
| mutants | 85% of 30, 70% of 20 | 100%, 100% | sign-off `mutants`, run `whole2`, `b6b23a3` |
| coverage | 90% of lines and branches | 99.7% and 99.7% | sign-off `coverage`, run `whole2`, `b6b23a3` |
| setup, both modes, all corners | 0 ns | +0.527 ns (func, slow) | sign-off `slack`, run `whole2`, `b6b23a3` |
| hold, both modes, all corners | 0 ns | +0.052 ns (scan, fast) | sign-off `slack`, run `whole2`, `b6b23a3` |
| cells as placed | about 31,000 | 36,816 without ties and fill (2,819 ties); 31,778 synthesized | `make check-utilization`, `route2`, `b6b23a3` |
| utilization | 52% | 51.8% of the core less the keep-out | `make check-utilization`, `route2`, `b6b23a3` |
| outline, frozen with the RTL | 1.6:1, long edges west and east | 1,339.2 x 2,142.72 um (2.870 mm2, keep-out included) | `route2`, `b6b23a3` |
| channel density | at most 60% | 44.1 to 44.4% | placement report, `route2`, `b6b23a3` |
| static IR drop | at most 3% per rail | 0.04% on each rail, fed over the TopMetal1 pins | sign-off `ir`, run `whole2`, `b6b23a3` |
| lane capture spread | at most 350 ps | 16 to 50 ps slow, 6 to 23 ps fast | `make lane-timing`, `route2`, `b6b23a3` |
| fclk insertion delay | at most 1.2 ns | 0.69 to 0.88 ns slow | `make lane-timing`, `route2`, `b6b23a3` |
| core_clk insertion, skew | at most 2.7 ns, 0.6 ns | 1.847 ns, 0.542 ns (slow, 5% derate included) | `make clock-tree`, `route2`, `b6b23a3` |
| keep-out 200 x 200 um, south-west | empty, blocked on every layer | empty and blocked | `make check-floorplan-final`, `route2`, `b6b23a3` |
| scan | 13 chains, every flop, shift through all | 13 chains, 5,298 flops, all shift | `make check-scan`, `make scan-sim`, `route2`, `b6b23a3` |
| control outputs after reset | never unknown | known from release, 4 seeds | `make reset-sim`, `route2`, `b6b23a3` |
| crossings, equivalence, LVS, antennas | clean | clean | sign-off, run `whole2`, `b6b23a3` |
| DRC | clean | 0 violations | sign-off `drc`, run `whole2`, `b6b23a3` |

The lane timing sheet for chip integration is `runs/lane_timing.txt`, and
the clock tree figures `runs/clock_tree.txt`. Both are written by
`make lane-timing` and `make clock-tree` and copied there.

`FRAC_W`, the interpolation fraction width, is 5: the allowed width that
comes nearest the planned cell count (`runs/synth_frac_w.rst`). Open items
with their figures stand in `signoff/pending`.

Still open beside the cell count: the updater sits in the west part, not in
the east strip that the plan gave it (design review P1), metal density is
not checked by sign-off's DRC run, and the hand-off views (abstract LEF,
Liberty, SPEF) are not built yet. The run record `runs/route_first.rst`
lists what else was left unchecked.

## RTL freeze

The RTL is frozen. It last changed in commit `b45f564`, which took the
alignment levels that cross clock domains straight from state bits, and the
runs of the routed layout at `b6b23a3` called for no further change. The
routed layout then holds 658,979 um2 of standard cells without fill and
770,133 um2 of SRAMs. At 52% of the core less the keep-out, 1.6:1 with the
long edges west and east and a 10 um core margin, that gives the frozen
outline of 1,339.2 x 2,142.72 um, 2,869,531 um2 keep-out included, on
which the layout was made again.

## Building

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the reference model's tests, the lock, design, bench,
mutant and coverage checks of the sign-off command, synthesis and the
layout flow through global placement with its checks, the reset structure
of the registers that feed the macros, the utilization check's bad input,
equivalence of the placed netlist with the RTL, and the early sign-off of
the placed design. From a clean clone it takes about 2.5 minutes on this
machine.

`make signoff` builds the layout from synthesis to GDS (`make layout`),
runs the whole sign-off and then the project's own checks
(`make own-checks`): floorplan rules on the final DEF, scan rules and scan
shift, the four-state reset simulation, utilization, the lane timing sheet
and the clock tree figures, each also on its bad input. The sign-off's DRC
takes about 45 minutes of the hour the target needs.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make final`, `make check-floorplan`, `make check-reset-structure`,
`make picture`, `make picture-final`, `make -C tb runs` (every bench run
with its time), and `make model-test`. Builds go to `build/`.

## Contents

| folder | what |
|---|---|
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module a file; `pwlc.sv` is the top |
| `model/` | Python reference model, its tests, the calibration case generator |
| `tb/` | self-checking testbench; scan shift (`scan/`) and four-state reset (`reset/`) benches of the layout netlist |
| `tests/` | calibration vectors and bad inputs for the project's own checks, with the scripts that make them (`cases/`), unit benches (`unit/`) |
| `constraints/` | SDC for modes `func` and `scan` |
| `flow/` | layout settings and hook scripts: floorplan, power grid, pins, scan, placement, clock trees, routing |
| `tools/` | make includes, the synthesis script and notes for the tools |
| `scripts/` | floorplan, scan, utilization and reset structure checks, lane timing and clock tree scripts, sine table generator |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and their records |
