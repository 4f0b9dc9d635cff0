160 MHz grade (g160)
====================

The grade is release 1.2's patched RTL synthesized at 6.25 ns and laid out
by the release's flow in ``build/g160`` (``make g160-layout``). Four runs
decided something: the first synthesis, and three routed layouts, each
judged at placement and after the clock tree before it was routed. The
whole layout flow takes about ten minutes on four threads, so each layout
was taken to the end once its tree met timing.

Synthesis (g160_syn1)
---------------------

The release's script at 6.25 ns (``make g160-synth``, no retiming) gave
32,865 standard cells and 8 macros, against 32,593 for release 1.2's copy at
7.14 ns, with the same 5,308 flip-flops. Its layout estimate meets 6.25 ns
with 0.12 ns to spare, worst in ``u_interp0`` from ``fa_7`` to
``amp_g_hi_8``. No RTL change was needed at any later stage.

Paths that become short
-----------------------

A path fails at 6.25 ns where its slack in release 1.2 is under 0.87 ns.
Release 1.2's release run ``release6`` timed 71 such endpoints at the slow
corner. Their worst slack in the grade, by unit (placement with ideal
clocks, the tree with placement wires, and the routed layout as sign-off
times it):

.. list-table::
   :header-rows: 1

   * - unit, registers
     - endpoints
     - release 1.2 (``release6``)
     - placement
     - clock tree
     - routed (``g160_route3``)
   * - ``u_updater`` (loop, gains, corners)
     - 58
     - +0.521
     - +0.179
     - +0.384
     - +0.119
   * - ``u_bank0.read_4`` (SRAM read)
     - 1
     - +0.740
     - +0.191
     - +0.390
     - +0.340
   * - ``u_interp0.gain_lo_10``
     - 2
     - +0.748
     - +0.127
     - +0.350
     - +0.602
   * - ``u_interp0.gain_hi_10``
     - 2
     - +0.763
     - +0.198
     - +0.508
     - +0.745
   * - ``u_bank2.pin_din``
     - 1
     - +0.802
     - +1.144
     - +1.259
     - +1.077
   * - ``u_bank3.pin_din``
     - 7
     - +0.811
     - +1.039
     - +1.189
     - +0.667

Synthesis at the new period and the repair in placement closed all of
them. The updater's paths from ``cycle`` to the loop registers stay the
worst of the block. The slacks were read by a scratch OpenROAD script on
the grade's ``3_5_place_dp`` and ``4_cts`` databases and from sign-off's
timing facts of ``release6`` and ``g160_slack3``.

Layouts
-------

``g160_route1`` ran the release's settings unchanged. Placement met with
ideal clocks (WNS -0.001 ns), and after the tree and its repair nothing
failed. Sign-off ``slack`` passed (setup +0.111 ns, hold +0.059 ns), but
``electrical`` failed on fanout::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst fclk1_pin_buffer18848/X 10 (at most 8)

On the grade's tree the builder hung ten loads on ``fclk1``'s pin net, and
the release's post-tree hook put one buffer ahead of all of them. The
grade's own hook (``flow/g160/cts_post.tcl``) now splits such loads into
groups of at most eight by position, each behind its own buffer
(``g160_route2``: two buffers on ``fclk1``, electrical passes).

``g160_route2`` then failed the macro clock lead of the plan (at least
0.2 ns at the slow corner between midpoints), measured by ``make
g160-clock-tree``::

   BROKEN u_bank0.u_even.u_macro slow: clock lead 0.080 ns between midpoints (-0.037 ns with the derate), earliest register u_bank0.read_4[0][27]$_DFF_P_/CLK, latest macro pin u_bank0.u_even.u_macro/A_CLK, limit 0.2 ns

All eight macros were short (0.080 to 0.194 ns). The tree builder balances
the macro clock pins with the output registers beside them, so the lead
was whatever the leaves gave. The hook now puts a ``buf_2`` ahead of each
group of output registers on one leaf whose arrival is under the macro's
plus 0.27 ns on placement wires, and a second where the first is not
enough, before hold repair. It inserted 137 buffers. In ``g160_route3`` the
leads are 0.200 to 0.325 ns, with ``u_bank0.u_even`` at exactly the limit
(0.2001 ns): its macro pins come 0.06 to 0.1 ns later than the other
macros', and extraction gives it less lead than the placement estimate
did. Its read paths keep +0.293 ns of setup slack, the least of any SRAM
read.

.. list-table::
   :header-rows: 1

   * - figure
     - ``g160_route1``
     - ``g160_route2``
     - ``g160_route3``
   * - settings
     - release's
     - pin net split
     - and read lead buffers
   * - setup slack, func, slow
     - +0.111 ns
     - +0.167 ns
     - +0.119 ns
   * - hold slack, scan, fast
     - +0.059 ns
     - +0.059 ns
     - +0.058 ns
   * - fanout over 8
     - 1 (``fclk1``)
     - 0
     - 0
   * - macro lead, slow, least
     - not measured
     - 0.080 ns
     - 0.200 ns
   * - ``core_clk`` insertion, skew (slow)
     - not measured
     - 1.416, 0.437 ns
     - 1.515, 0.558 ns
   * - power on the workload
     - not run
     - 85.87 mW
     - 86.47 mW
   * - decided by
     - ``g160_slack1``
     - ``g160_whole1``, ``make g160-clock-tree``
     - ``g160_whole2``, ``make g160-own-checks``

The buffers ahead of the output registers make them the latest sinks of
``core_clk`` (1.515 ns), so the skew over all sinks rose from 0.437 to
0.558 ns against the 0.6 ns limit. That leaves 42 ps of margin, less than
release 1.1's 58 ps.

No run showed that the SRAM read path needs the lead. ``g160_route2``,
with leads of 0.080 to 0.194 ns, met every timing check of the grade's
sign-off (``g160_whole1``: setup +0.167 ns, hold +0.059 ns), so the 0.13 ns
budget of the plan was pessimistic, and the 0.2 ns lead is the plan's
margin rule (design review S1), not a need of the path. The worst SRAM read
slack of ``g160_route2`` is not known, because its timing reports were not
kept. The rule cost 137 buffers, 0.121 ns of ``core_clk`` skew and 0.048 ns
of setup slack (``g160_route2`` against ``g160_route3`` in the table).

``g160_whole1`` was a whole run on ``g160_route2`` without the grade's
views committed. It failed only ``rebuilt`` and ``record``; the layout was
replaced by ``g160_route3`` while its routing and DRC checks ran, so those
two verdicts belong to neither layout alone. ``g160_whole2`` (``--record``
on ``g160_route3``, commit ``e5ec08c``) ended SIGNOFF PASS with 31 checks:
setup +0.119 ns, hold +0.058 ns, 86.47 mW, IR drop 0.067%, DRC 0, LVS and
antennas clean, 671,359 um2 of cells, 51.5% utilization as sign-off counts
it. Its output is ``g160_whole2_signoff.txt``.

Own checks and abstract
-----------------------

``make g160-own-checks`` on ``g160_route3`` passed 26 of 26 once two bad
inputs were matched to the grade: lane spread 7 to 61 ps and ``fclk``
insertion 0.63 to 0.72 ns (slow), 13 chains of 121, 121, 121, 121, 208 and
8 x 577 flops all shifting, reset simulation known on 4 seeds, 52.2%
utilization by the release's count, 38,370 cells placed without ties and
fill (release 1.2: 36,972), and the macro lead. Three checks failed on the
first try, all for the check, not the layout: the cell counts knew neither
the split nor the lead buffers, the unblocked-reset case of the scan shift
broke lanes 1 to 3 but not lane 0 (the rule expected lane 0), and the
spoiled hand-off constraints read -0.9997 ns where the rule wanted -1.00.
The records are ``g160/lane_timing.txt``, ``g160/clock_tree.txt`` and
``g160/cell_counts.txt``.

The grade's abstract (``handoff/g160/pwlc.lef``) and release 1.2's
(``handoff/raw/pwlc.lef``) have the same outline (1,339.2 x 2,142.72 um),
the same 160 pins with the same directions, uses and shapes, supply pins
included, and the same obstructions (``make g160-compare-lef``). They
differ only in the antenna figures of the pins, which come from each
layout's own wiring, so the chip's antenna check must take the grade's
abstract.

Equivalence
-----------

The equivalence checker proved the grade's global-placement netlist (13 s) and its
synthesis (10 s) equal to the grade's RTL. On the final netlist it left 6
compare points undecided in 30 minutes, twice, as it did for the ECO's
final netlist, and found no difference. The final netlist is therefore
proved as a chain: sign-off ``equiv`` against the grade's synthesis (PASS
in ``g160_whole2``) and the checker's proof of that synthesis against the RTL. Sign-off
``rtl`` passed, with 538 of 18,454 compare points resting on random cycles.

Not run: scan capture and fault coverage, as for the releases; the
density deck on the grade's GDS.
