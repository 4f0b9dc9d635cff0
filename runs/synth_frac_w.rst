Synthesis cell counts against FRAC_W
====================================

The plan sizes pwlc at about 31,000 cells as placed and lets the first
synthesis of the whole design choose ``FRAC_W`` between 5 and 8. The kit's
usual growth from synthesis to a placed and repaired layout is 15 to 20%,
so the aim was a netlist of about 26,000 cells.

We synthesized the full RTL at each allowed width with the project's own
script, at the slow corner against the functional constraints:

.. code-block:: text

   make synth-sweep

Tools: synthesis 0.19.0 (source 058d8684d804), with the IHP SG13G2 standard
cells of the flow's platform and the PDK's ``RM_IHPSG13_2P_256x32_c2_bm_bist``
view. Each width writes its netlist and reports to ``build/syn/frac_w_N/``.

Results
-------

Cells count every instance, the eight SRAMs and 32 clock gates included.
Logic is cells less buffers, ties and macros. Cell area leaves out the SRAMs
(8 x 96,267 um2). Slack is the one that synthesis gives by its own estimate
of the placed wires and clock tree.

.. list-table::
   :header-rows: 1

   * - FRAC_W
     - cells
     - logic
     - flip-flops
     - cell area (um2)
     - placed, +15 to 20%
     - placed, +24%
     - estimated slack (ns)
   * - 5
     - 33,955
     - 32,983
     - 5,850
     - 551,086
     - 39,000 to 40,700
     - 42,100
     - +0.08
   * - 6
     - 36,224
     - 35,297
     - 5,980
     - 578,054
     - 41,700 to 43,500
     - 44,900
     - +0.09
   * - 7
     - 38,217
     - 37,318
     - 6,118
     - 602,040
     - 43,900 to 45,900
     - 47,400
     - +0.04
   * - 8
     - 40,827
     - 40,034
     - 6,248
     - 631,788
     - 47,000 to 49,000
     - 50,600
     - +0.04

The +24% column is measured. A first placement of an earlier ``FRAC_W = 7``
netlist (38,254 cells) held 47,524 cells before the clock tree and hold
repair. 3,757 of the added cells are tie cells. They hold the scan inputs
low until the chains are stitched, and the reset pins of flops without a
reset high, where synthesis had served each kind from one shared tie.

Every width meets the clock by the synthesis estimate, because synthesis
spends spare time on area and lands just inside the period. The report of
the ten worst endpoints, with ideal clocks and wire loads by fan-out alone,
reads -0.98 to -1.17 ns at every width. Those endpoints lie in the updater
(``corner_00``, ``base``, ``mq``, the sine interpolation) and, at
``FRAC_W = 7``, in the interpolators' gain stage (``gain_hi_10``).

No width reaches the plan. ``FRAC_W = 5`` comes nearest, at about 39,000 to
42,000 placed cells, which is still 26 to 36% over. The cell area at
``FRAC_W = 7`` (0.60 mm2) matches the plan's estimate, so the excess lies in
the count of small cells rather than in the area, and the outline holds for
either width.

Where the cells are
-------------------

A second run with the hierarchy kept shows where the count goes. The four
instances of each unit are added up.

.. list-table::
   :header-rows: 1

   * - unit
     - FRAC_W = 5
     - FRAC_W = 7
   * - interpolators
     - 11,691
     - 15,426
   * - banks
     - 9,483
     - 9,440
   * - updater with its sine table
     - 9,485
     - 9,922
   * - lanes
     - 1,204
     - 1,211
   * - ring node
     - 1,120
     - 1,132
   * - indexers
     - 420
     - 438
   * - alignment, resets, wrappers, top
     - 298
     - 354

The updater takes about twice its budget of 5,000 cells. The interpolators
are the only unit that moves much with ``FRAC_W``, about 1,870 cells for
each step of the width.

What was not checked
--------------------

The +24% growth comes from one placement, before the clock tree, hold
repair and routing, of a netlist a few RTL edits older than the sweep. The
counts move with every RTL change.

After the bank change
---------------------

The banks were later made smaller (run ``place_banks``), which took the
whole block at ``FRAC_W = 5`` from 33,955 to 31,825 synthesized cells and
38,216 placed instances. The widths above 5 add the same cells as before,
so 5 is still the width nearest the plan.
