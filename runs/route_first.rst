First routed layouts and whole sign-off runs
============================================

We took the full-size design from the placed database to GDS and ran the
whole sign-off twice, each time in modes ``func`` and ``scan`` at the slow,
typical and fast corners. Both layouts come from ``make layout`` (synthesis
and the flow to GDS, about two minutes with eight threads), and the runs
are ``signoff run signoff/pwlc.toml``, one at a time.

``route1`` is the layout of commit ``f845693``, the first to reach GDS:
scan chains stitched after global placement, the lanes' capture clocks,
the clock trees with timing repair, routing, antennas and fill cells. Its
sign-off run (configuration of ``64ab763``, before the crossings were
listed) failed three checks:

.. code-block:: text

   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 5180 crossings with no [[crossing]] entry
   FAIL  electrical   12 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst fclk2 9 (at most 8)
           fail port_buffers: 14 ports meet logic with no buffer or pad between:
                scan_in[12], scan_in[2], scan_in[3], scan_in[4], scan_out[0] and 9 more
   ERROR record       runs/signoff.csv has no row for pwlc

The crossings draft also showed two real faults. The arm and aligned levels
were decodes of the alignment state ahead of their synchronizers, which
could glitch, so each now comes straight from one state bit (``b45f564``).
The remaining crossings are listed in ``signoff/pwlc.toml`` by scheme: 13
synchronized sources, the FIFO words and the ring's access fields and read
result as qualified data, the tone settings and ``LATENCY`` as static, and
the reset in each mode.

The tree builder had hung fclk2's eight FIFO clock gates on the pin net
beside its root buffer, so the hook after the tree now buffers any clock
pin net with more than 8 loads. The scan ports had no buffers because the
chains are stitched after the flow buffers its ports, so each now gets one
beside its pin. The project's scan rules check then found that first
stages of bus synchronizers, whose names carry escaped brackets in the
database, were not kept beside their second stages on the chain (28 of 41).
The pattern was mended (``f0a28dd``).

A check of the next layout with ``--only slack,electrical`` found one hold
miss of 18 ps at the fast corner, into an SRAM address pin, where the
flow's estimate at global routing had shown 0.1 ns to spare:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.017573 ns (at least 0),
        u_index2.addr_even[3]$_DFF_P_/Q to u_bank2.u_even.u_macro/A_ADDR[3]

The detailed routing stage now ends with a repair on extracted wires
(``tools/post_route.tcl``, ``a608980``), which added 27 hold buffers and
left +0.052 ns. At the same time the die was sized from the routed cell area
of 657,203 um2, which gives the outline frozen with the RTL, 1,339.2 x
2,142.72 um.

``route2`` is the layout of commit ``b6b23a3``. Its run ``whole2``, made
with ``--record`` so that ``runs/signoff.csv`` holds its main figures, ended
``SIGNOFF PASS pwlc: 29 passed`` (``runs/whole2_signoff.txt``). DRC took 43
of its 47 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route1``
     - ``route2``
   * - die
     - 1,324.8 x 2,119.68 um
     - 1,339.2 x 2,142.72 um
   * - cells placed, fill aside
     - 39,662
     - 39,631
   * - cell area without fill
     - 659,669 um2
     - 658,979 um2
   * - utilization of the core less the keep-out (project script)
     - 52.9%
     - 51.8%
   * - setup slack, slow corner, func
     - +0.703 ns
     - +0.527 ns
   * - hold slack, fast corner (func, scan)
     - +0.035 ns, +0.035 ns
     - +0.058 ns, +0.052 ns
   * - hold buffers
     - not counted
     - 667
   * - core_clk insertion and skew, slow (project script)
     - not run
     - 1.847 ns, 0.542 ns
   * - lane capture spread, fclk insertion, slow (project script)
     - not run
     - 16 to 50 ps, 0.69 to 0.88 ns
   * - power on the workload, typical corner
     - 75.6 mW
     - 75.7 mW
   * - static IR drop
     - 0.04%
     - 0.04% (0.52 mV)
   * - wire length
     - 2.56 m
     - 2.61 m
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - sign-off verdict
     - FAIL (crossings, electrical, record)
     - PASS (29 checks)

The project's own checks on ``route2`` (``make own-checks``) all pass, and
each also fails on its bad input, 14 of 14: floorplan rules (10 hold), scan
rules (7 hold, 13 chains of 121 to 576 flops), the scan shift of four
patterns through every chain while ``CTRL.dp_reset`` toggles 350 times, the
four-state reset simulation from four random clock phases, utilization,
the lane timing sheet (16 hold) and the clock tree figures (4 hold).

Most of the growth from synthesis to placement is buffering. Timing-driven
global placement leaves 3,134 ``rebuffer`` cells in ``route2``, and the
tree, hold and slew repairs add about 2,700 more. A trial of ``route2``'s
settings with ``GPL_TIMING_DRIVEN = 0`` (folder ``pnr5``, not signed off)
placed 36,066 cells with fill and ties aside, 750 fewer, at +0.46 ns of
setup slack in the flow's own report, because slew repair put 1,141
buffers where the placer's had been. That is no answer to the cell count,
so ``route2`` stands.

Left open or unchecked:

* 36,816 cells as placed without ties and fill, against about 31,000 in
  the requirements; the updater alone is about 9,500 (review P2).
* The IR drop is fed over all 22 TopMetal1 pin shapes of each rail, as the
  plan states; the chip's own grid above is not modelled.
* DRC density was not checked by sign-off, and the SRAMs are black boxes
  to DRC and LVS.
* ``rtl`` rests on 20,000 random cycles for 548 of 18,424 compare points
  in the interpolators' multipliers; the rest is proved.
* The skew that the clock tree script checks includes the 5% derate; at
  0.542 ns against 0.6 ns it has 58 ps to spare.
* The scan checks do not cover capture or any fault coverage; the reset
  simulation exercises ``rst_n`` only.
