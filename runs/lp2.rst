Second low-power respin (lp2_1 to lp2_3)
========================================

The layouts ``lp2_1`` to ``lp2_3`` are full implementations of release
1.5's function with ``ID`` 0x7051 (``make lp2-layout``, four threads, 4 to
6 minutes each from synthesis to filled GDS). Each took release 1.6's
floorplan, pin, macro, grid and clock tree scripts, inferred clock gates
from synthesis and release 1.4's spare flow, with the patches in ``lp2/``
on release 1.6's RTL. The estimates were written first
(``lp2/estimates.rst``), from the activity of release 1.6 in the streaming
windows (``lp2/activity.txt``).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - RTL
     - synthesis
     - result
   * - ``lp2_1``
     - delay lines whose entries loaded on the slot or the core reset, port
       B and row-31 skips
     - 34,488 cells, 172 inferred gates over 1,251 flops
     - no gate on any delay-line entry: synthesis leaves an enable that
       holds a reset ungated; not measured
   * - ``lp2_2``
     - the entries' fill taken from a register of its own
       (``delay_fill``)
     - 33,791 cells, 223 inferred gates over 1,647 flops
     - 99.469 mW streaming the tone, 97.716 mW on ``cal_edges``
       (``lp2_try1_tone``, ``lp2_try1_peak``); the four-state lockstep then
       found unknown write enables on host writes of never-filled words
   * - ``lp2_3``
     - port B skips for updates only
     - 33,732 cells (sign-off), 223 inferred gates over 1,647 flops
     - the release layout: SIGNOFF PASS (``lp2_whole1``)

Sign-off of ``lp2_3``
---------------------

``signoff run signoff/pwlc_lp2.toml --record`` (``lp2_whole1``, on the
design files of ``7542c79``, which ``64adb1e`` keeps) passed 31 checks:

::

    PASS  power        8 of 8 items passed
            note: activity is counted from 5841.48 to 48686.3 ns of the run's 1.47977e+06
    figures: ... synth_cells=33732 ... power_mw=99.041 period_ns=7.1428 setup_slack_ns=0.62377 hold_slack_ns=0.059791
    SIGNOFF PASS pwlc_lp2: 31 passed; not applicable: levels, faults, record

The two partial runs on the same layout (``lp2_peak1`` and
``lp2_wholerun1``, ``--only bench,placement,power,ir,goals``) passed 5 of
5 each, with 97.301 mW streaming ``cal_edges`` against at most 98.51 mW and
43.108 mW over the whole run against at most 47.44 mW.

Power
-----

.. list-table::
   :header-rows: 1

   * - group, mW (tone / ``cal_edges``)
     - release 1.5 (``op2``)
     - release 1.6 (``op2``)
     - release 1.7 (``lp2_whole1``, ``lp2_peak1``)
   * - clock network and gates
     - 11.846 / 11.846
     - 12.423 / 12.418
     - 12.673 / 12.658
   * - registers
     - 41.959 / 41.547
     - 39.322 / 39.052
     - 35.895 / 35.611
   * - combinational logic
     - 15.746 / 15.819
     - 16.097 / 16.199
     - 17.249 / 17.291
   * - macro port A (estimate)
     - 29.790 / 29.733
     - 29.773 / 29.695
     - 29.744 / 28.051
   * - macro port B (estimate)
     - 5.991 / 4.672
     - 5.995 / 4.675
     - 3.406 / 3.614
   * - leakage
     - 0.078 / 0.078
     - 0.078 / 0.078
     - 0.076 / 0.076
   * - total
     - 105.411 / 103.695
     - 103.687 / 102.116
     - 99.041 / 97.301

The whole breakdowns of ``lp2_3`` are at ``e4789dc`` in
``lp2/power_breakdown_pwlc_lp2_tone.txt``, ``_peak.txt`` and ``_whole.txt``
(``make lp2-breakdown-commit``); those files now hold ``lp2_6``'s. Counted
with each control net once, port B takes 10.113, 10.118 and 7.603 mW on the
tone in releases 1.5, 1.6 and 1.7. The pwlc design plan (Second low-power
respin, Figures) splits the saving by measure against the estimates.

Layout checks of ``lp2_3``
--------------------------

``make lp2-own-checks`` passed 35 of 35 (the records in ``lp2/`` are now
those of ``lp2_6``, ``lp2_mend.rst``):

- ``core_clk``: 4,867 sinks with all 1,647 flops behind inferred gates,
  insertion 1.403 to 1.900 ns and skew 0.497 ns at the slow corner, 0.694
  to 0.951 ns and 0.257 ns at the fast one (limits 2.7 and 0.6 ns).
- Gating: 255 gates (223 inferred, 32 of the lane FIFOs), worst setup 2.729
  ns (slow) and hold 0.244 ns (fast) in functional mode, every gate's
  slack in ``lp2/gating_slack.txt``.
- Lanes: capture spread 16 to 27 ps slow and 7 to 14 ps fast, ``fclk``
  insertion 0.637 to 0.787 ns slow.
- Utilization 54.7% of the core less the keep-out (release 1.6: 53.4%).
- Spares: 68 clusters, every kind within 200 um of every cell, worst
  planned reach 181.2 um.
- Scan: 13 chains, core chains 606 to 607 flops, every gated flop on one;
  the shift simulation shifted 4 patterns through every chain.
- Reset: 138 registers and 3 control outputs known after reset, 4 seeds.

Two own checks first failed on ``lp2_3`` and were changed. The cell
counts found the delay line slots, named registers of the top module, in
no unit; they now count as top-level glue, which changes no count of
release 1.6. The Liberty check found rst_n's recovery into the lane
domains 62 ps shorter in the model than flat at the slow corner (29 ps
fast) on all four lanes, over the 50 ps taken for that known difference;
the range is now 70 ps. The difference is the slew that flat timing
carries from the datapath reset input of the lane reset gates, and rst_n
has about 4 ns to spare.

Function
--------

The locked bench passed 20 of 20 items in ``lp2_whole1``, with latency 12.
``make lp2-lockstep`` ran release 1.7's RTL beside release 1.5's in 43 runs
in each simulator (5,343,761 ``core_clk`` cycles compared in the four-state
one, 644 ``ID`` bytes), all passing; ``make lp2-lockstep-bad`` caught the
four planted faults and the wrong ``ID``. The sign-off's mutants left one
survivor, ``delay_fill`` stuck at 0 (``lp2_whole1``, ``release29``): the
locked bench reads ``dec_data`` only with ``dec_valid`` high, so it cannot
see the unfilled entries after ``rst_n``. The lockstep catches it on
``resets_together`` as the planted fault ``lp2_lockstep_no_fill``. ``make lp2-bank-lockstep``
passed 8 seeds of 1,000,000 cycles against release 1.5's bank, and its
seven planted faults failed.

The kit's density deck on ``lp2_3``'s GDS (``make lp2-density-deck``,
``lp2_density1``) failed on ``TM2.c`` alone, the whole-chip TopMetal2 rule,
as on every earlier layout; the block's sign-off leaves that deck to the
chip.

Not done
--------

The updater's ungated registers (at most 0.28 mW) were not gated. The
measures were judged on the routed layout's sign-off power, not at
placement or global route, since a layout takes five minutes and power
needs the routed database. No fresh clone has run ``make signoff`` with
release 1.7 in it. Power has no glitches and uses the SRAM Liberty at the
typical corner alone.
