Release 1.7.1: the two mends laid out (lp2_4 to lp2_6)
=======================================================

Release 1.7's RTL broke two rules of the interface specification. A bank
kept the first update request that reached it during a fill in its one
waiting slot and dropped the next ones, each a one-cycle pulse, so a fill
with ``cal_en`` set in the next frame left one update of about 13 in the
tables of each phase. The ring node decoded ``TBL_CMD`` on bits 2:0 alone,
so 0x000C started a fill. ``lp2/06`` drops every request that reaches a
bank while it runs a fill, ``lp2/07`` starts an access only with bits 15:9
and 7:3 zero, and ``lp2/08`` adds the bench tests ``fill_updates`` and
``tbl_cmd_reserved``. Two crossing waivers of every release's
configuration got reasons that hold for the design.

We laid the mended netlist out anew rather than by an ECO on ``lp2_3``'s
routed database. The command decode has no net of its own in the flat
netlist to cut into, and a full layout takes seven minutes on four threads.
``lp2_3`` itself rebuilt byte for byte from ``e4789dc`` (GDS SHA-256
starting ``ba056a0fc31a``), so the layouts below differ from it by the
netlist alone.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - sink clusters
     - ``core_clk`` tree (buffers, leaf buffers)
     - streaming the tone
     - clock network
     - setup, hold
     - run
   * - ``lp2_3`` (release 1.7)
     - 8
     - 888, 742
     - 99.041 mW
     - 12.673 mW
     - +0.624, +0.060 ns
     - ``lp2_whole1``
   * - ``lp2_4``
     - 8
     - 990, 829
     - 100.42 mW, over the limit of 100.14
     - 13.507 mW
     - +0.412, +0.052 ns
     - ``lp2_try2``
   * - ``lp2_5``
     - 10
     - 811, 714
     - 100.22 mW, over the limit
     - 13.476 mW
     - +0.496, +0.053 ns
     - ``lp2a_try``
   * - ``lp2_6`` (release 1.7.1)
     - 12
     - 846, 731
     - 99.020 mW
     - 12.332 mW
     - +0.426, +0.052 ns
     - ``lp2c_try``, ``lp2_whole2``

The mend adds 44 cells to synthesis (33,776 against 33,732 in the sign-off
count). Against ``lp2_3``, ``lp2_4`` drew 0.83 mW more in the clock network
and 0.52 mW more in logic, with the same registers and macros. The clock
network's power follows the sizes of the tree's cells more than their
number: ``lp2_5`` has the fewest buffers and the second highest power. We
take ``lp2_6`` for its measured power, 1.12 mW under the limit, and expect
another netlist to land anywhere in the 1.4 mW spread seen here.
``flow/config_lp2.mk`` holds the setting.

Sign-off
--------

``signoff run signoff/pwlc_lp2.toml --record`` (``lp2_whole2``) passed 29
checks on ``lp2_6`` and wrote its figures to ``signoff.csv``:

::

    FAIL  design       13 of 14 items passed, 3 s
            fail bench/runs: 14 runs (at most 12)
    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/spare/layout/pwlc.def
    figures: ... synth_cells=33776 ... power_mw=99.02 period_ns=7.1428 setup_slack_ns=0.4261 hold_slack_ns=0.052456
    SIGNOFF FAIL pwlc_lp2 (not signed off): 29 passed; failed: design, frozen; not applicable: levels, faults, record

The two new tests had runs of their own, two over the twelve that the
sign-off allows. They now follow ``table`` and ``ring`` in those runs, and
release 1.4's layout was not yet built in that build folder. Both were
mended before the release run, which ended SIGNOFF PASS with 32 checks
(``release36`` on ``9b74851``, from a clean clone):

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pwlc_lp2: 32 passed; not applicable: levels, faults

The partial runs on ``lp2_6`` passed 5 of 5 each: 97.404 mW streaming
``cal_edges`` (``lp2_peak2``, at most 98.51 mW) and 42.901 mW over the
whole run (``lp2_wholerun2``, at most 47.44 mW). ``lp2_frozen2`` held
``lp2_6`` to release 1.4's abstract, rebuilt from ``e4789dc`` byte for byte
(GDS SHA-256 starting ``59df8ad96fcc``).

.. list-table::
   :header-rows: 1

   * - group, mW (tone / ``cal_edges``)
     - release 1.7 (``lp2_3``)
     - release 1.7.1 (``lp2_6``)
   * - clock network and gates
     - 12.673 / 12.658
     - 12.332 / 12.316
   * - registers
     - 35.895 / 35.611
     - 35.899 / 35.612
   * - combinational logic
     - 17.249 / 17.291
     - 17.558 / 17.730
   * - macro port A (estimate)
     - 29.744 / 28.051
     - 29.750 / 28.056
   * - macro port B (estimate)
     - 3.406 / 3.614
     - 3.407 / 3.614
   * - total
     - 99.041 / 97.301
     - 99.020 / 97.404

Layout checks
-------------

``make lp2-own-checks`` passed 33 of 35 on ``lp2_6`` at ``9b74851`` and
35 of 35 at ``05841d6`` (records in ``lp2/``):

- ``core_clk``: 4,867 sinks, insertion 1.281 to 1.847 ns and skew 0.566 ns
  at the slow corner, 0.593 to 0.888 ns and 0.295 ns at the fast one
  (limits 2.7 and 0.6 ns).
- Gating: 255 gates, worst setup 3.091 ns (slow) and hold 0.247 ns (fast)
  in both modes.
- Lanes: capture spread 17 to 60 ps slow and 7 to 29 ps fast, ``fclk``
  insertion 0.645 to 0.791 ns slow.
- Utilization 54.8%. Spares: 68 clusters, worst planned reach 173.2 um.
- Scan: 13 chains, every flop on one and every chain shifts; reset known
  after reset on 4 seeds; Liberty check within its known differences.

At ``9b74851`` two checks failed:

::

    SCAN u_ring.ctrl_dp_reset$_DFFE_PP0P_.Q toggled 354 times (while shifting zeros 0, ones 1, alternating 113, random 240)
    SCAN FAIL: the datapath reset bit toggled too rarely to test the blocking
    FAIL scan slow alone: setup slack 13.5493 ns with the hand-off constraints, 13.5246 ns with the source, +0.0247 ns off
    FAIL func fast alone: hold_to_outputs slack 0.1524 ns with the hand-off constraints, 0.1468 ns with the source, +0.0056 ns off

The scan shift bench, a locked file, counts the dp_reset bit's toggles from
the moment each pattern enters ``scan_in``, and ``ctrl_dp_reset`` lies deep
in ``lp2_6``'s ring chain, so the alternating pattern reaches it 121 cycles
late and it toggles 113 times against the 117 asked; over the four
patterns it toggles 354 times and the lane reset synchronizers see no
reset. The hand-off constraints count the port budgets from one
``core_clk`` register for all three corners, and the tree's arrivals fall
in two groups with no register near the mean: the hand-off's register lies
19, 16 and 12 ps before the mean at the slow, typical and fast corners,
where sign-off picks one within 3 to 7 ps at each corner alone. Slacks
under the hand-off constraints are up to 25 ps apart from sign-off's, where
5 ps is allowed. Both follow from the layout, and neither is a fault of
the design.

Both are mended at ``05841d6`` without a new layout. The locked copy of the
scan shift bench now shifts its count windows by the probe's position from
``scan_in`` and stops when the probe is off the ring chain, and the rules
check writes that chain and position into ``chains.svh`` again. The hand-off
constraints of ``lp2_6`` take corrected references (``HANDOFF_REFERENCE=
corrected`` in ``tools/lp2.mk``). A first try moved each delay by the
distance of the reference's midpoint from the mean alone, and left slacks up
to 8.4 ps apart, since gated and free branches spread early and late
arrivals differently (6.5 ps at the typical corner on the scan path from
``scan_en``). The script now finds sign-off's register at each corner and
takes the register whose early and late arrivals keep the most nearly
constant distance from its, moving ``-max`` delays by the late distance and
``-min`` delays by the early one:

::

    HANDOFF func core_clk corrected reference u_bank3.upd_delta_q[1][29]$_DFFE_PP_/CLK, early +0.0291 ns and late +0.0321 ns, then off by 0.0001 0.0001 -0.0004 -0.0005 0.0004 0.0004 ns (early and late at slow typ fast)
    SCAN u_ring.ctrl_dp_reset$_DFFE_PP0P_.Q toggled 354 times (while shifting zeros 0, ones 1, alternating 234, random 119)
    hand-off constraints: no warning, slacks within 0.005 ns of the source's corner by corner (at most 0.0005 ns off), and within 0.0005 ns of themselves with every corner in one session

.. list-table::
   :header-rows: 1

   * - check on ``lp2_6``
     - limit
     - ``9b74851``
     - ``05841d6``
   * - datapath reset bit, toggles in the alternating pattern
     - at least 117
     - 113
     - 234
   * - datapath reset bit, toggles in the random pattern
     - at least 29
     - 240
     - 119
   * - hand-off slacks against sign-off's, worst
     - 5 ps
     - 24.7 ps (scan setup, slow)
     - 0.5 ps
   * - own checks
     - all
     - 33 of 35
     - 35 of 35

With the new bench the shift simulation passes on every release's layout,
and its bad inputs fail, with two more: a chain description with the bit on
chain 5 stops the bench, and one with the bit past the end of the shift
fails the bound. Alternating and random toggles: releases 1.1 231 and 118,
1.2, 1.3 and 1.4 232 and 117, 1.5 and 1.6 234 and 119. The other
releases' hand-off constraints keep the register nearest the mean and come
out byte for byte as committed (release 1.1 checked, within 1.8 ps as
before). ``release37``, a release run of ``05841d6`` from a clean clone,
ended SIGNOFF PASS with the same 32 checks and figures as ``release36``.

Function
--------

``fill_updates`` and ``tbl_cmd_reserved`` pass on release 1.7.1's copy
and fail with their own messages on copies without ``lp2/06`` and without
``lp2/07`` (``make lp2-mend-tests``, ``lp2-mend-tests-bad``). Without the
bank mend every phase holds no contiguous run of its samples, and without
the decode mend 13 of the 16 values start an access. ``make lp2-lockstep``
passed 43 of 43 runs in each simulator against release 1.5's RTL. Its runs
never set ``cal_en`` during a fill nor write a reserved ``TBL_CMD`` value,
so they see no difference. The bank lockstep bench gives release 1.5's bank
no request where release 1.7.1's rule drops it. It passed 8 seeds of
1,000,000 cycles, and its 8 planted faults fail, the bank as it was among
them (``lp2_bank_fill_takes_update``).

Not done
--------

No ECO on ``lp2_3`` was tried. The layout setting was taken for its
measured power, not from a trend: the three mended layouts span 1.4 mW,
about the margin to the limit. The hand-off constraints' check is met by
corrected references, not by a clock tree whose branches scale alike; no
such tree was tried.
The updater's ungated registers (at most 0.28 mW) were not gated. No fresh
clone has rebuilt release 1.7.1; ``fresh9`` rebuilt and signed off
releases 1.1 to 1.6 with the new waiver reasons, every one SIGNOFF PASS.
