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

<img src="runs/place.png" alt="placed layout" height="420">

The design is **not signed off**. It has been synthesized and placed; the
clock trees, routing, GDS and a whole sign-off run come next.

## Targets and results

| target | limit | result | run, commit |
|---|---|---|---|
| throughput | 4 samples a cycle | 4.000 | bench `workload`, sign-off `bench` check, `a01d44d` |
| latency, FIFO read to output | at most 13 cycles | 12 | bench `workload` and `latency`, `a01d44d` |
| bench runs | all pass | 10 of 10 pass, 19.6 s | sign-off `bench` check, `a01d44d` |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20, no survivor | sign-off `mutants` check, `a01d44d` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.7% of branches | sign-off `coverage` check, `a6916cc` |
| gate-level bench, synthesized netlist | every run from 4 starts | 10 of 10 runs from 3 random starts and all ones; layout netlist not yet made | sign-off `gatesim` check, `d575a6d` |
| setup, slow corner, func | 0 ns | +0.226 ns after placement, ideal clocks | `place_banks`, `a01d44d` |
| setup, fast corner and scan mode | 0 ns | not run | |
| hold, both corners | 0 ns | not run | |
| cells as placed | about 31,000 | 38,216 (3,649 tie cells); 31,825 synthesized | `place_banks`, `a01d44d` |
| utilization | 52% | 51.9% | `place_banks`, `a01d44d` |
| outline | 1.6:1, long edges west and east | 1,324.8 x 2,119.7 um | `place_banks`, `a01d44d` |
| channel density | at most 60% | 44.9 to 45.9% | `place_banks`, `a01d44d` |
| static IR drop | at most 3% per rail | 1.87% VDD, 1.68% VSS (estimate, default activity, no tree) | `place_banks`, `a01d44d` |
| lane capture spread | at most 350 ps | not run (needs the clock trees) | |
| fclk insertion delay | at most 1.2 ns | not run | |
| core_clk insertion, skew | at most 2.7 ns, 0.6 ns | not run | |
| keep-out 200 x 200 um, south-west | empty | empty (floorplan check) | `make ci` |
| DRC, LVS, antennas | clean | not run | |

`FRAC_W`, the interpolation fraction width, is 5: the allowed width that
comes nearest the planned cell count (`runs/synth_frac_w.rst`). Open items
with their figures stand in `signoff/pending`.

## Building

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the reference model's tests, the lock, design, bench
and mutant checks of the sign-off command, synthesis and the layout flow through
global placement with its checks, the reset structure of the registers
that feed the macros, equivalence of the placed netlist with the RTL, and
the early sign-off of the placed design. From a clean clone it took 3.3
minutes on this machine (commit ``5074883``, before the reset structure
check was added).

Other targets: `make synth`, `make place`, `make check-floorplan`,
`make check-reset-structure`,
`make picture`, `make -C tb runs` (every bench run with its time), and
`make model-test`. Builds go to `build/`.

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts with its ihp-sg13g2 platform,
the IHP SG13G2 kit, Verilator and Python 3.11 with pytest.

## Contents

| folder | what |
|---|---|
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module a file; `pwlc.sv` is the top |
| `model/` | Python reference model, its tests, the calibration case generator |
| `tb/` | self-checking testbench |
| `tests/` | calibration vectors and bad inputs for the project's own checks (`cases/`), unit benches (`unit/`) |
| `constraints/` | SDC for modes `func` and `scan` |
| `flow/` | floorplan, power grid, pins, scan swap and placement settings and scripts |
| `tools/` | make includes, the synthesis script and notes for the tools |
| `scripts/` | floorplan rules check, sine table generator |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and their records |
