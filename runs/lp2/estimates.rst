Estimates of the second low-power respin
========================================

We wrote these before building any of the measures. They start from
release 1.6's streaming breakdowns (``power_breakdown_pwlc_lp_tone.txt`` and
``_peak.txt`` in runs/operating, run ``op2``) and the activity counts of
release 1.6 in the same windows (``activity.txt``, ``make lp2-activity``). The
goal needs 3.55 mW on the tone (103.687 to at most 100.14 mW) and 3.61 mW on
``cal_edges`` (102.116 to at most 98.51 mW). Each new clock gate is charged
4.2 uW, the clock power of its pin and leaf wire at 140 MHz.

Delay lines
-----------

Every interpolator holds ``x`` for edges 3 to 9 (84 flops), ``fa`` for edges
3 to 7 (25) and ``fs`` for edges 3 to 5 (15), 124 flops a phase that load on
97% to 100% of the cycles at about half a toggle a bit (activity, Registers).
At the interpolators' mean register power, 9.72 uW a flop on the tone and
9.75 on ``cal_edges``, the 496 flops draw 4.82 and 4.84 mW. The index forms
``fa`` from the sample's low bits, so ``fa`` can be read from the ``x``
entries five edges back and its 25 flops go. ``x`` waits in 7 rotating
entries and ``fs`` in 3, one entry written a cycle, so each entry's clock
runs one cycle in 7 or 3.

.. list-table::
   :header-rows: 1

   * - term
     - tone, mW
     - cal_edges, mW
   * - shift registers today (496 flops)
     - 4.82
     - 4.84
   * - ``x`` entries, 336 flops at a seventh
     - 0.47
     - 0.47
   * - ``fs`` entries, 60 flops at a third
     - 0.19
     - 0.20
   * - 68 new gates (two for each 12-bit entry, one for each 5-bit one)
     - 0.29
     - 0.29
   * - read multiplexers (about 120 cells a phase)
     - 0.40
     - 0.40
   * - slot pointers (11 flops)
     - 0.07
     - 0.07
   * - leaf clock wire of the 428 sinks that leave the tree, at 2 uW
     - -0.86
     - -0.86
   * - saving
     - 4.26
     - 4.27

The leaf-wire term is the least certain, since the tree is rebuilt, so we
count half of it and expect about 3.8 mW on both inputs.

Port B write skips
------------------

In the tone's window every macro writes 1,086 words and 3,807 of all 8,688
writes leave their word unchanged (43.8%); on ``cal_edges`` 1,103 of 5,068
(21.8%). Both are over a fifth, so the measure stays. Every unchanged write
had all its deltas zero and none was unchanged by saturation. Writes are
about 1.6 mW of port B's 6.0 mW on the tone and 1.3 of 4.7 mW on
``cal_edges``.

.. list-table::
   :header-rows: 1

   * - term
     - tone, mW
     - cal_edges, mW
   * - writes left out
     - 0.70
     - 0.28
   * - 66 flops a bank for the old halves, loading once a request
     - 0.05
     - 0.05
   * - 36 new gates
     - 0.15
     - 0.15
   * - compare logic (three 16-bit compares a macro)
     - 0.10
     - 0.10
   * - saving
     - 0.40
     - -0.02

On ``cal_edges`` the measure costs about what it saves. Counted with each
control net once, port B's writes are about 2.7 mW on the tone, and the skip
would save about 1.2 mW there.

Port A at row 31
----------------

No sample reaches row 31 on the tone. On ``cal_edges`` 11.8%, 11.6%, 10.9%
and 10.7% of the phases' samples do, and each of those even reads is unused.
At 3.72 mW of port A a macro, the four even macros save 1.67 mW. The skip
needs one gate a bank in front of the memory enable and no register, since
the standing-address flag is cleared in place.

Updater registers
-----------------

The updater's registers that change on under a quarter of the cycles and
have no gate are ``phi`` (32 flops), ``random_state`` (32), ``base`` (28),
``chat`` (16), ``remaining`` (16), ``running`` and ``settled``. At 3.5 uW of
clock pin a flop over the cycles they hold, less 16 gates, they give at most
0.28 mW on both inputs. Synthesis leaves each ungated, since its enable holds
the datapath reset, so a gate would have to be instantiated.

Sum
---

.. list-table::
   :header-rows: 1

   * - measure
     - tone, mW
     - cal_edges, mW
   * - delay lines
     - 3.8
     - 3.8
   * - port B write skips
     - 0.40
     - -0.02
   * - port A at row 31
     - 0
     - 1.67
   * - updater registers, at most
     - 0.28
     - 0.28
   * - total
     - 4.5
     - 5.7
   * - needed
     - 3.55
     - 3.61

The delay lines alone carry the tone's goal, so the estimate rests on
them as the plan expected. No further register search was needed before
the layout, and the updater's registers come last.
