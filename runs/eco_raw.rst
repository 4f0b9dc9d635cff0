Raw output ECO (eco_raw)
========================

The ECO layout ``eco_raw`` is ``route3``, the routed and filled layout of
release 1.1, edited by ``flow/eco_raw.tcl`` (``make eco-layout``) to add
``CTRL.raw``. The script runs in under ten seconds on four threads, and the
whole stage with the final report, GDS merge and metal fill in under a
minute. Its netlist was proved equal to an independent synthesis of the
patched RTL by the release's script (sign-off ``equiv``). Sign-off ``rtl``
compared it with the patched RTL as well, but that is a proof for only part
of the points: in ``raw_whole3``, 545 of 18,454 compare points (in the
interpolators' amplitude products, such as ``u_interp0.amp_g_hi_8``) rest on
20,000 random cycles.

Cells added
-----------

.. list-table::
   :header-rows: 1

   * - cells
     - plan's estimate
     - ``eco_raw``
   * - ring: ``CTRL.raw``, address decode, write select and mux, read term
       and OR into ``out_data[3]``, a buffer that makes room on
       ``position[1]``
     - 12
     - 13
   * - synchronizer
     - 2
     - 2
   * - interpolators: flag and its clear gate, 4 each
     - 8
     - 8
   * - gates on the edge-9 offset and gain, 26 each
     - 104
     - 104
   * - flag buffers
     - 16
     - 12
   * - flag through edges 10 to 12 with clear gates, gate on the updater's
       enable
     - 7
     - 7
   * - repair buffers on the new nets, leaf clock buffers, scan buffers
     - up to 51
     - 10 (8 repair, 2 scan), no leaf buffer
   * - total
     - at most 200
     - 156

By kind: 10 scan flip-flops (6 ``sdfrbpq_1``, 4 ``sdfrbpq_2`` after
repair), 109 ``nor2b`` (95 of size 1, 14 of size 2), 3 ``and2``, 2 ``and3``,
2 ``and4``, 2 ``nor3``, 1 ``nor4``, 1 ``mux2``, 1 ``or2``, 6 inverters and
19 buffers (counted from the DEF of ``raw_whole3`` against ``route3``). The repair sized the new cells and replaced four of the
script's sixteen flag buffers with larger ones on fewer nets.

Sign-off ``frozen`` on the final ECO layout (run ``raw_whole3``) counted
156 cells added, none removed, resized or moved, and 356 nets rerouted. The
new cells took the sites of 283 of the 111,021 decap and filler cells. Every
other decap and filler cell went back under its own name and place, and 300
new ones fill what the new cells left of the freed sites. Each new flip-flop went onto an
existing clock leaf with room under the fanout limit of 8, so the only
exceptions of ``frozen`` are the ten flip-flops as new clock sinks.

Timing and checks
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route3`` (``whole6``)
     - ``eco_raw`` (``raw_whole3``)
   * - setup slack, func, slow
     - +0.5274 ns
     - +0.52058 ns
   * - hold slack, scan, fast
     - +0.052454 ns
     - +0.052454 ns
   * - power on the workload
     - 75.776 mW
     - 75.857 mW
   * - cell area without fill
     - 658,979 um2
     - 661,039 um2
   * - synthesized cells (``make synth``, ``make eco-synth``)
     - 31,786
     - 32,601, the patched RTL by the release's script

The first whole run, ``raw_whole1``, passed 30 checks, DRC and LVS among
them. ``rebuilt`` and
``record`` failed only because the ECO's hand-off views were not yet
committed and ``runs/signoff.csv`` had no ``pwlc_raw`` rows. With the
existing ten bench runs, ``mutants`` passed but printed one survivor in the
new ``CTRL.raw`` write logic, which the new bench runs were written to kill.
With the bench patch (runs ``raw`` and ``raw_resets``) and the hand-off
views committed, ``raw_whole2`` (``--record``) ended SIGNOFF PASS with 31
checks passed, mutants 30 of 30 and 20 of 20 caught with no survivor, and
wrote the ECO's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 135 s
           note: clock_tree: frozen.except allows 10 changes
   PASS  equiv        6 of 6 items passed, 388 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... power_mw=75.858 period_ns=7.1428 setup_slack_ns=0.52415 hold_slack_ns=0.052454 ...

What failed on the way
----------------------

The first layout of the script (``eco1``) routed, but sign-off found four
faults in it.

* 224 nets had "no or partial parasitics". The new nets and gates had been
  named with plain brackets (``applied_g[0]``), which the database takes as
  bus bits, while every name of the release holds escaped brackets. The
  timer then could not match the extracted nets to the netlist. New bus
  bits now get escaped brackets, and gates get names without brackets.
* An instance and a net shared a name (``u_ring.raw_address_high``), which
  stopped the netlist reader of sign-off. The ring's gates were renamed.
* Setup failed by 1.91 ns from ``y_raw`` to the updater's request
  register, ``y_raw`` drove 317.6 fF against a limit of 300, the new enable
  gate gave a slew of 3.11 ns, and ``position[1]`` reached a fanout of 10.
  The flag chain had stood beside phase 0's ``y_valid`` in the east strip
  and the gate beside the ``cal_en`` synchronizer in the ring node, so two
  nets crossed the die. The gate now stands beside the three gates that
  ``cal_en`` feeds in the updater, and the flag is registered in stripe 0's
  channel, west of the macro column and beside the gate. A repair of the
  new nets with every release cell and net held sizes and buffers them. A
  buffer takes two of ``position[1]``'s sinks to make room.
* With the repair in, 25 filler cells of the release moved, because the
  repair makes room for its cells in the rows. The script now lifts the
  fill before the repair and checks every release cell's place at the end,
  and stops if one has moved.

* The own scan check of the first recorded layout found chains 11 and 12
  broken at ``value_g_9[3]`` of phases 1 and 2. There the next flop's scan
  input hung on a fanout buffer of the register's output, and the cut had
  moved that buffer behind the new gate. The script now gives such a scan
  input a buffer of its own from the register. The layout then added 156
  cells, took 283 fill sites and rerouted 356 nets, and its record run
  ``raw_whole3`` ended SIGNOFF PASS with 31 checks (setup +0.521 ns, hold
  +0.052 ns). The figures in the tables above are those of ``raw_whole3``,
  and the cells by kind those of the same layout.

Not run with release 1.2 itself: a whole ``make signoff`` from a fresh
clone (run later, as ``fresh3``, and recorded in ``runs/README.rst``). Not
decided: the direct eqcheck proof of the edited netlist, which stayed
undecided in 30 minutes (the chain through the patched synthesis is proved
instead).
