Low-power respin (lp1 to lp3)
=============================

The layouts ``lp1`` to ``lp3`` are full implementations of release 1.5's
function with ``ID`` 0x7041 (``make lp-layout``, four threads, about six
minutes each from synthesis to filled GDS). Each took the release's
floorplan, pin, macro and grid scripts, inferred clock gates from
synthesis and release 1.4's spare flow on the routed database.

Every power figure in this record is over the whole workload run
(1,479.769 us), which is mostly table read-back over the ring. The power in
operation, over the bench's streaming window alone, is in
``operating_power.rst`` (release 1.6.1, run ``op2``): streaming the
calibration tone, ``lp3`` draws 103.687 mW against ``metal2``'s 105.411 mW,
1.6% less.

Breakdown before the change
---------------------------

``make power-breakdown`` split release 1.5's sign-off figure (``metal_whole2``,
75.864 mW) by group and unit; the full table is
``power_breakdown_metal2.txt``. The ranking the measures followed:

.. list-table::
   :header-rows: 1

   * - rank
     - group
     - mW
     - measure
   * - 1
     - registers
     - 30.197
     - clock gates inferred by synthesis
   * - 2
     - macro port A (estimate)
     - 29.163
     - port A reads only where the word may have changed
   * - 3
     - clock network
     - 11.845
     - none of its own (it follows the gates)
   * - 4
     - combinational logic
     - 4.566
     - power recovery by sizing after routing
   * - 5
     - leakage
     - 0.078
     - none
   * - 6
     - macro port B (estimate)
     - 0.016
     - none (about 0.37 mW when each control net is counted once)

Port A comes second by a few tenths of a milliwatt, but a single patch
takes most of it, where the registers need gates on many groups, so it was
taken first.

Runs
----

``lp1`` (commit ``0d274ba``) was signed off by ``lp_whole1`` (``--record``).
It failed two checks. ``electrical`` found the fclk1 pin buffer driving 10
loads at every corner::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst fclk1_pin_buffer19307/X 10 (at most 8)

This is the fault the 160 MHz grade met in ``g160_route1``, and the same
split (``flow/lp/cts_post.tcl``) mends it. ``rebuilt`` found no committed
hand-off views yet. Power was 44.407 mW, but with ``A_REN`` tied to
``A_MEN`` the power tool took a read's probability as the square of
``A_MEN``'s duty, so the macros showed 0.364 mW. From ``lp2`` on ``A_REN``
stays high. The review of the plan (R2) asked for the port A read register
to keep its word between reads, which ``lp2`` has.

``lp2`` (working tree after ``0d274ba``, not committed) was signed off by
``lp_whole2``, which was stopped after ``power``
once ``slack`` had failed::

    fail setup/func/slow_1p08V_125C: -0.053765 ns (at least 0), u_bank1.upd_pend$_DFF_P_/Q to u_reset.dp_reset$_SDFF_PP1_/D

The post-route recovery had sized the drivers of the long wires on this
path down to slews of 1.4 to 1.6 ns (``nor4_1`` on 60 fF, ``buf_1`` on
218 fF), which sign-off timed about 0.5 ns slower than the router's repair
did (0.475 ns there). Its power was 44.976 mW, with the macros at 3.192 mW.

``lp3``, built from the files of ``544acab``, keeps every transition under
0.5 ns during recovery. The repair then gave up no slack (0.706 ns before and after in
its own view). ``lp_whole3`` (``--record``) ended::

    figures: ... power_mw=45.184 period_ns=7.1428 setup_slack_ns=0.65958 hold_slack_ns=0.054694 ...
    SIGNOFF PASS pwlc_lp: 31 passed; not applicable: levels, faults, record

``release21`` is the release run on ``544acab``.

Before and after
----------------

From ``power_breakdown_metal2.txt`` and ``power_breakdown_lp3.txt``:

.. list-table::
   :header-rows: 1

   * - group or unit
     - release 1.5 (mW)
     - release 1.6 (mW)
   * - registers
     - 30.197
     - 25.774
   * - clock network with its gates
     - 11.845
     - 11.802
   * - combinational logic
     - 4.566
     - 4.341
   * - macro port A (estimate)
     - 29.163
     - 3.175
   * - macro port B (estimate)
     - 0.016
     - 0.016
   * - leakage
     - 0.078
     - 0.077
   * - total
     - 75.864
     - 45.184
   * - banks
     - 43.973
     - 14.173
   * - interpolators
     - 16.116
     - 16.278
   * - updater
     - 9.378
     - 8.377
   * - lanes
     - 3.242
     - 3.225
   * - indexers
     - 1.789
     - 1.809
   * - ring, alignment, reset
     - 1.292
     - 1.254

Port A saved 25.99 mW and the clock gates 4.47 mW. The tree builder placed
balancing delay above the gates, so the clock network kept its power
(1,241 tree cells on ``lp3`` against 963 on ``metal2``) and the gates'
saving is in the flops' clock pins. Sizing saved nothing that shows.

Checks on lp3
-------------

The own checks (``make lp-own-checks``) and their figures are in ``lp/``:
the clock tree (``core_clk`` insertion 1.355 ns and skew 0.415 ns at the
slow corner over all 4,712 sinks, the 987 flops behind inferred gates among
them), the lane timing sheet, the gating check of the synthesis (136
inferred gates for 987 flops, 6 to 8 each), the gating slack of all 168
gates (worst setup 2.489 ns and hold 0.227 ns, both modes, both corners)
and the cell counts. The bank lockstep bench (``make lp-bank-lockstep``)
compared release 1.5's bank with the respin's over 8,000,000 cycles with no
mismatch, and failed on each of its three planted faults.

What was not checked
--------------------

The power figure has no glitch power and takes the SRAM Liberty at the
typical corner only; port B's figure is the product of two duties on one
net, as in release 1.5. The SRAM clock lead is reported, not limited, at
140 MHz. Under placement estimates four macros of ``lp3`` lead by -0.012 to
0.098 ns, and the extracted leads are 0.100 to 0.152 ns at the slow
corner. The planner needed 71 spare clusters, two more than release 1.4's
69. The respin alone was rebuilt from a fresh clone (``fresh7``, byte for
byte as ``lp3``); no single fresh-clone ``make signoff`` of releases 1.1 to
1.6 was run.
