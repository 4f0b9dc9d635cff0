Metal-only change on release 1.4 (metal1, metal2)
=================================================

The layouts ``metal1`` and ``metal2`` are release 1.4's routed layout
(``spare1``, DEF SHA-256 starting ``20a3d7cac55c``, GDS ``59df8ad96fcc``)
with ``STATUS.raw_active`` and ``ID`` 0x7032 made in metal by
``flow/eco_metal.tcl`` (``make metal-layout``, four threads). The start
check against the committed digests of release 1.4's released GDS takes
about 90 s, the plan 2 s, the script about a minute, and the final report,
GDS merge and metal fill about two minutes more.

Start and plan
--------------

``make metal-start-check`` compared the start's GDS with
``handoff/spare/base_layers.txt``: all 40 layers equal. The plan
(``scripts/metal_plan.py``) found on the start:

.. list-table::
   :header-rows: 1

   * - item
     - found
   * - flag register
     - ``u_interp0.y_raw``, 2 sinks, at (310.1, 1145.3) um
   * - ring node's cluster
     - ``spare_62``, centre (191.7, 1953.0) um
   * - clock, reset, scan enable
     - ``clknet_leaf_12_ring_clk``, ``net15271``, ``net16593``, each with 6
       sinks and 17.6 um from the first stage
   * - chain pair
     - ``u_ring.out_data[7]`` before and ``u_ring.out_data[2]`` after, 34.3
       um of added scan wire
   * - route
     - tap ``spare_35_buf2`` 25 um from the flag, repeaters
       ``spare_36_buf2``, ``spare_46_buf0`` and ``spare_52_buf1`` at 277,
       247 and 307 um, then 218 um to the first stage
   * - read terms
     - low-active read at position 3 (``_00883_``, 4 sinks), address 0x02
       (``_00877_``, 3), read at position 4 (``_00854_``, 4); address 0x00
       high only (``_00914_``), turned by ``spare_62_inv1``

The stage checked every instance, pin and net of the plan on the start,
made the connections, checked the chain order and the fanout of the touched
nets, and routed them: no routing violation and no antenna violation, so
no spare diode is used.

metal1: the open tiehi counted as added
---------------------------------------

In ``metal1`` the mux of ``out_data[1]`` took its constant 1 from
``spare_66_tie6``, the cluster's open tiehi (13 spares, 36 touched nets).
The trial ``metal_try1`` (``--only logic,timing,layout,decks,goals``, on
``337b68d`` before the bench patch) passed every layout, timing and logic
check, ``equiv``, ``rtl``, ``frozen`` (8 of 8) and ``crossings`` among them,
and the gate-level workload read ``ID`` as 0x7032, which the bench of
release 1.2 then refused, so ``power`` and ``ir`` could not run. The whole
run ``metal_whole1`` (``--record``, ``8782e83``'s parent with the bench
patch) failed ``goals`` alone::

    FAIL  goals        15 of 16 items passed, 0 s
            fail cells_added: 1 (at most 0)
    SIGNOFF FAIL pwlc_metal (not signed off): 30 passed; failed: goals; not applicable: levels, faults, record

Sign-off counts a cell that has no signal connection as absent from the
start, as it did for release 1.4's diodes and open tiehis, so connecting
the tiehi reads as an added cell. The fix takes the select itself as the
mux's ``A1``: when selected the output is 1, which is the same function
without the tiehi. ``metal2`` uses 12 spares and touches 35 nets; its
GDS differs from ``metal1``'s in the wiring of that mux alone.

metal2: sign-off
----------------

``metal_whole2`` (``--record`` on ``8782e83`` with the views of
``metal2``) ended SIGNOFF PASS with 31 checks (``runs/metal_whole2_signoff.txt``)::

    PASS  frozen       8 of 8 items passed, 211 s
    PASS  crossings    12 of 12 items passed
    PASS  equiv        6 of 6 items passed, 534 s
    PASS  drc          3 of 3 items passed, 1598 s
    PASS  goals        16 of 16 items passed, 0 s
    SIGNOFF PASS pwlc_metal: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (``spare_whole2``)
     - release 1.5 (``metal_whole2``)
   * - setup, func, slow
     - +0.520 ns
     - +0.520 ns
   * - hold, scan, fast
     - +0.052 ns
     - +0.052 ns
   * - power on the workload
     - 75.861 mW
     - 75.864 mW
   * - cells added, removed, moved, resized
     - 1,725, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 691
     - 36 (goal at most 100)
   * - IR drop
     - 0.080%
     - 0.080%
   * - DRC markers
     - 0
     - 0

The worst paths are release 1.4's, far from the ring node. The flag's
crossing arrives at the first stage 1.455 ns after the core clock edge with
ideal clocks, against the 7.1428 ns bound.

The comparison of release 1.4's and 1.5's GDS (``make metal-compare-gds``)
found every base layer equal and these layers different: Metal2 and its
fill, Via1, Via2, Metal3 and its fill, Via3, Metal4 and its fill, Via4,
Metal5 and its fill (``runs/metal/mask_layers.txt``). Metal1 and TopMetal1
did not change. Both comparisons failed on their bad input, one cell moved
by a site (``make metal-start-check-bad``, ``make metal-compare-gds-bad``:
Activ, GatPoly, Cont and pSD differ).

Own checks
----------

``make metal-own-checks`` passed 32 of 32 on ``metal2``, every bad input
failing as it must:

- scan: 13 chains, 5,310 flops of the function (the two used spare flops
  on the ring chain, 210 flops, at places 103 and 104 between
  ``u_ring.out_data[7]`` and ``u_ring.out_data[2]``), 136 free spare flops
  on no chain, shift through every chain; the bad input with the first
  stage left off its chain fails
- reset simulation: control outputs and read data known after reset, 4
  seeds
- lane timing: spread 6 to 50 ps, ``fclk`` insertion at most 0.878 ns;
  ``core_clk`` 1.847 ns and 0.542 ns skew at the slow corner, as release 1.4
- utilization 52.8%, 38,421 placed cells, 12 of them used spares and 1,437
  free spares (``runs/metal/cell_counts.txt``)
- abstract byte for byte release 1.4's, floorplan rules hold
- spare check on the free spares: reach 166.2 (``buf``) to 205.0 um, with
  ``mux`` at 205.0 um and ``nor`` at 204.7 um over the 200 um reach, since
  the ring node's cluster gave both of its muxes and nors; every used spare
  listed, every free input tied (``runs/metal/spare_map.txt``); the bad
  input with a used spare left off the list fails
- start and mask comparisons and their moved-cell bad inputs

Release runs and density deck
-----------------------------

On the release commit ``039369f`` all five configurations signed off with
``--release``: ``release15`` (``pwlc_metal``, 32 checks), ``release16``
(``pwlc_spare``, 32), ``release17`` (``pwlc``, 31), ``release19``
(``pwlc_raw``, 32) and ``release20`` (``pwlc_160``, 32), SIGNOFF PASS each
(``release15_signoff.txt`` to ``release20_signoff.txt``). ``release18``, a
first ``pwlc_raw`` run, was stopped unfinished after 12 minutes with no
check failed, so that no more than two sign-offs shared the machine.

``metal_density1`` (``make metal-density-deck``) ran the kit's density deck
on ``metal2``'s GDS: only the whole-chip rule ``TM2.c`` fails, as on every
earlier layout; Metal1 to Metal5 39.94 to 49.39%
(``metal_density1_signoff.txt``, ``density_fill.rst``).

Rebuild
-------

``fresh6``: ``make signoff`` from a fresh clone of ``bf3b29e`` (design,
flow and configurations of ``039369f``) with an empty build folder, 221
minutes on 15 cores, layout steps on four threads; exit 0, releases 1.1 to
1.5 SIGNOFF PASS (30, 31, 31, 31 and 31 checks, ``lock`` N/A outside the
workspace), own checks 24, 24, 26, 28 and 32 of as many; ``metal2``'s GDS
(SHA-256 ``25e4dd488545``) and DEF rebuilt byte for byte.

Not run or open
---------------

- The bench's forced reset of the ring domain alone runs outside sign-off,
  since sign-off refuses a bench that reaches into the design; it passed on
  seeds 12, 14 and 21 to 29 in a direct simulation.
- No drawn mutant of sign-off landed in the new synchronizer; the bench's
  bad-input runs (synchronizer bypassed, a third stage, bit 12 tied low,
  ``ID`` 0x7031) are its evidence.
- The route's segment figures (plan, Metal-only change) are taken with ideal
  clocks; sign-off's ``slack`` times the crossing with the built trees.
