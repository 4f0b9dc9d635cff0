Runs
====

One row for each run that decided something. Slack is at the slow corner
(1.08 V, 125 C) in mode ``func``, with 5% derates and the specification's
uncertainty; before the clock tree, clocks are ideal. Area is standard-cell
area without the eight SRAMs (0.770 mm2). Each run's record is beside this
file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - ``synth_frac_w`` (FRAC_W 5 to 8)
     - ``ea813e8``
     - synthesis
     - +0.04 to +0.09 (synthesis estimate)
     - not reported
     - not run
     - not run
     - not run
     - 33,955 to 40,827
     - 551,086 to 631,788
   * - ``place_frac5``
     - ``a8a0165``
     - detailed placement
     - -0.030
     - -0.059
     - not run (no tree)
     - 0.094 (placement density)
     - not run
     - 40,882 placed
     - 686,110

   * - ``place_banks``
     - ``a01d44d``
     - detailed placement
     - +0.226
     - 0.000
     - not run (no tree)
     - 0.085 (placement density)
     - not run
     - 38,216 placed (31,825 synthesized)
     - 631,921

   * - ``route1`` (sign-off run ``whole1``)
     - ``f845693``
     - GDS, whole sign-off
     - +0.703
     - 0.000
     - +0.035 (fast)
     - none
     - 0
     - 39,662 placed
     - 659,669
   * - ``route2`` (sign-off run ``whole2``)
     - ``b6b23a3``
     - GDS, whole sign-off: PASS
     - +0.527
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - 39,631 placed (31,778 synthesized)
     - 658,979
   * - ``route2`` with the first metal fill (sign-off run ``whole3``,
       stopped in DRC)
     - ``8709467``
     - GDS, whole sign-off: every check through LVS passed, then 1,892
       markers of the kit's fill width and space rules
     - +0.527
     - 0.000
     - +0.052 (fast)
     - none
     - 1,892 (fill only)
     - 39,631 placed
     - 658,979
   * - ``route2`` with the rectangle metal fill (sign-off run ``whole4``)
     - ``3add002``
     - GDS, whole sign-off: 29 passed, ``drc`` failed on the two global
       density rules ``AFil.g`` and ``TM2.c`` alone, listed in
       ``signoff/pending``
     - +0.527
     - 0.000
     - +0.052 (fast)
     - none
     - 0 (2 global density rules)
     - 39,631 placed
     - 658,979
   * - ``route3``: ``route2``'s routing with decap cells in the rows
       (sign-off run ``whole5``)
     - ``b85e146``
     - GDS, whole sign-off: OPEN, 29 passed, ``drc`` open on the global
       TopMetal2 density rule ``TM2.c`` alone, listed in ``signoff/pending``
     - +0.527
     - 0.000
     - +0.052 (fast)
     - none
     - 0 (1 global density rule)
     - 39,631 placed, and 111,021 decap and fill cells
     - 658,979
   * - ``route3`` at the release commit (release run ``release2``)
     - ``db1c950``
     - ``signoff run --release``: FAIL, 30 passed, ``drc`` failing on
       ``TM2.c`` alone, as a release allows nothing open; the kit's extra
       rules left out at a release of over 10,000 cells
     - +0.527
     - 0.000
     - +0.052 (fast)
     - none
     - 0 (1 global density rule)
     - 39,631 placed, and 111,021 decap and fill cells
     - 658,979
   * - ``route3`` with the density deck left to the chip's sign-off
       (sign-off run ``whole6``)
     - ``3f1a145``
     - GDS, whole sign-off: PASS, 30 passed, ``drc`` with no marker of the
       kit's main and extra rules; the density deck off
     - +0.527
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - 39,631 placed, and 111,021 decap and fill cells
     - 658,979
   * - ``route3``, the density deck alone (``make density-deck``, run
       ``density1``, beside ``whole6``)
     - ``3f1a145`` and the target
     - ``drc`` alone with the deck on: FAIL on ``TM2.c`` alone, as
       expected of the block's GDS
     - not run
     - not run
     - not run
     - not run
     - 0 (1 global density rule)
     - as above
     - as above
   * - ``route3`` at the release commit of 1.1 (release run ``release3``)
     - ``2509261``
     - ``signoff run --release``: PASS, 31 passed, ``record`` 17 of 17;
       the kit's extra rules left out at a release of over 10,000 cells
     - +0.527
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - 39,631 placed, and 111,021 decap and fill cells
     - 658,979
   * - ``fresh2``: ``make signoff`` from a fresh clone with an empty build
       folder, 35 minutes on 15 cores
     - ``2509261``
     - the layout rebuilt (GDS and DEF checksums of the release), the
       views, whole sign-off: PASS, 30 passed, ``lock`` N/A outside the
       workspace; own checks 23 of 23
     - +0.527
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - 39,631 placed, and 111,021 decap and fill cells
     - 658,979

   * - ``eco_raw``, ECO layout of release 1.2, whole run ``raw_whole1``
       (before the bench patch and views)
     - ``4c2c5b4``
     - GDS; sign-off FAIL only on ``rebuilt`` and ``record``, 30 passed
     - +0.524
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - 155 added, 39,786 placed
     - 661,098
   * - ``eco_raw``, density deck alone (``raw_density1``)
     - ``4c2c5b4``
     - ``drc`` fails ``TM2.c`` alone
     - not run
     - not run
     - not run
     - none
     - 0 (1 global density rule)
     - as above
     - as above
   * - ``eco_raw``, whole run ``raw_whole2`` (``--record``)
     - ``4c2c5b4`` with the bench patch
     - PASS, 31 passed; own scan check then found chains 11 and 12 broken
     - +0.524
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - 155 added
     - 661,098
   * - ``eco_raw`` with scan buffers, whole run ``raw_whole3``
       (``--record``)
     - ``5104de9``
     - PASS, 31 passed
     - +0.521
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - 156 added, none moved
     - 661,040

   * - release runs of 1.2: ``release4``, ``release5``, ``release6``
     - ``36604f1``
     - ``pwlc_raw --release``: ``release4`` FAIL on ``equiv`` alone (time-out
       under load), ``release6`` PASS, 32 passed; ``pwlc --release``:
       ``release5`` PASS, 31 passed
     - +0.521 and +0.527
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - as above
     - as above
   * - ``fresh3``: ``make signoff`` from a fresh clone of ``ef1608d`` with an
       empty build folder, 82 minutes, four threads a step
     - ``ef1608d``
     - 1.1 rebuilt and signed off (PASS, 30 passed, ``lock`` N/A outside
       the workspace), own checks 23 of 23; 1.2 rebuilt, eqcheck chain
       proved, own checks 23 of 23, sign-off FAIL on ``equiv`` alone (93
       registers undecided at 733 s under load)
     - +0.527 and +0.521
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - as released
     - as released
   * - ``raw_equiv1``: ``pwlc_raw --only equiv`` with the time limits
       doubled
     - ``cd532ad``
     - ``equiv`` PASS in 344 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - as released
     - as released
   * - ``g160_syn1``: synthesis of the 160 MHz grade at 6.25 ns
     - ``3876035``
     - synthesis
     - +0.12 (synthesis estimate)
     - not reported
     - not run
     - not run
     - not run
     - 32,865 and 8 macros
     - 520,365 (cells without macros)
   * - ``g160_route1``: the grade with the release's settings; sign-off
       ``g160_slack1``
     - ``e85204f`` less the grade's post-tree hook
     - GDS; sign-off ``slack`` PASS, ``electrical`` FAIL (fanout 10 on
       ``fclk1``'s pin buffer)
     - +0.111
     - 0.000
     - +0.059 (fast)
     - none
     - 0 (router)
     - not counted
     - not counted
   * - ``g160_route2``: clock pin net split; sign-off ``g160_whole1``
     - ``e85204f``
     - GDS; 30 checks passed, ``rebuilt`` and ``record`` failed (no views
       or rows yet); macro lead 0.080 to 0.194 ns, under the 0.2 ns target
     - +0.167
     - 0.000
     - +0.059 (fast)
     - none
     - 0
     - not counted
     - not counted
   * - ``g160_route3``: read lead buffers; sign-off ``g160_whole2``
       (``--record``)
     - ``0a8c1eb``, record ``e5ec08c``
     - GDS; SIGNOFF PASS, 31 passed; macro lead 0.200 to 0.325 ns, skew
       0.558 ns; own checks 26 of 26
     - +0.119
     - 0.000
     - +0.058 (fast)
     - none
     - 0
     - 38,370 placed without ties and fill, 41,165 with them
     - 671,359
   * - ``fresh4``: ``make signoff`` from a fresh clone of ``229d786`` with
       an empty build folder, 142 minutes, four threads a layout step
     - ``229d786``
     - 1.1, 1.2 and 1.3 rebuilt and signed off (PASS with 30, 31 and 31
       checks, ``lock`` N/A outside the workspace), own checks 24, 24 and
       26 of as many, both equivalence chains proved; the grade's layout
       identical to ``g160_route3``
     - +0.527, +0.521 and +0.119
     - 0.000
     - +0.052 and +0.058 (fast)
     - none
     - 0
     - as released
     - as released
   * - release runs of 1.3: ``release7``, ``release8``, ``release9``,
       ``release10``
     - ``8b3d1b8``
     - ``pwlc_160 --release``: ``release7`` ended by the out-of-memory
       killer without a verdict, ``release10`` PASS, 32 passed;
       ``pwlc --release``: ``release8`` PASS, 31 passed; ``pwlc_raw
       --release``: ``release9`` PASS, 32 passed
     - +0.119, +0.527 and +0.521
     - 0.000
     - +0.058 and +0.052 (fast)
     - none
     - 0
     - as above
     - as above

   * - ``spare1``: release 1.2 with 69 clusters of spare cells
       (``make spare-layout``); ``spare_try1`` (``--only``)
     - ``bbadb5d``
     - GDS; ``spare_try1`` failed ``goals`` only: sign-off counts 1,725
       added cells, not 1,932 (diodes and open tiehi have no signal pin)
     - +0.520
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - 38,421 placed without ties and fill, 41,719 with them
     - 688,706
   * - ``spare_whole1``: every check on ``spare1``, no views listed
     - ``377e9f5``
     - 30 passed; ``record`` failed for want of a row, ``rebuilt`` N/A
     - +0.520
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - as ``spare1``
     - as ``spare1``
   * - ``spare_whole2``: ``--record`` on ``spare1`` with its views; own
       checks 28 of 28
     - ``e271616``
     - GDS; SIGNOFF PASS, 31 passed (``record`` written, so N/A);
       reach 166.2 to 177.1 um
     - +0.520
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - as ``spare1``
     - as ``spare1``

   * - release runs of 1.4: ``release11``, ``release12``, ``release13``,
       ``release14``
     - ``43bbcd3``
     - ``pwlc_spare --release``: ``release11`` PASS, 32 passed;
       ``pwlc --release``: ``release12`` PASS, 31 passed; ``pwlc_raw
       --release``: ``release13`` PASS, 32 passed; ``pwlc_160 --release``:
       ``release14`` PASS, 32 passed
     - +0.520, +0.527, +0.521 and +0.119
     - 0.000
     - +0.052, +0.052, +0.052 and +0.058 (fast)
     - none
     - 0
     - as above
     - as above

   * - ``fresh5``: ``make signoff`` from a fresh clone of ``43bbcd3`` with
       an empty build folder, 155 minutes, four threads a layout step
     - ``43bbcd3``
     - 1.1, 1.2, 1.3 and 1.4 rebuilt and signed off (PASS with 30, 31, 31
       and 31 checks, ``lock`` N/A outside the workspace), own checks 24,
       24, 26 and 28 of as many; the spare layout identical to ``spare1``
     - +0.527, +0.521, +0.119 and +0.520
     - 0.000
     - +0.052, +0.052, +0.058 and +0.052 (fast)
     - none
     - 0
     - as released
     - as released

   * - ``metal1``: release 1.4 with the metal-only change on 13 spares
       (``make metal-layout``); ``metal_try1`` (``--only`` without the
       function checks)
     - ``337b68d``
     - GDS; ``metal_try1`` passed every logic, timing and layout check it
       ran; ``power`` and ``ir`` stopped on the release 1.2 bench's ``ID``
       0x7031
     - +0.520
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - 38,421 placed without ties and fill, as release 1.4
     - 688,706
   * - ``metal_whole1``: ``--record`` on ``metal1`` with its bench
     - ``cceacb0``
     - 30 passed; ``goals`` failed on ``cells_added`` 1 (the open tiehi
       connected); 37 nets rerouted
     - +0.520
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - as ``metal1``
     - as ``metal1``
   * - ``metal2``: the mux of ``ID`` bit 1 on its select, 12 spares;
       ``metal_whole2``: ``--record``; own checks 32 of 32
     - ``8782e83``
     - GDS; SIGNOFF PASS, 31 passed (``record`` written, so N/A); 0 cells added, 36 nets rerouted, 12 metal and via layers changed
     - +0.520
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - as ``metal1``
     - as ``metal1``

   * - release runs of 1.5: ``release15``, ``release16``
     - ``039369f``
     - ``pwlc_metal --release``: ``release15`` PASS, 32 passed;
       ``pwlc_spare --release``: ``release16`` PASS, 32 passed
     - +0.520 and +0.520
     - 0.000
     - +0.052 and +0.052 (fast)
     - none
     - 0
     - as above
     - as above

   * - release runs of 1.1 to 1.3 on the release commit of 1.5:
       ``release17``, ``release18``, ``release19``, ``release20``
     - ``039369f``
     - ``pwlc --release``: ``release17`` PASS, 31 passed; ``pwlc_raw
       --release``: ``release18`` stopped unfinished after 12 minutes (no
       check failed) to keep two sign-offs on the machine, ``release19``
       PASS, 32 passed; ``pwlc_160 --release``: ``release20`` PASS, 32
       passed
     - +0.527, +0.521 and +0.119
     - 0.000
     - +0.052, +0.052 and +0.058 (fast)
     - none
     - 0
     - as released
     - as released

   * - ``fresh6``: ``make signoff`` from a fresh clone of ``bf3b29e`` with
       an empty build folder, 221 minutes, four threads a layout step
     - ``bf3b29e``
     - 1.1 to 1.5 rebuilt and signed off (PASS with 30, 31, 31, 31 and 31
       checks, ``lock`` N/A outside the workspace), own checks 24, 24, 26,
       28 and 32 of as many; the metal layout identical to ``metal2``
     - +0.527, +0.521, +0.119, +0.520 and +0.520
     - 0.000
     - +0.052, +0.052, +0.058, +0.052 and +0.052 (fast)
     - none
     - 0
     - as released
     - as released
   * - ``lp_bench1`` to ``lp_bench3``: ``--only lock,design,bench`` on
       the respin's copy with ``ID`` 0x7041, then with the port A read
       enables, then with the read register held between reads
     - ``8bf9737`` and its working tree
     - 3 passed each; latency 12, 4 samples a cycle
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``lp1``: the respin's first layout (136 clock gates with the lanes'
       32, 731 flops behind the inferred ones); ``lp_whole1``:
       ``--record``
     - ``0d274ba``
     - GDS; 29 passed, ``electrical`` failed on the fclk1 pin buffer
       (fanout 10), ``rebuilt`` on missing views; 44.407 mW with the port A
       reads counted at the square of their rate
     - +0.135
     - 0.000
     - +0.057 (fast)
     - none
     - 0
     - 31,587 synthesized
     - 694,520
   * - ``lp2``: pin-net split, ``A_REN`` high, read register held (168
       gates, 987 flops behind the inferred ones), recovery at 0.4 ns;
       ``lp_whole2``: ``--record``, stopped after ``power``
     - working tree after ``0d274ba``
     - GDS; ``slack`` failed, -0.054 ns from ``u_bank1.upd_pend`` to
       ``u_reset.dp_reset`` after recovery left slews of 1.4 to 1.6 ns;
       44.976 mW
     - -0.054
     - -0.054
     - not read
     - none
     - 0
     - not read
     - not read
   * - ``lp3``: recovery with transitions under 0.5 ns; ``lp_whole3``:
       ``--record``; own checks 33 of 33
     - ``544acab``'s files
     - GDS; SIGNOFF PASS, 31 passed (``record`` written, so N/A); 45.184
       mW; 71 spare clusters
     - +0.660
     - 0.000
     - +0.055 (fast)
     - none
     - 0
     - 31,624 synthesized, 38,546 placed without ties and fill
     - 703,374
   * - ``lp_bank_lockstep``: release 1.5's bank and the respin's side by
       side, 8 seeds of 1,000,000 cycles, and three planted faults
     - ``544acab``
     - no mismatch; each fault caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - release runs on the release commit of 1.6: ``release21`` to
       ``release26``
     - ``544acab``
     - ``pwlc_lp --release``: ``release21`` PASS, 32 passed; ``pwlc
       --release``: ``release22`` PASS, 31 passed; ``pwlc_raw
       --release``: ``release23`` PASS, 32; ``pwlc_160 --release``:
       ``release24`` PASS, 32; ``pwlc_spare --release``: ``release25``
       PASS, 32; ``pwlc_metal --release``: ``release26`` PASS, 32
     - +0.660, +0.527, +0.521, +0.119, +0.520 and +0.520
     - 0.000
     - +0.055, +0.052, +0.052, +0.058, +0.052 and +0.052 (fast)
     - none
     - 0
     - as released
     - as released
   * - ``fresh7``: ``make lp-layout lp-handoff`` from a fresh clone of
       ``544acab`` with an empty build folder, 13 m 46 s on four threads;
       own checks; ``signoff run signoff/pwlc_lp.toml``
     - ``544acab``
     - DEF, netlist, GDS and views byte for byte as ``lp3``; own checks 33
       of 33; sign-off 30 passed, ``frozen`` ERROR for want of release
       1.4's layout in the clone, then PASS 4 of 4 with it copied in
       (``fresh7_frozen``)
     - +0.660
     - 0.000
     - +0.055 (fast)
     - none
     - 0
     - as ``lp3``
     - as ``lp3``
   * - ``lp_density1``: the kit's density deck on ``lp3``'s GDS (``make
       lp-density-deck``)
     - ``544acab``
     - ``drc`` FAIL on ``TM2.c`` alone, as for releases 1.1 to 1.5
     - not run
     - not run
     - not run
     - not run
     - ``TM2.c`` only
     - as ``lp3``
     - as ``lp3``
   * - ``op1``: ``make operating-power OP_RECORD=--record`` on the files of
       ``035c2fe``: the record runs of ``pwlc_lp_tone`` and
       ``pwlc_lp_peak``; the four partial runs did not start (a phony
       target took no pattern rule, mended in ``035c2fe``)
     - ``62ce588``
     - ``pwlc_lp_tone`` SIGNOFF PASS, 31 passed (``record`` written, so
       N/A), 103.69 mW; ``pwlc_lp_peak`` PASS, 31 passed, 102.12 mW
     - +0.660
     - 0.000
     - +0.055 (fast)
     - none
     - 0
     - as ``lp3``
     - as ``lp3``
   * - ``op2``: ``make operating-power``, the six streaming runs, one at a
       time, into ``build/signoff/op/``
     - ``035c2fe``
     - ``pwlc_lp_tone`` SIGNOFF PASS, 32 passed, 103.687 mW; ``pwlc_lp_peak`` SIGNOFF PASS, 32 passed, 102.116 mW;
       ``pwlc_metal_tone``, ``pwlc_metal_peak``, ``pwlc_160_tone`` and
       ``pwlc_160_peak`` SIGNOFF PARTIAL, 5 of 5 passed each; power
       105.411, 103.695, 103.687,
       102.116, 120.512 and 118.526 mW
       (``runs/operating_power.rst``)
     - +0.660 (respin); others not run
     - 0.000
     - +0.055 (fast, respin)
     - none
     - 0
     - as released
     - as released
   * - release runs of 1.6.1: ``release27`` and ``release28``
     - ``1484fe9``
     - ``pwlc_lp_tone --release``: ``release27`` PASS, 32 passed;
       ``pwlc_lp_peak --release``: ``release28`` PASS, 32 passed
     - +0.660
     - 0.000
     - +0.055 (fast)
     - none
     - 0
     - as ``lp3``
     - as ``lp3``
   * - ``fresh8``: ``make signoff`` from a fresh clone of ``aa81cf5`` with
       an empty build folder, 264 m 36 s, four threads a layout step
     - ``aa81cf5``
     - 1.1 to 1.6 rebuilt and signed off (PASS with 30, 31, 31, 31, 31 and
       31 checks, ``lock`` N/A outside the workspace), own checks 24, 24,
       26, 28, 32 and 35 of as many, three equivalence proofs passed; every
       GDS byte for byte as released
     - +0.527, +0.521, +0.119, +0.520, +0.520 and +0.660
     - 0.000
     - +0.052, +0.052, +0.058, +0.052, +0.052 and +0.055 (fast)
     - none
     - 0
     - as released
     - as released
   * - ``lp2_try1_tone``, ``lp2_try1_peak``: layout ``lp2_2`` of release
       1.7, ``--only bench,placement,power,ir,goals``
     - ``710dca7``
     - PARTIAL, 5 of 5 each; 99.469 and 97.716 mW
     - not run
     - not run
     - not run
     - none
     - not run
     - 33,791 (synthesis)
     - not reported
   * - ``lp2_whole1``: ``pwlc_lp2 --record`` on layout ``lp2_3``
     - ``7542c79``
     - SIGNOFF PASS, 31 passed; 99.041 mW streaming the tone
     - +0.624
     - 0.000
     - +0.060
     - none
     - 0
     - 33,732 (synthesis)
     - 739,272
   * - ``lp2_peak1``, ``lp2_wholerun1``: ``pwlc_lp2_peak`` and
       ``pwlc_lp2_whole`` on ``lp2_3``, ``--only
       bench,placement,power,ir,goals``
     - ``7542c79``
     - PARTIAL, 5 of 5 each; 97.301 and 43.108 mW
     - as ``lp2_whole1``
     - as ``lp2_whole1``
     - as ``lp2_whole1``
     - none
     - as ``lp2_whole1``
     - as ``lp2_whole1``
     - as ``lp2_whole1``
   * - release runs of 1.7: ``release29`` (``pwlc_lp2``) and ``release30``
       to ``release35`` (``pwlc_lp``, ``pwlc``, ``pwlc_raw``,
       ``pwlc_160``, ``pwlc_spare``, ``pwlc_metal``), ``--release``
     - ``64adb1e``
     - all SIGNOFF PASS: ``release29`` 32, ``release30`` 32, ``release31``
       31, ``release32`` 32, ``release33`` 32, ``release34`` 32 and
       ``release35`` 32 checks; ``release31`` to ``release35`` on
       ``746db38``, which adds records only
     - as each release's record run
     - 0.000
     - as each release's record run
     - none
     - 0
     - as released
     - as released
   * - ``lp2_try2``: layout ``lp2_4`` of release 1.7 with ``lp2/06`` and
       ``lp2/07``, sink clusters of 8, ``--only
       bench,placement,power,ir,goals,slack``
     - ``8d8d768``
     - FAIL on ``goals`` alone: 100.42 mW streaming the tone against at
       most 100.14
     - +0.412
     - 0.000
     - +0.052
     - none
     - not run
     - 33,784 (synthesis)
     - 747,337
   * - ``lp2a_try``, ``lp2c_try``: layouts ``lp2_5`` and ``lp2_6``, sink
       clusters of 10 and 12, ``--only bench,power,goals,slack``
     - ``8d8d768`` with trial settings, not committed
     - FAIL on ``goals``: 100.22 mW (``lp2_5``); 99.020 mW (``lp2_6``,
       whose goals lacked only the placement figures)
     - +0.496, +0.426
     - 0.000
     - +0.053, +0.052
     - none
     - not run
     - 33,776 (sign-off count)
     - not reported
   * - ``lp2_whole2``: ``pwlc_lp2 --record`` on layout ``lp2_6``
     - ``22de4e6``
     - SIGNOFF FAIL, 29 passed: ``design`` (14 bench runs, at most 12) and
       ``frozen`` (no release 1.4 layout in the build folder); figures
       recorded, 99.020 mW streaming the tone
     - +0.426
     - 0.000
     - +0.052
     - none
     - 0
     - 33,776 (synthesis)
     - 743,313
   * - ``lp2_peak2``, ``lp2_wholerun2``: ``pwlc_lp2_peak`` and
       ``pwlc_lp2_whole`` on ``lp2_6``, ``--only
       bench,placement,power,ir,goals``
     - ``a7395b5``
     - PARTIAL, 5 of 5 each; 97.404 and 42.901 mW
     - as ``lp2_whole2``
     - as ``lp2_whole2``
     - as ``lp2_whole2``
     - none
     - as ``lp2_whole2``
     - as ``lp2_whole2``
     - as ``lp2_whole2``
   * - ``lp2_frozen2``: ``pwlc_lp2 --only frozen`` on ``lp2_6`` against
       release 1.4's layout rebuilt from ``e4789dc``
     - ``a7395b5``
     - PARTIAL, 4 of 4
     - not run
     - not run
     - not run
     - none
     - not run
     - as ``lp2_whole2``
     - as ``lp2_whole2``
   * - release run of 1.7.1: ``release36`` (``pwlc_lp2 --release``)
     - ``9b74851``
     - SIGNOFF PASS, 32 passed, from a clean clone
     - +0.426
     - 0.000
     - +0.052
     - none
     - 0
     - as ``lp2_whole2``
     - as ``lp2_whole2``
   * - release run of 1.7.1: ``release37`` (``pwlc_lp2 --release``), with
       the corrected hand-off constraints
     - ``05841d6``
     - SIGNOFF PASS, 32 passed, from a clean clone; the same checks and
       figures as ``release36``
     - +0.426
     - 0.000
     - +0.052
     - none
     - 0
     - as ``lp2_whole2``
     - as ``lp2_whole2``
   * - ``lp2_part1``: release 1.7.1's part of ``make signoff`` (its five
       commands) in a clean clone of ``05841d6`` with this workspace's build
       folder
     - ``05841d6``
     - layout rebuilt from its floorplan byte for byte as ``lp2_6``;
       equivalence passed; SIGNOFF PASS, 32 passed; peak and whole-run
       partial runs 5 of 5 each (97.404 and 42.901 mW); own checks 35 of 35
     - +0.426
     - 0.000
     - +0.052
     - none
     - 0
     - as ``lp2_whole2``
     - as ``lp2_whole2``
   * - ``warm11``: ``make signoff`` in a clean clone of ``814cf5f`` whose
       build folder held the layouts of ``fresh9`` and ``lp2_6``, dated as
       current; stopped by hand at the start of release 1.7.1's part
     - ``814cf5f``
     - releases 1.1 to 1.6 SIGNOFF PASS with 31, 32, 32, 32, 32 and 32
       checks, own checks 24, 24, 26, 28, 32 and 35 of as many, three
       equivalence proofs passed, every GDS as released
     - as released
     - 0.000
     - as released
     - none
     - 0
     - as released
     - as released
   * - ``lp2_density2``: the kit's density deck on ``lp2_6``'s GDS
       (``make lp2-density-deck``)
     - ``a7395b5``
     - FAIL on ``TM2.c`` alone, the whole-chip TopMetal2 rule
     - not run
     - not run
     - not run
     - none
     - ``TM2.c`` only
     - as ``lp2_whole2``
     - as ``lp2_whole2``
   * - ``fresh9``: ``make signoff`` from a fresh clone of ``8d8d768`` with
       an empty build folder, four threads a layout step, stopped by hand
       after release 1.6 (273 minutes)
     - ``8d8d768``
     - releases 1.1 to 1.6 rebuilt and signed off with the new waiver
       reasons (PASS with 30, 31, 31, 31, 31 and 31 checks, ``lock`` N/A
       outside the workspace), own checks 24, 24, 26, 28, 32 and 35 of as
       many, three equivalence proofs passed, every GDS byte for byte as
       released
     - as released
     - 0.000
     - as released
     - none
     - 0
     - as released
     - as released
   * - spare plans committed: ``make spare-plan-commit``,
       ``lp-spare-plan-commit`` and ``lp2-spare-plan-commit``, then
       ``check-spare-plan`` and ``check-spare-plan-bad`` on each, in the
       workspace
     - the files of ``18b2403``
     - each plan byte for byte as this host's builds made it (69, 71 and
       68 clusters); each check SAME, each bad input failed
     - not run
     - not run
     - not run
     - not run
     - not run
     - as released
     - as released
   * - ``spare_part1``: releases 1.4 and 1.5's parts of ``make signoff``
       in a clean clone with an empty build folder, numpy held to its
       baseline dispatch
     - ``18b2403``
     - SIGNOFF PASS, 32 and 32 checks (release 1.4's ran a second time
       after the OOM killer), 1,725 added cells; own checks 28 and 32;
       GDS as released
     - as released
     - 0.000
     - as released
     - none
     - 0
     - as released
     - as released
   * - ``lp_part1``: releases 1.6 and 1.7.1's parts in a clean clone with
       an empty build folder
     - ``18b2403``
     - equivalence passed twice; SIGNOFF PASS, 32 and 32 checks (release
       1.6's ran a second time with release 1.4's layout copied in for
       ``frozen``); partial runs 5 of 5 each; own checks 35 and 35; GDS as
       released
     - as released
     - 0.000
     - as released
     - none
     - 0
     - as released
     - as released
   * - ``base_part1`` and ``g160_part1``: releases 1.1, 1.2 and 1.3's
       parts in two clean clones with empty build folders
     - ``18b2403``
     - equivalence passed twice; SIGNOFF PASS, 31, 32 and 32 checks
       (release 1.3's ran a second time after the OOM killer); own checks
       24, 24 and 26; GDS as released
     - as released
     - 0.000
     - as released
     - none
     - 0
     - as released
     - as released

Records: ``synth_frac_w.rst``, ``place_frac5.rst``, ``place_banks.rst``,
``route_first.rst`` (both routed layouts), ``density_fill.rst`` (the
density rules, the metal fill and the decap cells, runs ``whole3`` to
``whole5`` and ``density1``). ``whole6_signoff.txt`` is the sign-off
output of the release layout ``route3`` with the density deck left to the
chip, ``density1_signoff.txt`` that of the deck alone on the same GDS,
``whole5_signoff.txt`` that of ``route3`` with the deck,
``release3_signoff.txt`` that of the release run of 1.1,
``release2_signoff.txt`` that of the release run of 1.0,
``whole4_signoff.txt`` that of ``route2`` with the
metal fill, and ``whole2_signoff.txt`` that of ``route2`` before the fill.
``signoff.csv`` holds the main figures of the last run with ``--record``:
``whole6`` for ``pwlc`` and ``raw_whole3`` for ``pwlc_raw``. ``eco_raw.rst``
is the record of the ECO, and ``raw_whole1_signoff.txt`` to
``raw_whole3_signoff.txt`` and ``raw_density1_signoff.txt`` its sign-off
output, and ``release4_signoff.txt`` to ``release6_signoff.txt`` those of the
release runs of 1.2; ``raw/`` holds its lane timing sheet, clock tree figures and cell
counts. ``g160.rst`` is the record of the 160 MHz grade, with
``g160_whole2_signoff.txt`` its sign-off output, ``release7_signoff.txt``
to ``release10_signoff.txt`` those of the release runs of 1.3, ``g160/`` its lane timing
sheet, clock tree figures and cell counts, and ``g160_final.png`` its
picture (``make g160-pnr G160_TARGET=picture-final
PICTURE_FINAL=runs/g160_final.png``). ``signoff.csv`` holds
``g160_whole2``'s figures for ``pwlc_160``. ``cell_counts.txt`` gives the cells by unit and by kind of
``route3`` (``make cell-counts``). ``lane_timing.txt`` and
``clock_tree.txt`` are copies of what ``make lane-timing`` and
``make clock-tree`` wrote for ``route2``; on ``route3`` they wrote the same
figures. ``final.png`` is the picture of ``route3``
(``make picture-final``).
``spare.rst`` is the record of release 1.4's spare cells, with
``spare_try1_signoff.txt``, ``spare_whole1_signoff.txt`` and
``spare_whole2_signoff.txt`` its sign-off output, ``spare_density1_signoff.txt``
that of the density deck on its GDS, ``release11_signoff.txt``
to ``release14_signoff.txt`` those of the release runs of 1.4; ``spare/`` holds its
spare map, lane timing sheet, clock tree figures and cell counts, and
``spare_marked.png`` and ``spare_final.png`` its pictures (``make
spare-pictures``). ``signoff.csv`` holds ``spare_whole2``'s figures for
``pwlc_spare``.
``metal.rst`` is the record of release 1.5's metal-only change, with
``metal_try1_signoff.txt``, ``metal_whole1_signoff.txt`` and
``metal_whole2_signoff.txt`` its sign-off output, ``metal_density1_signoff.txt``
that of the density deck on its GDS, ``release15_signoff.txt``,
``release16_signoff.txt``, ``release17_signoff.txt``, ``release19_signoff.txt``
and ``release20_signoff.txt`` those of the release runs on 1.5's commit
(``release18`` was stopped unfinished and left no output), and ``metal/`` its used
spares, plan report, spare map of the free spares, mask layers, lane timing
sheet, clock tree figures and cell counts; ``metal_marked.png`` and
``metal_final.png`` are its pictures (``make metal-pictures``).
``signoff.csv`` holds ``metal_whole2``'s figures for ``pwlc_metal``.
``lp.rst`` is the record of the low-power respin (release 1.6), with
``lp_whole1_signoff.txt``, ``lp_whole2_signoff.txt`` and
``lp_whole3_signoff.txt`` its sign-off output and ``release21_signoff.txt``
to ``release26_signoff.txt`` those of the release runs on its commit,
``fresh7_signoff.txt`` that of its fresh-clone rebuild and
``lp_density1_signoff.txt`` that of the density deck on its GDS;
``power_breakdown_metal2.txt`` and ``power_breakdown_lp3.txt`` are the power
breakdowns before and after (``make power-breakdown``), ``lp/`` holds its
lane timing sheet, clock tree figures, cell counts, gating check and gating
slack, and ``lp_place.png`` and ``lp_final.png`` its pictures (``make
lp-pictures``). ``signoff.csv`` holds ``lp_whole3``'s figures for
``pwlc_lp``.
``operating_power.rst`` is the record of power in operation (release
1.6.1, ``make op-record``): the whole-run, tone and peak figures of
releases 1.5, 1.6 and 1.3, the supply current and IR drop, and release
1.6's saving against 1.5 by group and unit. ``operating/`` holds the six
breakdowns, and ``op1_signoff.txt`` and ``op2_signoff.txt`` the sign-off
output of ``op1`` and ``op2``, and ``release27_signoff.txt`` and
``release28_signoff.txt`` those of the release runs of 1.6.1;
``fresh8_signoff.txt`` is the summary of the fresh-clone rebuild of
releases 1.1 to 1.6.
``signoff.csv`` holds ``op1``'s figures for
``pwlc_lp_tone`` and ``pwlc_lp_peak``.
``lp2.rst`` is the record of the second low-power respin (release 1.7),
with ``lp2_try1_tone_signoff.txt``, ``lp2_try1_peak_signoff.txt``,
``lp2_whole1_signoff.txt``, ``lp2_peak1_signoff.txt`` and
``lp2_wholerun1_signoff.txt`` its sign-off output,
``lp2_density1_signoff.txt`` that of the density deck on its GDS, and
``release29_signoff.txt`` to ``release35_signoff.txt`` those of the
release runs on its commit. ``lp2/`` holds the activity count and the
estimates written before its RTL, the three power breakdowns, the lane
timing sheet, clock tree figures, cell counts, gating check and gating
slack, and ``lp2_place.png`` and ``lp2_final.png`` are its pictures
(``make lp2-pictures``). ``signoff.csv`` holds ``lp2_whole1``'s figures
for ``pwlc_lp2``, now those of ``lp2_whole2``.
``lp2_mend.rst`` is the record of release 1.7.1, the mended layouts
``lp2_4`` to ``lp2_6``, with ``lp2_try2_signoff.txt``,
``lp2a_try_signoff.txt``, ``lp2c_try_signoff.txt``,
``lp2_whole2_signoff.txt``, ``lp2_peak2_signoff.txt``,
``lp2_wholerun2_signoff.txt``, ``lp2_frozen2_signoff.txt`` and
``release36_signoff.txt`` and ``release37_signoff.txt`` its sign-off output,
``lp2_part1_signoff.txt`` the summary of release 1.7.1's part of ``make
signoff``, ``warm11_signoff.txt`` that of ``make signoff`` through release
1.6 on ``814cf5f``, and ``lp2_density2_signoff.txt`` that of the density
deck on its GDS. The files in
``lp2/`` and the pictures are now those of ``lp2_6``.
``spare_plan.rst`` is the record of the committed spare plans, with
``spare_part1_signoff.txt``, ``lp_part1_signoff.txt``,
``base_part1_signoff.txt`` and ``g160_part1_signoff.txt`` the summaries of
the four parts of ``make signoff`` on ``18b2403``.
