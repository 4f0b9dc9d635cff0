pwlc release notes
==================

Release 1.7.1
-------------

.. list-table::
   :header-rows: 0

   * - version
     - 1.7.1, release 1.7 with two faults of its RTL mended, ``ID`` 0x7051
   * - commit
     - ``05841d6``, with the RTL and layout of ``9b74851`` and hand-off
       constraints that count from corrected references
   * - layout
     - ``lp2_6`` (``make lp2-layout``, sink clusters of 12 in
       ``flow/config_lp2.mk``), GDS SHA-256 starting ``dd02c1d75321``,
       netlist ``7ddeb8b4f012``
   * - RTL
     - release 1.7's with ``lp2/06`` (a bank takes no update request while
       it runs a fill) and ``lp2/07`` (``TBL_CMD`` starts an access only with
       bits 15:9 and 7:3 zero)
   * - bench
     - release 1.7's with ``lp2/08``, which adds ``fill_updates`` after
       ``table`` and ``tbl_cmd_reserved`` after ``ring`` in their runs
   * - sign-off runs
     - ``lp2_whole2`` (``--record``), ``lp2_peak2`` and ``lp2_wholerun2``
       (``--only bench,placement,power,ir,goals``), ``lp2_frozen2``
       (``--only frozen``), ``release36`` (``--release`` on ``9b74851``) and
       ``release37`` (``--release`` on ``05841d6``)
   * - sign-off command
     - signoff 1.6d

Verdict
~~~~~~~

``signoff run signoff/pwlc_lp2.toml --release`` on the release commit
(``release37``, from a clean clone) ended **SIGNOFF PASS** with 32 checks,
as it did on ``9b74851`` (``release36``), and the project's own checks
passed 35 of 35 on ``lp2_6`` (``make lp2-own-checks``). Release 1.7.1's
part of ``make signoff`` passed every step (``lp2_part1``), and ``make
signoff`` passed releases 1.1 to 1.6 on ``814cf5f`` (``warm11``). With
the new waiver reasons a fresh clone of ``8d8d768`` rebuilt and signed off
releases 1.1 to 1.6 (``fresh9``), every one **SIGNOFF PASS** and every GDS
byte for byte as released; no release run of them was made with the new
reasons. Streaming the calibration tone the block draws 99.020 mW
against at most 100.14 mW, streaming ``cal_edges`` 97.404 mW
(``lp2_peak2``) against at most 98.51 mW, and over the whole workload run
42.901 mW (``lp2_wholerun2``) against at most 47.44 mW. ``lp2_whole2``
passed 29 checks and failed two that were mended before the release run:
the bench had two runs over the twelve allowed, and release 1.4's layout,
which ``frozen`` compares against, was not built in that build folder.
``fill_updates`` and ``tbl_cmd_reserved`` fail
without their mends, the lockstep bench passed 43 of 43 runs in each
simulator against release 1.5, and the bank lockstep bench 8 seeds, with
its 8 planted faults caught.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Release 1.7, like every earlier release, broke two rules of the interface
specification. A fill started with ``cal_en`` clear and ``cal_en`` set in
the next frame left each bank's tables with one update of the fill's window
and none of the dozen after it, and a ``TBL_CMD`` value with bits 2:0 of 1
to 4 started an access whatever its other bits held. Release 1.7.1 mends
both in the RTL and lays the block out anew, with the same abstract and
``ID``. The layout with release 1.7's setting drew 100.42 mW streaming the
tone, over the limit, and the one with sink clusters of 12 drew 99.020 mW
(``runs/lp2_mend.rst``). Two crossing waivers of every release's
configuration now give reasons that hold for the design. The interface
specification states the two rules, the rules for stopping calibration,
for ``FREQ`` during traffic and for reading ``align_retry`` and
``fail_lanes``, and the timing of table accesses, resets and the lane
FIFOs' drift.

The hand-off constraints of ``05841d6`` differ from those of ``9b74851``
in their reference registers and port delays alone. ``lp2_6``'s
``core_clk`` tree has gated and free branches that scale apart from
corner to corner, and no register lies near the mean arrival at every
corner. Each clock now counts from a register whose early and late
arrivals keep a constant distance from those of sign-off's register at
each corner, and every delay carries that distance (29.1 ps early and
32.1 ps late for ``core_clk``, stated in each file's header). The chip
times the ports within 0.5 ps of the block's sign-off (Hand-off views,
Corrected references). The layout, GDS, netlists, abstract and Liberty
views are unchanged. The scan shift simulation now counts the datapath
reset bit's toggles against the pattern that passes its flop, as the
locked bench does, and it passes on every release's layout.

Firmware that writes ``TBL_CMD`` only with bits 15:9 and 7:3 zero and sets
``cal_en`` only while no fill runs sees releases 1.7 and 1.7.1 alike.

Release 1.7
-----------

.. list-table::
   :header-rows: 0

   * - version
     - 1.7, a second low-power respin of the 140 MHz block, ``ID`` 0x7051
   * - commit
     - ``64adb1e``
   * - layout
     - ``lp2_3`` (``make lp2-layout``), GDS SHA-256 starting ``ba056a0fc31a``, netlist ``38269373232a``
   * - RTL
     - release 1.6's with ``lp2/01`` to ``05``: ``ID``, its expected bench
       value, the delay lines, port B write skips and the row-31 even read
   * - bench
     - release 1.6's with the streaming window patch; the only change is
       the expected ``ID``
   * - sign-off runs
     - ``lp2_whole1`` (``--record``), ``lp2_peak1`` and ``lp2_wholerun1``
       (``--only bench,placement,power,ir,goals``), ``release29``
       (``--release``), and ``release30`` to ``release35`` (releases 1.1 to
       1.6 on the release commit)
   * - sign-off command
     - signoff 1.6d

Verdict
~~~~~~~

``signoff run signoff/pwlc_lp2.toml --record`` (``lp2_whole1``) ended
**SIGNOFF PASS** with 31 checks, and on the release commit ``release29``
(``--release``) ended **SIGNOFF PASS** with 32 checks. Streaming the calibration tone the
block draws 99.041 mW against the goal of at most 100.14 mW, 6.0% under
release 1.5. The same layout streaming ``cal_edges`` (``lp2_peak1``)
draws 97.301 mW against at most 98.51 mW, and over the whole workload run
(``lp2_wholerun1``) 43.108 mW against at most 47.44 mW; both partial runs
passed 5 of 5 checks. On ``64adb1e`` releases 1.1 to 1.6 signed off again:
``release30`` (``pwlc_lp``) 32, ``release31`` (``pwlc``) 31, ``release32`` (``pwlc_raw``) 32, ``release33`` (``pwlc_160``) 32, ``release34`` (``pwlc_spare``) 32 and ``release35`` (``pwlc_metal``) 32 checks, every one **SIGNOFF PASS**. ``release31`` to ``release35`` ran on ``746db38``, which adds only records under ``runs/`` that sign-off does not read, and all seven ran with this release's document changes not yet committed. The 35 own checks of ``lp2_3`` passed (``make
lp2-own-checks``), the lockstep bench passed 43 of 43 runs in each
simulator against release 1.5's RTL, and the bank lockstep bench passed 8
seeds against release 1.5's bank. The one mutant that survived the
locked bench in ``lp2_whole1`` and ``release29`` (``delay_fill`` stuck at 0,
which leaves the entries unfilled under ``rst_n``) is caught by the
lockstep bench on ``resets_together`` (planted fault
``lp2_lockstep_no_fill``).

No fresh clone has run ``make signoff`` with release 1.7 in it. The last
such rebuild, ``fresh8``, covered releases 1.1 to 1.6.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Release 1.6 saved 40% over the whole workload run but only 1.6% in
operation (release 1.6.1). The streaming breakdown put the interpolators'
registers, port B's writes and, on ``cal_edges``, port A's even reads at
row 31 first, and the estimates (``runs/lp2/estimates.rst``) came to 4.5
mW on the tone and 5.7 mW on ``cal_edges`` against 3.55 and 3.61 mW
needed. The measured savings against release 1.6 are 4.65 and 4.82 mW:

- delay lines, 2.78 and 2.83 mW (3.8 mW expected; the read multiplexers
  cost 1.0 mW of logic);
- port B write skips, 1.71 and 0.22 mW net of the banks' new logic and
  clock (0.40 and -0.02 mW expected; port B is an estimate of the product
  of duties, and counted once per net it fell by 2.52 mW on the tone);
- the row-31 even read, 0.03 and 1.64 mW (0 and 1.67 mW expected).

The updater's ungated registers were left as they are. The pwlc design
plan (Second low-power respin) gives the measures and their hazards, and
``runs/lp2.rst`` the layouts.

Checks of its own
~~~~~~~~~~~~~~~~~

Two own checks changed with this release. The cell counts now count named
registers of the top module, the delay line slots, as top-level glue; no
count of release 1.6 changes. The Liberty check's known difference for
rst_n's recovery into the lane domains is taken up to 70 ps, since
``lp2_3`` shows 62 ps at the slow corner on all four lanes.

Release 1.6.1
-------------

.. list-table::
   :header-rows: 0

   * - version
     - 1.6.1, release 1.6 with its power in operation measured and every
       power figure corrected
   * - commit
     - ``1484fe9``
   * - layout
     - ``lp3``, release 1.6's, unchanged: GDS, netlist and ``ID`` byte for
       byte 1.6's (GDS SHA-256 starting ``7145c06c253a``, netlist ``2f8c2695cd03``, DEF ``4b8bf95f3ecb``, as ``lp3``; no file that the design, synthesis or layout reads changed since ``544acab``)
   * - RTL
     - release 1.6's, unchanged
   * - bench
     - each release's with ``operating/stream_window.patch``, which prints
       the streaming window's ends as ``FIGURE stream_from_ns`` and
       ``FIGURE stream_to_ns`` and changes nothing else
   * - what changed
     - six operating-point configurations (``signoff/pwlc_metal_tone``,
       ``_peak``, ``pwlc_lp_tone``, ``_peak``, ``pwlc_160_tone``,
       ``_peak``), ``make operating-power``, the records of power in
       operation and the corrected documents
   * - sign-off runs
     - ``op1`` (``make operating-power OP_RECORD=--record``: the record of
       ``pwlc_lp_tone`` and ``pwlc_lp_peak``), ``op2`` (``make
       operating-power``, all six), ``release27`` and ``release28``
       (``pwlc_lp_tone`` and ``pwlc_lp_peak`` with ``--release``)
   * - sign-off command
     - signoff 1.6d

Verdict
~~~~~~~

Release 1.6.1 changes no design file: no file that the design copies,
synthesis or layout read changed since ``544acab``, and the layout that
the runs below judged is ``lp3``, with GDS, netlist and DEF byte for byte
those of release 1.6 (SHA-256 starting ``7145c06c253a``, ``2f8c2695cd03``
and ``4b8bf95f3ecb``) and ``ID`` 0x7041. Release 1.6's own sign-off
(``release21`` on ``544acab``) therefore stands.

``make operating-power`` (run ``op2``, on the files of ``035c2fe``, 82 m
32 s) ran all six configurations. ``pwlc_lp_tone`` and ``pwlc_lp_peak``
ran whole and ended **SIGNOFF PASS** with 32 checks each, ``record``
among them (the record rows came from ``op1``, ``make operating-power
OP_RECORD=--record``, which passed with 31 checks each). The four others
ran ``bench``, ``placement``, ``power``, ``ir`` and ``goals`` and passed
5 of 5 each (SIGNOFF PARTIAL, as ``--only`` gives). On the release commit
``1484fe9``, ``release27`` (``signoff run
signoff/pwlc_lp_tone.toml --release``) and ``release28``
(``signoff/pwlc_lp_peak.toml --release``) ended **SIGNOFF PASS** with 32
checks each, one after the other beside the fresh-clone rebuild. Their
output is in ``runs/release27_signoff.txt`` and
``runs/release28_signoff.txt``.

A fresh clone of ``aa81cf5`` with an empty build folder ran ``make
signoff`` (``fresh8``, 264 m 36 s on 15 cores, four threads a layout step,
beside the runs above). It rebuilt releases 1.1 to 1.6 and ended with exit
0: every sign-off SIGNOFF PASS (30, 31, 31, 31, 31 and 31 checks, ``lock``
N/A outside the workspace), the own checks 24, 24, 26, 28, 32 and 35 of as
many, and the equivalence of the ECO's, the grade's and the respin's placed
netlists with their RTL. Release 1.4's layout was built before the
respin's ``frozen`` check, which passed. Every GDS came out byte for byte
as the release layouts' (``runs/fresh8_signoff.txt``). ``aa81cf5``
differs from ``1484fe9`` only in files that ``make signoff`` does not read:
the six locked limits and configurations in operation, the window patch,
``tools/operating.mk``, ``scripts/op_config.py`` and ``scripts/op_table.py``,
the records, the Makefile's CI step list and help line, and new rows of ``runs/signoff.csv`` for
``pwlc_lp_tone`` and ``pwlc_lp_peak``.

Power in operation
~~~~~~~~~~~~~~~~~~

Every power figure published up to release 1.6 is the sign-off's
``power`` over the whole ``workload`` run (1,479.769 us), of which the
block streams for 2.9%. The rest is power-up, table fill, lane alignment
and read-back over the ring. Release 1.6.1 measures power over the bench's
streaming window alone: from the first output after the prefix periods to
the last expected output, 42.845 us on the calibration tone ``cal_tone``
and 28.561 us on ``cal_edges``, a near full-scale tone at 0.4317 of the
sample rate. Power is at the typical corner (1.2 V, 25 C) without glitches;
the macros' port split is an estimate from the kit's typical SRAM Liberty.
Run ``op2`` (``runs/operating_power.rst``):

.. list-table:: Power in operation and over the whole run (run ``op2``; whole run from each release's record run)
   :header-rows: 1

   * - layout
     - whole run (mW)
     - tone (mW)
     - peak (mW)
     - supply current at the peak (mA)
     - supply current, higher of the two (mA)
     - IR drop at the peak, VDD / VSS
     - IR drop streaming the tone, VDD / VSS
     - window (ns)
     - runs
   * - release 1.5 (``pwlc_metal``)
     - 75.864
     - 105.411
     - 103.695
     - 86.41 at 1.20 V
     - 87.84 (tone)
     - 0.088% (1.050 mV) / 0.051% (0.614 mV)
     - 0.088% (1.060 mV) / 0.051% (0.608 mV)
     - tone 5841.5 to 48686.3; peak 5848.8 to 34409.7
     - ``op2/pwlc_metal_tone``, ``op2/pwlc_metal_peak``
   * - release 1.6 (``pwlc_lp``)
     - 45.184
     - 103.687
     - 102.116
     - 85.10 at 1.20 V
     - 86.41 (tone)
     - 0.067% (0.802 mV) / 0.048% (0.581 mV)
     - 0.067% (0.802 mV) / 0.051% (0.608 mV)
     - tone 5841.5 to 48686.3; peak 5848.8 to 34409.7
     - ``op2/pwlc_lp_tone``, ``op2/pwlc_lp_peak``
   * - release 1.3 (``pwlc_160``)
     - 86.469
     - 120.512
     - 118.526
     - 98.77 at 1.20 V
     - 100.43 (tone)
     - 0.070% (0.835 mV) / 0.054% (0.650 mV)
     - 0.069% (0.830 mV) / 0.054% (0.648 mV)
     - tone 5487.0 to 42980.7; peak 5493.4 to 30487.1
     - ``op2/pwlc_160_tone``, ``op2/pwlc_160_peak``

``cal_edges`` draws less than the tone on every layout, because port B is
accessed less often on it; the budget takes the tone's figure. Release 1.6
is 1.6% under release 1.5 streaming the tone and
1.5% streaming ``cal_edges``, not the 5% of its goal: its port
A read skip needs the address to stand still, which streaming rarely gives
(``A_MEN`` high on 99.87% to 99.88% of the cycles), and the clock gates net
about 1.7 mW. The pwlc design plan (Power in operation) ranks the next
measures; none is implemented.

Corrected statements
~~~~~~~~~~~~~~~~~~~~

* README, Targets and results: the row "power on the workload" is now
  "power over the whole workload run (1,479.769 us, mostly read-back)",
  with two new rows for the power in operation on the tone and on
  ``cal_edges``, and the IR drop row gives the drop at both.
* Integration notes, Low-power respin: "the chip's power budget and its
  supply current fall by about 40%" is withdrawn. The 40% holds over the
  whole run only; in operation the saving is 1.6% on the tone,
  and the budget takes 103.687 mW (86.4 mA).
* Integration notes, Power (release 1.1), Power (160 MHz grade) and
  Metal-only change: each figure names its window, and each section gives
  the power, supply current and IR drop in operation (release 1.5's
  figures stand for releases 1.1, 1.2 and 1.4 as an estimate).
* Plan, Low-power respin: the measured savings are over the whole run; the
  new section "Power in operation (release 1.6.1)" gives them in operation.
* Release notes of 1.3, 1.5 and 1.6: their power figures (86.47, 75.864 and
  45.184 mW) are over the whole workload run.
* Design review: row O1.

Release 1.6
-----------

.. list-table::
   :header-rows: 0

   * - version
     - 1.6, a low-power respin of the 140 MHz block
   * - commit
     - ``544acab``
   * - layout
     - ``lp3``: a full implementation by the release's floorplan, pin,
       macro and grid scripts with inferred clock gates and release 1.4's
       spare flow, ``make lp-layout``
   * - RTL
     - release 1.5's (``eco/rtl.patch`` and ``eco/metal_rtl.patch``) with
       ``lp/01_id_rtl.patch`` (``ID`` 0x7041) and
       ``lp/03_port_a_reads.patch``
   * - bench
     - release 1.5's with ``lp/02_id_bench.patch``, which changes only the
       expected ``ID``
   * - what changed
     - power over the whole workload run 45.184 mW against 75.864 mW
       (in operation 1.6% less, release 1.6.1); ``ID`` 0x7041;
       function, pins, pin order and outline as in releases 1.5 and 1.4
   * - whole sign-off run
     - ``lp_whole3`` (``signoff run signoff/pwlc_lp.toml --record``)
   * - release runs
     - ``release21`` (``signoff/pwlc_lp.toml --release``), ``release22``
       (``signoff/pwlc.toml --release``), ``release23``
       (``signoff/pwlc_raw.toml --release``), ``release24``
       (``signoff/pwlc_160.toml --release``), ``release25``
       (``signoff/pwlc_spare.toml --release``) and ``release26``
       (``signoff/pwlc_metal.toml --release``), all on ``544acab``
   * - sign-off command
     - signoff 1.6d

Verdict
~~~~~~~

The record run ``lp_whole3`` (``signoff/pwlc_lp.toml --record`` on the
layout ``lp3``, built from the files of ``544acab``) ended SIGNOFF PASS with
31 checks, at 45.184 mW against the goal of 72.07 mW, and the own checks
passed 33 of 33. The test-input check of the gates (``make lp-gate-test``)
and its bad input joined them after the release commit, in ``7405ec1`` and
``2d895b4``, and passed on ``lp3``. On the release commit ``544acab``, ``release21``
(``signoff/pwlc_lp.toml --release``) ended **SIGNOFF PASS** with 32 checks,
``record`` among them. Releases 1.1 to 1.5 still sign off on the same
commit: ``release22`` (``pwlc``) PASS with 31 checks, ``release23``
(``pwlc_raw``) 32, ``release24`` (``pwlc_160``) 32, ``release25``
(``pwlc_spare``) 32 and ``release26`` (``pwlc_metal``) 32, with setup
+0.527, +0.521, +0.119, +0.520 and +0.520 ns and hold +0.052, +0.052,
+0.058, +0.052 and +0.052 ns, as at their releases. They ran two at a time.

A fresh clone of ``544acab`` with an empty build folder rebuilt the respin
(``fresh7``: ``make lp-layout lp-handoff``, four threads, 13 m 46 s), and
its DEF, netlist, GDS (SHA-256 starting ``7145c06c253a``) and hand-off views
are byte for byte those of ``lp3``. Its own checks passed 33 of 33.
Its sign-off (``signoff run signoff/pwlc_lp.toml``, ``fresh7``) passed 30
checks with the same figures as ``lp_whole3`` (45.184 mW, setup +0.660 ns,
hold +0.055 ns) and ``rebuilt`` among them, and ``frozen`` could not run,
since the clone held no layout of release 1.4 to compare with. Run alone
with release 1.4's routed DEF (SHA-256 starting ``20a3d7cac55c``, which
``fresh6`` rebuilt byte for byte) copied in, ``frozen`` passed 4 of 4
(``fresh7_frozen``). ``lock`` is N/A outside the workspace.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Release 1.5 drew 75.864 mW on the workload, and the next mask set of the
140 MHz block is a full implementation, so it can take power back. The goal
is at most 72.07 mW, 5% under release 1.5. We broke release 1.5's figure
down first (``power_breakdown_metal2.txt``). The registers took 30.2 mW,
the macros' port A 29.2 mW, because it read every cycle in all eight
macros, and the clock tree 11.8 mW.

Port A now reads only a new address, or the same word again after a port B
write to it at the last edge, and its read register keeps the word between
reads. On the workload it reads on 9% to 12% of the cycles, which saved
25.99 mW. Synthesis infers 136 clock gates for 987 flops of the banks and
the updater, at most 8 flops a gate, none on synchronizers or in the fclk
domains, and the layout joins their test input to ``scan_mode``. They saved
4.47 mW. Power recovery by sizing after routing saved nothing that the
figure shows once it kept transitions under 0.5 ns. The plan (Low-power
respin) gives each measure's estimate before the run and its measured
saving.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.6
     - run
   * - power on the workload
     - at most 72.07 mW
     - 45.184 mW
     - ``lp_whole3``
   * - setup, hold (both modes, all corners)
     - 0 ns
     - +0.660 ns, +0.055 ns
     - ``lp_whole3``
   * - gating checks
     - met in both modes at both corners
     - worst setup 2.489 ns, hold 0.227 ns over 168 gates
     - sign-off ``slack`` (``lp_whole3``); ``make lp-gating-slack``
   * - ``core_clk`` insertion, skew over all sinks
     - at most 2.7 ns, 0.6 ns
     - 1.355 ns, 0.415 ns (slow), 4,712 sinks with the 987 gated flops
     - ``make lp-clock-tree`` on ``lp3``
   * - lane capture spread, ``fclk`` insertion
     - at most 350 ps, 1.2 ns
     - see ``runs/lp/lane_timing.txt``; worst insertion 0.783 ns
     - ``make lp-lane-timing`` on ``lp3``
   * - throughput, latency
     - 4 samples a cycle, at most 13 cycles
     - 4, 12
     - ``lp_whole3``
   * - die area, outline, pins, pin order
     - release 1.4's
     - 2,869,531 um2, as release 1.4's; abstract equal to 1.4's
     - sign-off ``frozen`` (``lp_whole3``); ``make lp-compare-lef``
   * - cells
     - 62,000 (locked size)
     - 31,624 synthesized; 38,546 placed with 168 clock gates, of them
       1,491 spares and 497 spare ties counted apart
     - ``lp_whole3``; ``make lp-cell-counts``
   * - utilization
     - 52% of the core less the keep-out
     - 53.4%
     - ``make lp-own-checks``
   * - spares
     - 21 spares and 7 ties a cluster, every kind within 200 um
     - 71 clusters, worst reach 170.4 um planned
     - ``make lp-own-checks`` (``check-spares``)
   * - scan
     - every flop on a chain, shift through all
     - 13 chains, every gated flop on one, all shift with ``scan_mode`` high
     - ``make lp-own-checks``
   * - DRC, LVS, antennas, IR, crossings, equivalence
     - clean, at most 3% IR
     - clean
     - ``lp_whole3``
   * - density deck on the block's GDS
     - the kit's rules, global ones in the chip's sign-off
     - only ``TM2.c`` fails, as for releases 1.1 to 1.5
     - ``lp_density1`` (``make lp-density-deck``)

Checks of its own
~~~~~~~~~~~~~~~~~

``make lp-own-checks`` runs every own check of the release on ``lp3`` with
its bad inputs, and adds the gating rules of the synthesis
(``scripts/lp_gating.py``), the gating slack of each gate after the clock
tree (``scripts/gating_slack.tcl``), the abstract against release 1.4's,
the spare check and the test input of every gate. ``make lp-bank-lockstep``
runs release 1.5's bank and the respin's side by side on random, biased
traffic and compares every output every cycle (8,000,000 cycles, no
mismatch), and fails on each of three planted faults of the skip. The
records are in ``runs/lp.rst`` and ``runs/lp/``.

On the respin two bad inputs of the release needed their expectation
moved, not their check. The spoiled hand-off output delay shows at the
outputs alone, since the worst setup path is internal. The moved macro of
the clock-lead bad input is held to -0.1 ns, because under placement
estimates four unmoved macros already lead by under the release's 0.1 ns
(-0.012 to 0.098 ns).

Open
~~~~

- No fresh-clone ``make signoff`` of releases 1.1 to 1.6 has run; the last
  one (``fresh6``) covers 1.1 to 1.5.
- The power figure leaves out glitches and takes the SRAM Liberty at the
  typical corner alone, and port B's figure is the product of two duties
  on one net, as in release 1.5 (about 0.37 mW counted once).
- The planner needed 71 spare clusters against release 1.4's 69.
- The SRAM clock lead is reported only; four macros lead by under 0.1 ns
  under placement estimates.


Release 1.5
-----------

.. list-table::
   :header-rows: 0

   * - version
     - 1.5, release 1.4 with a metal-only change
   * - commit
     - ``039369f``
   * - layout
     - ``metal2``: release 1.4's routed layout (``spare1``) with new
       connections on 12 of its spares made by ``flow/eco_metal.tcl``,
       ``make metal-layout``
   * - RTL
     - release 1.2's with ``eco/metal_rtl.patch`` applied after
       ``eco/rtl.patch``
   * - what changed
     - ``STATUS`` bit 12 ``raw_active`` and ``ID`` 0x7032, in metal and
       vias alone; base layers, pins, outline, macros, grid and timing as in
       release 1.4
   * - whole sign-off run
     - ``metal_whole2`` (``signoff run signoff/pwlc_metal.toml --record``)
   * - release runs
     - ``release15`` (``signoff/pwlc_metal.toml --release``), ``release16``
       (``signoff/pwlc_spare.toml --release``), ``release17``
       (``signoff/pwlc.toml --release``), ``release19``
       (``signoff/pwlc_raw.toml --release``) and ``release20``
       (``signoff/pwlc_160.toml --release``), all on ``039369f``
   * - sign-off command
     - signoff 1.6d

Verdict
~~~~~~~

The record run ``metal_whole2`` (``signoff/pwlc_metal.toml --record`` on
``8782e83``) ended SIGNOFF PASS with 31 checks, and the own checks passed
32 of 32 on ``metal2``. On the release commit ``039369f``, ``release15``
(``signoff/pwlc_metal.toml --release``) ended **SIGNOFF PASS** with 32
checks passed, ``record`` 17 of 17 among them, and release 1.4 still signs
off there: ``release16`` (``signoff/pwlc_spare.toml --release``) ended
SIGNOFF PASS with 32. The two ran side by side. Releases 1.1, 1.2 and 1.3
sign off on the same commit too: ``release17`` (``signoff/pwlc.toml
--release``) SIGNOFF PASS with 31 checks, ``release19``
(``signoff/pwlc_raw.toml --release``) PASS with 32 and ``release20``
(``signoff/pwlc_160.toml --release``) PASS with 32, with setup +0.527,
+0.521 and +0.119 ns and hold +0.052, +0.052 and +0.058 ns, as at their
releases. A first ``pwlc_raw`` run, ``release18``, was stopped unfinished
after 12 minutes, with no check failed, so that no more than two sign-offs
shared the machine; it decided nothing.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

The firmware switched ``CTRL.raw`` and then waited a fixed time, because
nothing showed when the words at the outputs had followed. Release 1.5
shows it: ``STATUS`` bit 12 is the raw flag of the word at the output
register, through a two-flop synchronizer into ``ring_clk``, and any read of
``STATUS`` after the write of ``CTRL`` already shows the new value (interface
specification, Raw status). ``ID`` reads 0x7032, and its low four bits
count metal revisions on release 1.4's base layers. Both are the first use
of release 1.4's spares, and show that a fix can be made, timed and signed
off with every base layer of 1.4 kept.

The flag is phase 0's, not phase 3's as first planned: release 1.4's base
layers hold the edge-12 flag of phase 0 alone, since release 1.2 built the
late flags only where the updater loads them, and all four phases switch
at the same edge. The RTL patch taps the same register, so ``equiv`` holds
the layout to it.

A scripted ECO on release 1.4's routed database makes the change (``make
metal-layout``, ``flow/eco_metal.tcl``), after a plan that
``scripts/metal_plan.py`` finds by query on release 1.4's DEF. It uses 12
spares: 4 ``buf_4`` as a tap and three repeaters on the 1 mm route from the
flag to the ring node, the two flops of the ring node's cluster as the
synchronizer, and 2 ``nor2_1``, 1 ``inv_2`` and 3 ``mux2_1`` on the read
data. It adds, removes, moves or resizes no cell and reroutes the 35
touched nets. The start was checked against the committed digests of
release 1.4's released GDS before the change, and release 1.5's GDS differs
from 1.4's in Metal2 to Metal5 and Via1 to Via4 alone, with their fill
(``make metal-compare-gds``, ``runs/metal/mask_layers.txt``). So it needs
those masks and no others. The synchronizer joins the ring chain, which
grows from 208 to 210 flops. No antenna violation needed a spare diode.

The run record "Metal-only change on release 1.4" gives every run of the
change. The used spares
are listed in ``runs/metal/used_spares.txt`` and the views are in
``handoff/metal/``. ``make metal-pictures`` draws the final layout
(``runs/metal_final.png``) and the touched nets alone
(``runs/metal_marked.png``).

Rebuilding
~~~~~~~~~~

``make signoff`` builds and signs off releases 1.1 to 1.4 as before, then
release 1.5: ``make metal-design metal-synth metal-layout metal-handoff``,
the sign-off with ``signoff/pwlc_metal.toml`` and ``make metal-own-checks``.
From a fresh clone of ``bf3b29e`` (the design, flow and configurations of
``039369f``, which it follows with records only) with an empty build folder
the whole target took 221 minutes on 15 cores, layout steps on four threads
and the sign-off runs at their own defaults, with the release runs of 1.1 to
1.3 and the density deck one at a time beside it for its first 88 minutes
(``fresh6``). It ended with exit 0. All five releases ended SIGNOFF PASS
(30, 31, 31, 31 and 31 checks, ``lock`` N/A outside the workspace), the own
checks passed 24, 24, 26, 28 and 32 of as many, and both equivalence chains
were proved. The spare and metal layouts' GDS came out identical to
``spare1``'s and ``metal2``'s (SHA-256 starting ``59df8ad96fcc`` and
``25e4dd488545``), and the metal layout's DEF too.

Figures
~~~~~~~

Release 1.4's figures are from ``spare_whole2`` and its own checks on
``spare1``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - release 1.4
     - release 1.5
     - run
   * - setup, hold (both modes, all corners)
     - 0 ns, and 1.5 within 2% of the period of 1.4's
     - +0.520, +0.052 ns
     - +0.520, +0.052 ns
     - ``metal_whole2``
   * - power on the workload
     - 1.5 within 1% of 1.4's
     - 75.861 mW
     - 75.864 mW (+0.004%)
     - ``metal_whole2``
   * - static IR drop
     - at most 3% a rail
     - 0.080%
     - 0.080%
     - ``metal_whole2``
   * - cells added, removed, moved, resized
     - 0 for 1.5
     - 1,725, 0, 0, 0 (spares added)
     - 0, 0, 0, 0
     - ``metal_whole2``
   * - nets rerouted
     - at most 100 for 1.5
     - 691
     - 36
     - ``metal_whole2``
   * - layers that differ from release 1.4's GDS
     - none below Metal1
     -
     - Metal2 to Metal5 (with fill), Via1 to Via4; 12 metal and via layers
     - ``make metal-compare-gds`` on ``metal2``
   * - ``raw_active`` after a ``CTRL.raw`` write
     - shown by every ``STATUS`` read after the write
     -
     - 12 of 12 bench runs, bound asserted on every switch
     - ``metal_whole2``
   * - scan
     - 13 chains, every flop, shift through all
     - 13 chains, 5,308 flops, all shift
     - 13 chains, 5,310 flops (ring chain 210), all shift; 136 free spare
       flops counted apart
     - ``make metal-own-checks`` on ``metal2``
   * - spares used, free
     - figure only
     - 0, 1,449
     - 12, 1,437
     - ``make metal-own-checks`` on ``metal2``
   * - reach of the free spares
     - 200 um (reported)
     - 166.2 to 177.1 um
     - 166.2 to 205.0 um; ``mux`` 205.0 and ``nor`` 204.7 um over
     - ``make check-spares-metal`` on ``metal2``
   * - abstract
     - release 1.4's
     - release 1.2's byte for byte
     - release 1.4's byte for byte
     - ``make metal-compare-lef`` on ``metal2``
   * - DRC, LVS, antennas, crossings, equivalence
     - clean
     - clean
     - clean, DRC 0 markers
     - ``metal_whole2``
   * - the kit's density deck on the block's GDS
     - the kit's rules; global ones in the chip's sign-off
     - ``TM2.c`` alone fails; Metal1 to Metal5 39.95 to 49.40%
     - ``TM2.c`` alone fails; Metal1 to Metal5 39.94 to 49.39%
     - ``spare_density1``, ``metal_density1`` (``make metal-density-deck``)

Still open
~~~~~~~~~~

- The reach of the free ``mux2_1`` and ``nor2_1`` spares is 205.0 and
  204.7 um, over the 200 um of release 1.4's rule, because the ring node's
  cluster gave both of each. A later fix near the ring node takes them from
  ``spare_63``, ``spare_66`` or ``spare_67``. The ring node cluster's clock
  leaf, reset copy and scan-enable copy are at 8 sinks now.
- The ring domain has no reset of its own at the ports. The bench forces
  the ring domain's reset alone outside sign-off (sign-off refuses a bench
  that reaches into the design); it passed on 11 seeds.
- No drawn mutant landed in the new synchronizer; the bench's bad-input
  runs stand for it.
- As before: release 1.3's equivalence on the final netlist undecided (the
  chain proof stands), ``rtl`` on random cycles for part of the points, no
  scan capture or ATPG, fill not in the parasitics, SRAM black boxes, static
  IR only.

Release 1.4
-----------

.. list-table::
   :header-rows: 0

   * - version
     - 1.4, release 1.2 with spare cells
   * - commit
     - ``43bbcd3``
   * - layout
     - ``spare1``: release 1.2's routed layout (``eco_raw``) with 69
       clusters of spare cells added by ``flow/eco_spare.tcl``, ``make
       spare-layout``
   * - RTL
     - release 1.2's (``rtl/`` with ``eco/rtl.patch``), unchanged
   * - what changed
     - 1,449 spare cells and 483 ties in the base layers; function,
       registers, pins, outline, macros, grid and timing as in release 1.2
   * - whole sign-off run
     - ``spare_whole2`` (``signoff run signoff/pwlc_spare.toml --record``)
   * - release runs
     - ``release11`` (``signoff/pwlc_spare.toml --release``), ``release12``
       (``signoff/pwlc.toml --release``), ``release13``
       (``signoff/pwlc_raw.toml --release``) and ``release14``
       (``signoff/pwlc_160.toml --release``), on ``43bbcd3``
   * - sign-off command
     - signoff 1.6d

Verdict
~~~~~~~

Release 1.4 is **signed off**: on its release commit ``43bbcd3``,
``release11`` (``signoff/pwlc_spare.toml --release``) ended SIGNOFF PASS
with 32 checks passed, ``record`` 17 of 17 among them. Releases 1.1, 1.2
and 1.3 still sign off on the same commit: ``release12``
(``signoff/pwlc.toml --release``) ended SIGNOFF PASS with 31 checks,
``release13`` (``signoff/pwlc_raw.toml --release``) with 32 and
``release14`` (``signoff/pwlc_160.toml --release``) with 32. The release
runs ran one at a time beside a whole ``make signoff``. The record run
``spare_whole2`` (``--record`` on ``e271616``) ended SIGNOFF PASS with 31
checks, and the own checks passed 28 of 28 on ``spare1``. The output of
every run is in ``runs/``.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

A fault found on silicon is mended most cheaply in metal alone, and no
release so far had a spare gate in its base layers. Release 1.4 adds 69
clusters of spare cells to release 1.2's routed layout by a scripted ECO in
a build folder of its own, so release 1.2's placement and wiring stay as
signed off and releases 1.1 to 1.3 build as before. A cluster holds two
scan flops with reset, two each of ``mux2``, ``nand2``, ``nor2`` and
``inv_2``, one each of ``xor2``, ``xnor2``, ``a21oi``, ``o21ai`` and
``dlygate4sd3``, four ``buf_4`` and two ``antennanp`` diodes, with six low
ties for its 41 inputs and one high tie with its output open, 1,932 cells
in all. Every spare output is open and every spare is ``dont_touch``. The
clusters sit where the logic is, beside each lane's capture box and in the
ring node. They were placed by a cover of every cell of the function at 175
um, which left 25 um of the 200 um reach for the spread inside a cluster,
and the worst reach is 177.1 um (``make check-spares``). The plan's
section on spare cells derives the cluster, the count and the places, and
the design review lists M1 to M5 and N1 to N7 with their tests. The 160 MHz
grade has no spares.

Figures
~~~~~~~

From run ``spare_whole2`` and the own checks on ``spare1``; release 1.2's
from ``raw_whole3``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.2
     - release 1.4
   * - spare of every kind within 200 um of every cell of the function
     - 200 um
     - no spares
     - 166.2 (``buf``) to 177.1 um (``flop``), worst by kind
   * - cells added, moved, removed
     - planned spares and ties; 0; 0
     - 156; 0; 0 (the raw-output ECO)
     - 1,932 (1,725 as sign-off counts them); 0; 0
   * - setup slack (func, slow)
     - within 0.143 ns of 1.2's
     - +0.521 ns
     - +0.520 ns
   * - hold slack (scan, fast)
     - within 0.143 ns of 1.2's
     - +0.052 ns
     - +0.052 ns
   * - power on the workload
     - within 1% of 1.2's
     - 75.86 mW
     - 75.86 mW, within 0.005% of 1.2's
   * - placed without ties and fill; ties
     - figure only
     - 36,972; 2,815
     - 38,421; 3,298
   * - standard-cell area without fill; utilization
     - figure only
     - 661,040 um2; 51.8%
     - 688,706 um2; 52.8%
   * - static IR drop
     - at most 3% a rail
     - 0.080%
     - 0.080%
   * - core_clk insertion, skew; lane spread
     - 2.7 ns, 0.6 ns; 350 ps
     - 1.847 ns, 0.542 ns; 16 to 50 ps
     - 1.847 ns, 0.542 ns; 16 to 50 ps
   * - scan
     - every flop of the function on a chain, shift through all
     - 5,308 flops
     - 5,308 flops; 138 spare flops on none
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean

The other figures of release 1.4 are these, from ``spare_whole2`` (on
``e271616``) and the own checks on ``spare1``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.4
     - run or check
   * - raw output, throughput, latency
     - ``y = 4x`` on all four phases; 4 samples a cycle; at most 13 cycles
     - the same 12 bench runs as 1.2's; 4.000; 12
     - sign-off ``bench``, ``spare_whole2``
   * - bench runs; mutants; coverage
     - all pass; 85% of 30 and 70% of 20; 90% of lines and branches
     - 12 of 12, RTL and layout netlist from 3 random starts and all ones;
       100%, 100%; 99.7%, 99.7%
     - sign-off ``bench``, ``gatesim``, ``mutants``, ``coverage``,
       ``spare_whole2``
   * - cells added
     - the planned spares and ties
     - 1,449 spares and 483 ties (1,725 as sign-off counts cells with a
       signal pin), 691 nets rerouted, 414 of them new tie nets
     - sign-off ``frozen``, ``goals``, ``spare_whole2``
   * - synthesized cells; spares among the placed cells
     - figure only
     - 32,593 (1.2's); 1,449 of the 38,421
     - ``make spare-own-checks`` (cell counts), ``spare1``
   * - outline, abstract
     - 1.2's outline and pins
     - equal to 1.2's with its pins and pin order; LEF byte for byte 1.2's
     - sign-off ``goals``, ``frozen``, ``spare_whole2``; ``make
       spare-compare-lef``, ``spare1``
   * - static IR drop
     - at most 3% a rail
     - 0.080% (0.96 mV), fed over the TopMetal1 pins
     - sign-off ``ir``, ``spare_whole2``
   * - lane capture spread (fast); fclk insertion (slow)
     - 350 ps; 1.2 ns
     - 6 to 23 ps; 0.69 to 0.88 ns
     - ``make spare-lane-timing``, ``spare1``
   * - SRAM macro clock lead over its output registers
     - no limit at 140 MHz
     - 0.206 to 0.248 ns between midpoints
     - ``make spare-clock-tree``, ``spare1``
   * - keep-out; control outputs after reset
     - empty and blocked; never unknown
     - empty and blocked, no spare in it; known from release, 4 seeds
     - ``make spare-own-checks``, ``spare1``
   * - spare ties and outputs
     - every input on a tie of at most 8 pins, no output connected, none in
       the keep-out or a halo
     - 2,829 inputs on 414 ties of at most 7 pins, every output open, none
       in the keep-out, a halo or a capture box
     - ``make check-spares``, ``spare1``
   * - DRC; crossings, equivalence
     - clean
     - 0 markers of the main and extra rules, density deck off; clean
     - sign-off, ``spare_whole2``
   * - the kit's density deck on the block's GDS
     - the kit's rules; global ones in the chip's sign-off
     - Activ 37.89%, GatPoly 24.59%, Metal1 to Metal5 39.95 to 49.40%,
       TopMetal1 50.07%; only ``TM2.c`` fails, as for 1.1 and 1.2
     - ``spare_density1`` (``make spare-density-deck``)
   * - channel density
     - at most 60%
     - not measured on the spare layout
     -

Hand-off views
~~~~~~~~~~~~~~

``make spare-handoff`` builds the views into ``build/spare/handoff/``, and
the text views are committed in ``handoff/spare/``, which ``rebuilt`` holds
to a fresh build. The LEF is release 1.2's byte for byte. The timing
models and constraints differ from 1.2's only in small figures and in the
reference registers that the constraints name, and must be taken with
release 1.4's netlist and SPEF. The models are checked against flat
timing (``make spare-own-checks``). The spare map is
``runs/spare/spare_map.txt``, with the lane timing sheet, clock tree figures
and cell counts beside it, and ``make spare-pictures`` draws the clusters
alone (``runs/spare_marked.png``) and the whole routed layout
(``runs/spare_final.png``). The run record "Spare cells on release 1.2"
gives every run of the change, and the integration notes (Spare cells)
say how a metal-only fix uses the spares.

Rebuilding
~~~~~~~~~~

``make signoff`` builds and signs off releases 1.1 to 1.3 as before, then
release 1.4: ``make spare-layout spare-handoff``, the sign-off with
``signoff/pwlc_spare.toml`` and ``make spare-own-checks``. The spare stage
starts from release 1.2's final database and DEF, and its plan and layout
are redone only when their inputs change in content. From a fresh clone of ``43bbcd3``
with an empty build folder the whole target took 155 minutes on 15 cores,
layout steps on four threads, with the four release runs of 1.4 one at a
time beside it for its first 70 minutes (``fresh5``). It ended with exit 0.
All four releases ended SIGNOFF PASS (30, 31, 31 and 31 checks, ``lock``
N/A outside the workspace), the own checks passed 24, 24, 26 and 28 of as
many, both equivalence chains were proved, and the spare layout's DEF and
GDS came out identical to ``spare1``'s (SHA-256 starting ``20a3d7cac55c``
and ``59df8ad96fcc``).

Not checked
~~~~~~~~~~~

As for release 1.2, and in addition: no metal-only fix has yet been made through the
spares, so the antenna and timing margins of a real fix are untried. The
core reset has five copies only, all beside the reset unit, and a lane's
free-running clock leaves lie with its FIFO, 97 to 511 um from the cluster
at its capture box (integration notes, Spare cells).


Release 1.3
-----------

.. list-table::
   :header-rows: 0

   * - version
     - 1.3, the 160 MHz grade of release 1.2
   * - commit
     - ``8b3d1b8``
   * - layout
     - ``g160_route3``: release 1.2's patched RTL synthesized at 6.25 ns and
       laid out by the release's flow with the grade's settings
       (``flow/config_160.mk``, ``flow/g160/``), ``make g160-layout``
   * - RTL
     - release 1.2's (``rtl/`` with ``eco/rtl.patch``), unchanged;
       ``grade160/design.patch`` sets the design file's clocks to 6.25 ns
   * - what changed
     - ``core_clk`` and ``fclk0`` to ``fclk3`` at 160 MHz; function,
       registers, latency, pins and outline as in release 1.2
   * - whole sign-off run
     - ``g160_whole2`` (``signoff run signoff/pwlc_160.toml --record``)
   * - release runs
     - ``release10`` (``signoff/pwlc_160.toml --release``), ``release8``
       (``signoff/pwlc.toml --release``) and ``release9``
       (``signoff/pwlc_raw.toml --release``), on ``8b3d1b8``
   * - sign-off command
     - signoff 1.6d

Verdict
~~~~~~~

Release 1.3 is **signed off**: on its release commit ``8b3d1b8``,
``release10`` (``signoff/pwlc_160.toml --release``) ended SIGNOFF PASS with
32 checks passed, ``record`` 17 of 17 among them. Releases 1.1 and 1.2
still sign off on the same commit: ``release8`` (``signoff/pwlc.toml
--release``) ended SIGNOFF PASS with 31 checks and ``release9``
(``signoff/pwlc_raw.toml --release``) with 32. The record run
``g160_whole2`` (``--record`` on ``e5ec08c``) ended SIGNOFF PASS with 31
checks, and the grade's own checks passed 26 of 26 on its layout. A first
release run of the grade, ``release7``, ran beside ``release8``, ``release9`` and a whole ``make
signoff`` and was ended by the kernel's out-of-memory killer after
``mutants``, with no verdict. Nothing was changed before ``release10``. The
output of the four runs is in ``runs/``.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

The converter family gains a 640 MS/s member, so the corrector runs at
160 MHz. The grade drops into release 1.2's place on the chip: its
abstract has the same outline, pins and pin shapes (``make
g160-compare-lef``), and sign-off ``frozen`` holds ports, pins, pin order
and outline to release 1.2's routed layout. Everything else is a new
implementation of release 1.2's patched RTL in ``build/g160``, not an ECO.
Synthesis runs at 6.25 ns without retiming, and placement, clock trees and
routing are the grade's own, with the release's floorplan, pin, macro and
grid scripts (``make g160-layout``). Two hooks of the grade's own
(``flow/g160/cts_post.tcl``) split an overloaded clock pin net and clock
every SRAM's output registers at least 0.2 ns after the macro. The plan's
section on the grade derives the budgets at 6.25 ns, the interface specification gives the pin timing
at 160 MHz, and the integration notes say what the chip sees differently.
The plan was reviewed for the grade (S1 to S5, G1 to G7 in the design
review).

The SRAM read path holds no logic and had only 0.13 ns to spare at
6.25 ns by the plan's budget, so the plan adds a margin rule on the clock:
each macro's clock pins arrive at least 0.2 ns before those of its output
registers, which the grade's post-tree hook sees to and ``make
g160-clock-tree`` measures. No run showed the rule to be needed. The
layout ``g160_route2`` met every timing check of the grade's sign-off with
leads of 0.080 to 0.194 ns (setup +0.167 ns; its worst SRAM read slack is
not known, since its reports were not kept), and holding the rule cost 137
buffers, ``core_clk`` skew 0.437 to 0.558 ns and setup +0.167 to +0.119 ns
(``g160_route3``). No RTL
change was needed, and synthesis retimes nothing. The run record is
``runs/g160.rst``.

Figures
~~~~~~~

From run ``g160_whole2`` (on ``e5ec08c``) and the own checks on
``g160_route3`` (``0a8c1eb``); release 1.2's from ``raw_whole3``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit at 160 MHz
     - release 1.2 (140 MHz)
     - release 1.3 (160 MHz)
   * - throughput, latency
     - 4 samples a cycle; at most 13 cycles
     - 4.000; 12
     - 4.000; 12
   * - bench runs, at the design file's period
     - all pass
     - 12 of 12 at 7.1428 ns
     - 12 of 12 at 6.25 ns
   * - mutants; coverage
     - 85% and 70%; 90%
     - 100%, 100%; 99.7%, 99.7%
     - 100%, 100%; 99.7%, 99.7%
   * - setup slack (func, slow)
     - 0 ns
     - +0.521 ns
     - +0.119 ns
   * - hold slack (scan, fast)
     - 0 ns
     - +0.052 ns
     - +0.058 ns
   * - synthesized cells; placed without ties and fill
     - figure only
     - 32,593; 36,972
     - 32,865; 38,370
   * - standard-cell area without fill; utilization
     - figure only
     - 661,040 um2; 51.8%
     - 671,359 um2; 52.2%
   * - power on the workload
     - figure only
     - 75.86 mW
     - 86.47 mW
   * - static IR drop
     - at most 3% a rail
     - 0.080%
     - 0.067%
   * - core_clk insertion, skew
     - 2.7 ns, 0.6 ns
     - 1.847 ns, 0.542 ns
     - 1.515 ns, 0.558 ns
   * - SRAM macro clock lead over its output registers (slow)
     - at least 0.2 ns
     - 0.208 to 0.247 ns (no limit)
     - 0.200 to 0.325 ns
   * - lane capture spread, fclk insertion (slow)
     - 350 ps, 1.2 ns
     - 16 to 50 ps, 0.69 to 0.88 ns
     - 17 to 61 ps, 0.63 to 0.72 ns
   * - scan
     - every flop on a chain, shift through all
     - 5,308 flops
     - 5,308 flops, chains of 121, 208 and 577, all shift
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean

The grade's other figures are these.

.. list-table::
   :header-rows: 1

   * - figure
     - limit at 160 MHz
     - release 1.3
     - run or check
   * - outline
     - 1.2's, frozen with the RTL
     - 1,339.2 x 2,142.72 um, equal to 1.2's with its pins and pin order
     - sign-off ``goals``, ``frozen``, ``g160_whole2``
   * - abstract
     - outline and pins of 1.2
     - equal in outline, 160 pins and their shapes; antenna figures differ
     - ``make g160-compare-lef``, ``g160_route3``
   * - channel density
     - at most 60%
     - 44.2 to 44.5%
     - placement report, ``g160_route3``
   * - static IR drop
     - at most 3% a rail
     - 0.067% (0.81 mV), fed over the TopMetal1 pins
     - sign-off ``ir``, ``g160_whole2``
   * - lane capture spread (fast)
     - 350 ps
     - 7 to 23 ps
     - ``make g160-lane-timing``, ``g160_route3``
   * - SRAM read paths
     - 0 ns
     - +0.293 ns at the least
     - sign-off ``slack``, ``g160_whole2``
   * - keep-out; control outputs after reset
     - empty and blocked; never unknown
     - empty and blocked, no fill; known from release, 4 seeds
     - ``make g160-own-checks``, ``g160_route3``
   * - crossings, equivalence
     - clean
     - clean
     - sign-off, ``g160_whole2``
   * - DRC
     - clean
     - 0 markers of the main and extra rules, density deck off
     - sign-off ``drc``, ``g160_whole2``
   * - hand-off views
     - built and held to the committed copies
     - held in ``handoff/g160/``; the models checked against flat timing
     - sign-off ``rebuilt``, ``g160_whole2``; ``make g160-own-checks``

Hand-off views
~~~~~~~~~~~~~~

``make g160-handoff`` builds the grade's views into ``build/g160/handoff/``,
and the text views are committed in ``handoff/g160/``, which ``rebuilt``
holds to a fresh build. The LEF has release 1.2's outline, pins, pin
shapes and obstructions, but its pins' antenna figures are the grade's own.
A chip at 160 MHz must take the grade's views together: release 1.2's slow
model gives ``core_clk`` a minimum period of 6.622 ns. The lane timing
sheet, clock tree figures and cell counts are in ``runs/g160/``, at both
corners.

Rebuilding
~~~~~~~~~~

``make signoff`` builds and signs off releases 1.1 and 1.2 as before, then
the grade: ``make g160-layout g160-handoff``, the equivalence check of the
grade's synthesis, ``signoff/pwlc_160.toml`` and ``make g160-own-checks``.
From a fresh clone of ``229d786`` (equal to ``8b3d1b8`` but for documents)
with an empty build folder it took 142 minutes on this machine's 15 cores,
each layout step on four threads and the sign-off runs at their own
defaults, with up to three release runs beside it (run ``fresh4``). All
three sign-off runs ended SIGNOFF PASS (30, 31 and 31 checks, ``lock`` N/A
outside the workspace), the own checks passed 24, 24 and 26 of as many, and
both equivalence chains were proved. The grade's layout came out identical
to ``g160_route3``, and ``rebuilt`` passed on its committed views. The
earlier ``fresh3``, on ``ef1608d`` before the time limits were doubled,
failed the ECO's ``equiv`` alone (Release 1.2, Rebuilding).

Not checked
~~~~~~~~~~~

As for release 1.2, and in addition: the density deck was not run on the
grade's GDS, and the equivalence checker's proof of the final netlist against the RTL was
undecided in 30 minutes on 6 compare points (proved as a chain through the
grade's synthesis instead). The ``core_clk`` skew has 42 ps of margin, and
``u_bank0.u_even``'s clock lead is at its limit, 0.2001 ns, with +0.293 ns
of slack on its read paths.

Release 1.2
-----------

.. list-table::
   :header-rows: 0

   * - version
     - 1.2
   * - commit
     - ``36604f1``
   * - layout
     - ``eco_raw``: ``route3`` of release 1.1 edited by the ECO script
       ``flow/eco_raw.tcl`` (``make eco-layout``)
   * - RTL
     - release 1.1's RTL (``rtl/``, unchanged) with ``eco/rtl.patch``
       applied to a copy (``make eco-design``); ``FRAC_W`` = 5
   * - what changed
     - ``CTRL.raw`` (bit 3): uncorrected output words (``y = 4x``) on
       request, without reloading the tables
   * - whole sign-off run
     - ``raw_whole3`` (``signoff run signoff/pwlc_raw.toml --record``)
   * - release runs
     - ``release6`` (``signoff/pwlc_raw.toml --release``) and ``release5``
       (``signoff/pwlc.toml --release``, release 1.1 kept buildable), on
       ``36604f1``
   * - sign-off command
     - signoff 1.6d

Verdict
~~~~~~~

Release 1.2 is **signed off**: on its release commit ``36604f1``,
``release6`` (``signoff/pwlc_raw.toml --release``) ended SIGNOFF PASS with
32 checks passed, ``record`` 17 of 17 among them, and ``release5``
(``signoff/pwlc.toml --release``) ended SIGNOFF PASS with 31 checks passed,
so release 1.1 still signs off. The whole run ``raw_whole3`` ended SIGNOFF
PASS with 31 checks, DRC with no marker of the main and extra rules.

A first release run of the ECO, ``release4``, ran beside ``release5`` and a
CI run on a fully loaded machine and failed ``equiv`` alone: 93 registers'
next states were left undecided by the time-out (881 s, against 452 s in
``release6`` and 423 s in ``raw_whole3``). Nothing was changed between the
two runs. The output of all four runs is in ``runs/``.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

The firmware must read the converter's uncorrected samples, to
characterise it and to compare corrected with uncorrected data, without
reloading the 4,096 table words each time. ``CTRL.raw`` does that: while it
is set every output word carries ``y = 4x`` on all four phases, with
``dec_valid``, the latency of 12 cycles and four samples a cycle unchanged,
and the updater learns nothing from raw words. The interface specification
(Raw output, Updater, Resets) gives the behaviour, and the integration notes
(Register ring programming, Raw output) tell the firmware how to use it.

The change is an ECO on the routed database of release 1.1. The release's
RTL and layout scripts are unchanged, so ``make`` still rebuilds release
1.1, and ``signoff/pwlc.toml`` still signs it off. The RTL and bench changes
are patches in ``eco/`` applied to a copy. The ECO script adds 156 cells
(estimate at most 200), moves and removes none of the release's, takes
the sites of 283 of its 111,021 decap and filler cells and reroutes 356
nets (sign-off ``frozen``, ``goals``). Its run record is
``runs/eco_raw.rst``. The specification was reviewed once more for the
change, and its findings E4 to E12 with E1 to E3 of the plan's review are
in the design review.

Figures
~~~~~~~

From run ``raw_whole3`` (on ``5104de9``); release 1.1's from ``whole6``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
     - release 1.2
   * - raw output
     - ``y = 4x`` on all four phases, whole words, latency and rate
       unchanged
     -
     - 12 of 12 bench runs checked word by word, switch at the sixth core
       edge in RTL
   * - throughput, latency
     - 4 samples a cycle; at most 13 cycles
     - 4.000; 12
     - 4.000; 12, raw and corrected
   * - bench runs
     - all pass
     - 10 of 10
     - 12 of 12 (``raw``, ``raw_resets`` added), 19.9 s
   * - mutants; coverage
     - 85% and 70%; 90%
     - 100%, 100%; 99.7%, 99.7%
     - 30 of 30, 20 of 20; 99.7%, 99.7%
   * - setup slack (func, slow)
     - 0 ns
     - +0.527 ns
     - +0.521 ns
   * - hold slack (scan, fast)
     - 0 ns
     - +0.052 ns
     - +0.052 ns
   * - cells added; moved or removed
     - at most 200; 0
     -
     - 156; 0
   * - standard-cell area without fill
     - figure only
     - 658,979 um2
     - 661,040 um2
   * - power on the workload
     - figure only
     - 75.78 mW
     - 75.86 mW
   * - static IR drop
     - at most 3% a rail
     - 0.080%
     - 0.080%
   * - core_clk insertion, skew
     - 2.7 ns, 0.6 ns
     - 1.847 ns, 0.542 ns
     - 1.847 ns, 0.542 ns (``make eco-clock-tree``)
   * - lane capture spread, fclk insertion
     - 350 ps, 1.2 ns
     - 16 to 50 ps, 0.69 to 0.88 ns
     - the same (``make eco-lane-timing``)
   * - scan
     - every flop on a chain, shift through all
     - 5,298 flops
     - 5,308 flops, core chains 576 to 580, all shift

Hand-off views
~~~~~~~~~~~~~~

The views are built from the ECO layout by ``make eco-handoff`` into
``build/eco/handoff/``, and the text views are committed in
``handoff/raw/``, which ``rebuilt`` holds to a fresh build. The LEF is
equal to release 1.1's: pins, outline and obstructions did not change.
The lane timing sheet and the clock tree figures of the ECO layout are in
``runs/raw/``.

The GDS of the ECO layout is 72,990,920 bytes, SHA-256 starting
``ebd389ab`` before the scan buffers; ``build/eco/handoff/MANIFEST.txt``
gives the sizes and checksums of the released views.

What stays only partly checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The equivalence checker did not decide the edited netlist against the
  patched RTL within its 30-minute budget (25 compare points of one updater
  register). The patched synthesis is proved equal to the patched RTL by
  the equivalence checker, and the edited netlist equal to that synthesis
  by the sign-off's ``equiv``; the
  sign-off's ``rtl`` check compares the edited netlist with the patched RTL
  and rests on random cycles for 545 of 18,454 compare points.
* The bench cannot start a datapath reset within the seven core edges of a
  ``raw`` transfer through ring frames, the clear of the edge-9 flag acts
  only while ``dec_valid`` is low, and the zero-delay simulations always
  switch at the sixth edge (design review, after E12).
* Everything listed for release 1.1 below still holds: global density in
  the chip's sign-off (the deck on the ECO's GDS failed ``TM2.c`` alone,
  run ``raw_density1``), SRAM black boxes, no scan capture or patterns,
  metal fill not in the parasitics, the ``core_clk`` skew margin, the
  ``rst_n`` recovery difference in the models, static IR only.

Rebuilding
~~~~~~~~~~

``make signoff`` rebuilds release 1.1, signs it off with
``signoff/pwlc.toml`` and runs its own checks, then builds the ECO
(``make eco-synth eco-layout eco-handoff``), runs the equivalence check of
the ECO's synthesis, signs the ECO off with ``signoff/pwlc_raw.toml`` and
runs ``make eco-own-checks``. Its first whole run from a fresh clone with
an empty build folder, on ``ef1608d`` (the release plus the 160 MHz grade's
locked limits, run ``fresh3``), took 82 minutes on 15 cores with each
layout step on four threads: release 1.1 SIGNOFF PASS with 30 checks
(``lock`` N/A outside the workspace) and 23 of 23 own checks, the ECO
rebuilt with its equivalence chain proved and 23 of 23 own checks, but its
sign-off failed ``equiv`` alone, 93 registers undecided at 733 s on a loaded
machine, as in ``release4``. The ECO's and the grade's configurations now
double every time limit (``patience = 2``), and in ``raw_equiv1`` ``equiv``
then passed in 344 s. The next whole run, ``fresh4`` on ``229d786``,
signed off releases 1.1, 1.2 and 1.3 in 142 minutes (Release 1.3,
Rebuilding), and ``release9`` signed 1.2 off again on 1.3's release commit.


Release 1.1
-----------

.. list-table::
   :header-rows: 0

   * - version
     - 1.1
   * - commit
     - ``2509261``
   * - layout
     - ``route3``, the layout of release 1.0: GDS and DEF byte for byte
       equal (SHA-256 below)
   * - RTL
     - frozen since ``b45f564``; ``FRAC_W`` = 5
   * - what changed
     - the sign-off configuration alone (``3f1a145``): the kit's density
       deck is left to the chip's sign-off, and ``signoff/pending`` holds
       no item
   * - whole sign-off run
     - ``whole6`` (``signoff run signoff/pwlc.toml --record``), on
       ``3f1a145``, whose layout, views and configuration ``2509261``
       holds unchanged
   * - release run
     - ``release3`` (``signoff run signoff/pwlc.toml --release``), on
       ``2509261``
   * - sign-off command
     - signoff 1.6d

Verdict
~~~~~~~

The block is **signed off**: both runs end SIGNOFF PASS.

* ``whole6`` ended SIGNOFF PASS with 30 checks passed. ``drc`` ran the
  kit's main and extra rules (862 rules) and found no marker.
* ``release3`` ended SIGNOFF PASS with 31 checks passed,
  ``record`` among them (17 of 17 figures within 2% of
  ``runs/signoff.csv``). As the command does at a release of over 10,000
  cells, it left the kit's extra rules out; ``whole6`` ran them clean.

The sign-off output of both runs is in ``runs/whole6_signoff.txt`` and
``runs/release3_signoff.txt``.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Release 1.0 failed its release run on one item, ``TM2.c``, the kit's
global minimum of 25% on TopMetal2. The block cannot meet that rule and
must not, since the requirements give TopMetal2 to the chip. The kit's
density deck is a whole-chip check: its global rules take the die as one
window, so they are judged where the chip's sign-off runs the deck on the
merged chip layout, with the block's fill counted together with the
chip's. The block's sign-off therefore leaves ``decks.density`` off
(``signoff/pwlc.toml``), and the ``tool:`` row of ``TM2.c`` left
``signoff/pending``.

The layout did not change. The decap cells and the metal fill stay, and
the density deck's record on this GDS stays in ``runs/density_fill.rst``:
in run ``whole5`` every rule passed but ``TM2.c`` (Activ 37.9%, GatPoly
24.9%, Metal1 to Metal5 40.2 to 49.5%, TopMetal1 50.1%, TopMetal2 0%), and
run ``density1`` (``make density-deck`` on the same GDS) gave the same.
Any later change of the layout gets one such run, recorded there.

Figures
~~~~~~~

From run ``whole6``; ``release3`` gave the same, and both equal those of
``whole5`` in the release 1.0 notes below.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result
   * - throughput, latency
     - 4 samples a cycle; at most 13 cycles
     - 4.000; 12 cycles
   * - setup slack, both modes, slow and fast corners
     - 0 ns
     - +0.527 ns (``func``, slow)
   * - hold slack
     - 0 ns
     - +0.052 ns (``scan``, fast)
   * - die area
     - 2,864,000 to 2,875,000 um2
     - 2,869,531 um2 (1,339.2 x 2,142.72 um)
   * - cells synthesized, standard-cell area
     - figures only
     - 31,778; 658,979 um2 without fill
   * - power
     - figure only
     - 75.78 mW at the typical corner on the workload run
   * - static IR drop
     - at most 3% a rail
     - 0.080% VDD, 0.050% VSS
   * - DRC
     - no marker
     - no marker of the main and extra rules
   * - ``rebuilt``
     - committed views equal to a fresh build
     - 7 of 7

The sign-off's other figures and those of the project's own checks follow,
each with the check and layout that gave it. The own checks ran on
``route3`` at ``b85e146`` and gave the same in ``fresh2`` (``2509261``).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result
     - check, layout
   * - bench runs; mutants; coverage
     - all pass; 85% of 30 and 70% of 20; 90% of lines and branches
     - 10 of 10, RTL and layout netlist from 3 random starts and all ones;
       100%, 100%; 99.7%, 99.7%
     - sign-off ``bench``, ``gatesim``, ``mutants``, ``coverage``,
       ``whole6`` and ``release3``
   * - cells
     - about 31,000 as placed (estimate); corrected planned size about
       31,800 synthesized and 36,800 placed
     - 31,778 synthesized, 36,816 placed without ties and fill (2,815
       ties), ``FRAC_W`` = 5
     - ``make cell-counts``, ``route3``
   * - utilization
     - 52% of the core less the keep-out
     - 51.8%
     - ``make check-utilization``, ``route3``
   * - channel density
     - at most 60%
     - 44.1 to 44.4%
     - placement report, ``route2`` (``b6b23a3``)
   * - lane capture spread; fclk insertion delay
     - at most 350 ps; at most 1.2 ns
     - 16 to 50 ps slow, 6 to 23 ps fast; 0.69 to 0.88 ns slow
     - ``make lane-timing``, ``route3``
   * - core_clk insertion, skew over all sinks
     - at most 2.7 ns, 0.6 ns
     - 1.847 ns, 0.542 ns (slow, 5% derate included); flip-flops alone
       0.348 ns, SRAM pins 0.24 to 0.28 ns early
     - ``make clock-tree``, ``route3``
   * - SRAM macro clock lead over its output registers
     - no limit at 140 MHz
     - 0.208 to 0.247 ns
     - ``make clock-tree``, ``route3``
   * - keep-out 200 x 200 um, south-west
     - empty, blocked on every layer
     - empty and blocked, no fill
     - ``make check-floorplan-final``, ``route3``
   * - scan
     - 13 chains, every flop, shift through all
     - 13 chains, 5,298 flops, all shift
     - ``make check-scan``, ``make scan-sim``, ``route3``
   * - control outputs after reset
     - never unknown
     - known from release, 4 seeds
     - ``make reset-sim``, ``route3``
   * - crossings, equivalence, LVS, antennas
     - clean
     - clean
     - sign-off, ``whole6`` and ``release3``
   * - hand-off views
     - LEF, Liberty at three corners, netlists, SPEF, constraints
     - built and held to their committed copies; the models within 5 ps of
       flat timing
     - sign-off ``rebuilt``, ``whole6`` and ``release3``; ``make
       check-lef``, ``make check-liberty``, ``route3``

``make lane-timing`` and ``make clock-tree`` write the lane timing sheet
for chip integration and the clock tree figures, and their copies are in
``runs/lane_timing.txt`` and ``runs/clock_tree.txt``. Cells by unit and by
kind are in ``runs/cell_counts.txt`` and the design plan.

The hand-off views are those of release 1.0, with the same sizes and
SHA-256 (table under release 1.0, Hand-off views): GDS 72,823,934 bytes,
``d4eb44de535dce78d0ee4895c676b73d840dbd0b6f4727732ff1f89fc5a15c48``, and
DEF 50,754,674 bytes,
``963ece0fb826c4a5173b15f6de37040260304353bea49d42bead87ec82600d5f``, as
``build/handoff/MANIFEST.txt`` gave them at ``2509261``.

What stays only partly checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Global density is judged in the chip's sign-off. The chip must bring
  TopMetal2 to 25% over the whole chip, and its deck must read the block's
  GDS with its metal fill.
* The SRAMs are black boxes to DRC and LVS, as the kit supplies them.
* The ``rtl`` check rests on 20,000 random cycles for 548 of its 18,424
  compare points; ``rtl`` and ``equiv`` compare with ``scan_en`` at 0 and
  leave ``scan_out`` out.
* Scan capture and fault coverage are not simulated, and no test patterns
  exist; ``make scan-sim`` checks shift only.
* The metal fill is not in the extracted parasitics, the timing or the
  models.
* The ``core_clk`` skew over all sinks is 0.542 ns against 0.6 ns (58 ps of
  margin, slow corner).
* The Liberty models' ``rst_n`` recovery into the lanes differs from flat
  timing by up to 47 ps, a listed known difference.
* The IR drop is static; the decap cells' capacitance was not measured.
* The design places 36,816 cells without ties and fill against the
  requirements' estimate of about 31,000; a smaller updater is an
  area-recovery change for a later release.

Rebuilding
~~~~~~~~~~

``make signoff`` from a fresh clone of ``2509261`` with an empty build
folder (run ``fresh2``) took 35 minutes on this machine's 15 cores, with
the layout flow at its default of four threads (``PNR_THREADS``) and the
release run ``release3`` running beside it for the first 12 minutes. Of
that, the layout took 3.6 minutes, the hand-off views 3.3, the sign-off
run 20 and the own checks 7.8. It gave the GDS and DEF checksums above and
a manifest equal to the release's, ended SIGNOFF PASS with 30 checks
passed (``record`` 17 of 17; ``lock`` had no locked copy to compare with
outside the project's workspace and printed N/A) and the figures of
``whole6``, and passed 23 of 23 own checks. ``make ci``, which ``.ci/run``
calls, passed 8 of 8 steps from a clean clone of ``2509261`` in 2 m 43 s
(empty HOME).


Release 1.0
-----------

.. list-table::
   :header-rows: 0

   * - version
     - 1.0
   * - commit
     - ``db1c950``
   * - layout
     - ``route3``: the routing of ``route2`` (``b6b23a3``) with decap cells
       in the rows (``b85e146``) and the metal fill in its GDS
   * - RTL
     - frozen since ``b45f564``; ``FRAC_W`` = 5
   * - whole sign-off run
     - ``whole5`` (``signoff run signoff/pwlc.toml --record``), on
       ``b85e146``, whose layout and views ``db1c950`` holds unchanged
   * - release run
     - ``release2`` (``signoff run signoff/pwlc.toml --release``), on
       ``db1c950``
   * - sign-off command
     - signoff 1.6d

Verdict
~~~~~~~

The block is **not signed off**: only SIGNOFF PASS is, and neither run
ends with it.

* ``whole5`` ended SIGNOFF OPEN: 29 checks passed, and the one that did not,
  ``drc``, found no marker of the kit's main and extra rules and is open on
  one item alone, the kit's global TopMetal2 density rule ``TM2.c`` (0%
  against 25%), which ``signoff/pending`` lists.
* ``release2`` ended SIGNOFF FAIL: 30 checks passed (``record`` among
  them, 17 of 17 figures equal to ``runs/signoff.csv``), and ``drc`` failed
  on the same item alone, since a release run allows nothing open. As the
  command does at a release of over 10,000 cells, it left the kit's extra
  rules out; ``whole5`` ran them and found no marker.

The sign-off output of both runs is in ``runs/whole5_signoff.txt`` and
``runs/release2_signoff.txt``.

What the sign-off command passed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures from run ``whole5``; the release run ``release2`` gave the same.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result
   * - ``bench``: throughput, latency
     - 4 samples a cycle; at most 13 cycles
     - 4.000; 12 cycles
   * - ``bench``, ``gatesim``
     - every run passes
     - 18 of 18 items; 20 of 20 items (RTL and the routed netlist)
   * - ``mutants``, ``coverage``
     - 85% and 70% caught; 90% of lines and branches
     - 100% and 100%; 99.7% and 99.7%
   * - ``slack``: setup, both modes, slow and fast corners
     - 0 ns
     - +0.527 ns (``func``, slow)
   * - ``slack``: hold
     - 0 ns
     - +0.052 ns (``scan``, fast)
   * - ``electrical``, ``clocks``, ``constrained``, ``exceptions``, ``sdc``
     - no violation
     - 19 of 19, 40 of 40, 19 of 19, 3 of 3, 25 of 25 items
   * - ``equiv``, ``rtl``
     - equal
     - equal; ``rtl`` rests on random cycles for 548 of 18,424 compare
       points
   * - ``crossings``
     - every crossing synchronized
     - 12 of 12 items
   * - ``power``
     - figure only
     - 75.78 mW at the typical corner on the workload run
   * - ``ir``
     - at most 3% a rail
     - 0.080% VDD, 0.050% VSS
   * - ``lvs``, ``antenna``, ``routing``, ``grid``, ``placement``
     - clean
     - clean
   * - ``drc``
     - no marker
     - no marker of the main and extra rules; density rules pass but
       ``TM2.c``
   * - ``goals``: die area, macro area, bench figures
     - die 2,864,000 to 2,875,000 um2
     - 2,869,531 um2 (1,339.2 x 2,142.72 um); 5 of 5 goals
   * - ``rebuilt``
     - committed views equal to a fresh build
     - 7 of 7: LEF, two SDC, three Liberty models, pin map

The project's own checks (``make own-checks``) passed 23 of 23 on
``route3``, each also failing on its planted bad input, in 8 m 44 s: floorplan
and keep-out rules, nothing on TopMetal2, scan rules and shift through all
13 chains, the four-state reset simulation, utilization (51.8%), the lane
timing sheet, the clock tree figures, the cell counts (31,778
synthesized, 36,816 placed without ties and fill), the LEF against the
DEF, the hand-off constraints and the Liberty models against flat timing
(632 figures within 5 ps).

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds them into ``build/handoff/``. The LEF, the two
constraint files and the three Liberty models are also committed in
``handoff/``, and the pin map in ``doc/pin_map.rst``. Sizes and SHA-256 at
the release commit, from ``build/handoff/MANIFEST.txt``:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``pwlc.gds``
     - 72,823,934
     - ``d4eb44de535dce78d0ee4895c676b73d840dbd0b6f4727732ff1f89fc5a15c48``
   * - ``pwlc.def``
     - 50,754,674
     - ``963ece0fb826c4a5173b15f6de37040260304353bea49d42bead87ec82600d5f``
   * - ``pwlc.lef``
     - 84,132
     - ``da471ed7f66a2e7be21839793f8eb7513215c6c4ae27a43f59088c7e88705c38``
   * - ``pwlc.v``
     - 4,771,284
     - ``886c91f1510f95d64df52c89d3261b8a761209012749ff39d7d9bafc526a5e8c``
   * - ``pwlc.pg.v``
     - 5,960,728
     - ``736ec49a8cc95237f3be33a731027b5465f78b44dea8c47aa41a44d72bfbdc61``
   * - ``pwlc_slow.lib``
     - 515,968
     - ``98d1af95052eaac1ca32f250a41b9dea54b0cef6c8b8c79064a670f221316d34``
   * - ``pwlc_typ.lib``
     - 521,737
     - ``d010a3e9028639f835a14aa4621372f37633fc31023255e9cf098e75f4f9e92c``
   * - ``pwlc_fast.lib``
     - 530,062
     - ``16b28be101ce555d8a24869c981e0e158d1343d741b12cfb028e55afef1e1119``
   * - ``pwlc_func.sdc``
     - 60,904
     - ``130f759f399afe1d59f565876d1c450a2f61b51dd29271ab73d6baf5e4b353ff``
   * - ``pwlc_scan.sdc``
     - 66,555
     - ``f5cecf9319f6a700aa137ab13e1d67d1e12a91533240ae89de722e9926982b8f``
   * - ``spef/pwlc_slow.spef``
     - 40,853,661
     - ``299b6bfcf507c30e88eff1c34d190e83a4145c434258b5ff54d79a82dca40c1c``
   * - ``spef/pwlc_typ.spef``
     - 40,853,658
     - ``c41ef86d4006d9c4118272ec2d63bbc916fa684fd3455a87978cc570d8bb57f4``
   * - ``spef/pwlc_fast.spef``
     - 40,853,661
     - ``134a7f57fb01ef8a41ddabf88bf29601c71e23dbe3c9649b4b2c60c692f1a76c``

What stays open
~~~~~~~~~~~~~~~

* The kit's global TopMetal2 density rule ``TM2.c``: 0% against 25%. The
  requirements leave TopMetal2 to the chip, and the block draws nothing on
  it. The sign-off command holds the block to this whole-chip minimum and
  has no setting to leave it to the chip, so the item stands in
  ``signoff/pending`` as a tool row; the chip's grid and fill must meet it
  over the whole chip.
* The SRAMs are black boxes to DRC and LVS, as the kit supplies them.
* The ``rtl`` check rests on 20,000 random cycles for 548 of its 18,424
  compare points, in the interpolators' multipliers; ``rtl`` and
  ``equiv`` compare with ``scan_en`` at 0 and leave ``scan_out`` out.
* Scan capture and fault coverage are not simulated, and no test patterns
  exist; ``make scan-sim`` checks shift only.
* The metal fill is in the GDS alone, so the extracted parasitics, the
  timing and the models leave out its capacitance.
* The ``core_clk`` skew over all sinks is 0.542 ns against 0.6 ns (58 ps of
  margin, slow corner), as the SRAM clock pins are pulled 0.24 to 0.28 ns
  early on purpose; among flip-flops alone it is 0.348 ns.
* The Liberty models' recovery check of ``rst_n`` into the lanes differs
  from flat timing by up to 47 ps, a known difference that the models'
  check lists; every other boundary figure is within 5 ps.
* The IR drop is static, with ideal supplies at the pins; no dynamic drop
  or current density was judged, and the decap cells' capacitance was not
  measured.
* The design places 36,816 cells without ties and fill against the
  requirements' estimate of about 31,000, the updater being the largest
  part; a smaller updater is an area-recovery change for a later release.

The integration notes (``doc/integration.rst``, section "What sign-off did
not check") give the full list.

How the release layout came about
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - layout, commit
     - result
   * - ``whole2``
     - ``route2``, ``b6b23a3``
     - SIGNOFF PASS, 29 checks, without the density rules
   * - ``whole3``
     - ``route2`` with the first metal fill, ``8709467``
     - stopped in ``drc``: 1,892 markers of the fill's width and space
       rules
   * - ``whole4``
     - ``route2`` with the rectangle metal fill, ``3add002``
     - 29 passed; ``drc`` failed on Activ (29.8%) and TopMetal2 (0%)
       density
   * - ``release1``
     - the same layout, ``8d8cf28``
     - SIGNOFF FAIL, 30 passed, ``drc`` on the same two rules
   * - ``whole5``
     - ``route3``, ``b85e146``
     - SIGNOFF OPEN, 29 passed; Activ 37.9% with the decap cells,
       ``drc`` open on TopMetal2 alone
   * - ``release2``
     - ``route3``, ``db1c950``
     - SIGNOFF FAIL, 30 passed, ``drc`` on TopMetal2 alone

Setup and hold slack were the same in every run from ``whole2`` on
(+0.527 ns and +0.052 ns), since the routing did not change.

Rebuilding
~~~~~~~~~~

From a clean checkout, ``make layout`` rebuilds the layout (3.5 minutes on
15 cores) and ``make handoff pin-map`` the views (3.5 minutes).
``make signoff`` runs both, the whole sign-off and the own checks. Run from
a fresh clone of the release (``7a20c57``, whose layout and views are those
of ``db1c950``) with an empty build folder, it took 36 minutes, gave the
GDS and DEF checksums above, ended SIGNOFF OPEN with the same 29 checks
passed, the same open item and the same figures as ``whole5`` (``lock``
had no locked copy to compare with outside the project's workspace and
printed N/A), and passed 23 of 23 own checks. The test command of the
README, ``make ci``, is what ``.ci/run`` calls; from a clean clone it
passed 8 of 8 steps in 3 m 44 s.


General notes
-------------

RTL freeze
~~~~~~~~~~

The RTL is frozen. It last changed in commit ``b45f564``, which took the
alignment levels that cross clock domains straight from state bits, and no
later run called for a change. The routed layout then held 658,979 um2 of
standard cells without fill and 770,133 um2 of SRAMs. At 52% of the core
less the keep-out, 1.6:1 with the long edges west and east and a 10 um core
margin, that gives the frozen outline of 1,339.2 x 2,142.72 um, 2,869,531
um2 keep-out included, which the sign-off's ``goals`` check holds.

The requirements' figure of about 31,000 cells as placed was an estimate.
With ``FRAC_W``, the interpolation fraction width, at 5, the smallest width
allowed, the design places 36,816 cells (``route3``), so we corrected the
planned size to the measured one. Nothing is padded and no function is
cut. The main difference is the updater, about 9,600 cells against 5,000
estimated. The updater sits in the west part at mid height, against the
macro column, because the east strip would be 75 to 88% full with it
(design review P1, run ``place_frac5``).

Building and rebuilding
~~~~~~~~~~~~~~~~~~~~~~~

The test command is ``make ci``, which ``.ci/run`` calls after installing
what it needs. It runs the reference model's tests, the lock, design,
bench, mutant and coverage checks of the sign-off command, synthesis and
the layout flow through global placement with its checks, the reset
structure of the registers that feed the macros, the bad-input runs of the
utilization check and the pin map, equivalence of the placed netlist with
the RTL, and the early sign-off of the placed design, all for release 1.1.
Where they differ it runs the same for the later releases:

- the ECO's lock, design, bench, mutant and coverage checks
- the 160 MHz grade's lock and design checks, with its bench, mutants and
  coverage only if its RTL differs from 1.2's, its flow through global
  placement with its checks and early sign-off, and the equivalence of its
  placed netlist with its RTL
- the lock and design checks of release 1.4, whose RTL and bench are
  release 1.2's
- the lock, design, bench, mutant and coverage checks of release 1.5

From a clean clone with an empty HOME it took 2 m 43 s at release 1.1. At
release 1.3 (commit ``229d786``) it took 7 m 45 s for 13 of 13 steps beside
a ``make signoff``, and at release 1.4 (commit ``e271616``) 8 m 23 s for 14
of 14 steps beside a sign-off run and a layout. No later time is recorded,
so none is known with release 1.5's checks in it.

``make signoff`` builds and signs off release 1.1, then the ECO (release
1.2), the 160 MHz grade (release 1.3), the spare cells (release 1.4) and
the metal-only change (release 1.5), each with its own checks. For release
1.1 it builds the layout from synthesis to GDS with its decap cells and
metal fill (``make layout``), the hand-off views (``make handoff``) and the
pin map, runs the whole sign-off (19 minutes for ``whole6``, most of it in
DRC) and then the project's own checks (``make own-checks``, 23 checks in 9
minutes). The sign-off command's last line is its verdict, and only SIGNOFF
PASS at the release is signed off. ``make density-deck`` runs the kit's
density deck on the GDS, which the block's sign-off leaves to the chip's,
and only the whole-chip TopMetal2 rule may fail in it (run record "Metal
density and fill"). Each release's section above gives its fresh-clone
rebuild, ``fresh2`` under Release 1.1, ``fresh3`` under Release 1.2,
``fresh4`` under Release 1.3, ``fresh5`` under Release 1.4, ``fresh6``
under Release 1.5 and ``fresh8`` under Release 1.6.1. ``make signoff`` now
covers release 1.6 as well; ``make operating-power`` is apart from it.

The spare layouts of releases 1.4, 1.6 and 1.7.1 take their plans from
``flow/spare_plan/``, ``flow/lp/spare_plan/`` and ``flow/lp2/spare_plan/``.
Each holds the plan and report that ``scripts/spare_plan.py`` wrote for the
released layout and the SHA-256 of the DEF it read, and ``make
spare-plan`` takes a plan only for a DEF with that digest. The planner
orders candidates at equal distances as numpy's sort does, and that order
changes with the vector unit that numpy dispatches to, so a planner run in
each build can plan otherwise on another host. ``make signoff`` of
``5ad4c3d`` on two other hosts counted 1,775 added cells in release 1.4
(71 clusters) against its goal of 1,725. ``make check-spare-plan`` remakes a plan with
numpy held to its AVX2 dispatch and compares it byte for byte (run record
"Committed spare plans").

Other targets are ``make synth``, ``make place``, ``make cts``, ``make
route``, ``make final``, ``make handoff``, ``make density-deck``, ``make
cell-counts``, ``make pin-map``, ``make check-floorplan``, ``make
check-reset-structure``, ``make picture``, ``make picture-final``, ``make
-C tb runs`` (every bench run with its time) and ``make model-test``.
Builds go to ``build/``.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - folder
     - what
   * - ``doc/``
     - specification (``interface.rst``), plan (``plan.rst``), review table
       (``design_review.rst``), integration notes (``integration.rst``) with
       the pin map (``pin_map.rst``), release notes (``release_notes.rst``)
   * - ``rtl/``
     - SystemVerilog, one module a file; ``pwlc.sv`` is the top
   * - ``model/``
     - Python reference model, its tests, the calibration case generator
   * - ``tb/``
     - self-checking testbench; scan shift (``scan/``) and four-state reset
       (``reset/``) benches of the layout netlist
   * - ``tests/``
     - calibration vectors and bad inputs for the project's own checks, with
       the scripts that make them (``cases/``), unit benches (``unit/``)
   * - ``constraints/``
     - SDC for modes ``func`` and ``scan``
   * - ``flow/``
     - layout settings and hook scripts: floorplan, power grid, pins, scan,
       placement, clock trees, routing, metal fill; the committed spare
       plans
   * - ``handoff/``
     - the committed hand-off views: abstract LEF, Liberty models,
       integration constraints
   * - ``tools/``
     - make includes, the synthesis script and notes for the tools
   * - ``scripts/``
     - the project's checks, the hand-off and timing scripts, the cell
       counts and the pin map
   * - ``signoff/``
     - sign-off configuration, locked limits, open items
   * - ``runs/``
     - table of runs and their records
