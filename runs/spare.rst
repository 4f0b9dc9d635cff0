Spare cells on release 1.2 (spare1)
===================================

The layout ``spare1`` is release 1.2's routed layout (``eco_raw``, DEF
SHA-256 starting ``6a209f655170``) with 69 clusters of spare cells added
by ``flow/eco_spare.tcl`` (``make spare-layout``, four threads). The plan
(``scripts/spare_plan.py``) takes 20 s, the script 10 s, and the whole stage
with the final report, GDS merge and metal fill about a minute. Its DEF
starts ``20a3d7cac55c`` and its GDS ``59df8ad96fcc``.

Plan and placement
------------------

The planner found 10,871 candidate centres with room for a cluster on the
sites that release 1.2 leaves to decap and filler cells. With the five
fixed clusters (the four lane capture boxes and the ring node) and the
cover at 175 um it kept 69 clusters: 4 at the capture boxes, 1 in the ring
node, 21 in the west part, 26 in the channels (7, 7, 5, 7) and 17 in the
east strip. The worst distance from a cell of the function to the nearest
planned centre is 172.4 um. On the placed spares the worst distance by
kind is:

.. list-table::
   :header-rows: 1

   * - kind
     - worst (um)
     - kind
     - worst (um)
   * - ``flop``
     - 177.1
     - ``mux``
     - 172.7
   * - ``diode``
     - 176.6
     - ``delay``
     - 172.8
   * - ``aoi``
     - 175.9
     - ``xor``
     - 171.4
   * - ``inv``
     - 174.5
     - ``nand``
     - 169.1
   * - ``oai``
     - 173.5
     - ``xnor``
     - 168.5
   * - ``nor``
     - 166.5
     - ``buf``
     - 166.2

So the placed offsets add at most 4.7 um to the planned 172.4 um, well
inside the 25 um kept for them. The worst cells are ties, hold buffers and
rebuffers around bank 2. Cluster boxes are 21.1 to 50.4 um wide and 22.7 to
52.9 um tall (medians 35.0 and 30.2 um). The map with every cluster's box
and nets is ``spare/spare_map.txt``.

The script lifted the 111,038 decap and filler cells, placed the 1,932
spares and ties, and put back 108,208 of the lifted cells. 2,830 gave their
sites to spares, and 1,107 new ones (``SPARE_FILLER_*``) fill what the
spares left of those sites. No cell of release 1.2 moved. The 414 tie nets
were routed incrementally, and the router rewired 277 nets of the release
where the spares' pins and internal Metal1 stood in the way of its wires
(counted by comparing the two DEFs net by net). Its DRC report is empty.

Sign-off
--------

``spare_try1`` (``--only structure,frozen,goals,slack,electrical``) found
that sign-off counts 1,725 added cells, not the 1,932 of the plan::

   fail cells_added/min: 1725 (at least 1932)

The difference is 69 x 3: each cluster's two diodes and its tiehi have no
signal connection, and the count leaves them out. The goal now holds the
count that sign-off makes, 69 x 25 = 1,725. Every other check of that run
passed, and ``frozen`` counted 691 nets rerouted, the 414 new tie nets and
the 277 rewired ones.

``spare_whole2`` (``--record``, commit ``e271616``, with the hand-off views
held by ``rebuilt``) ended SIGNOFF PASS with 31 checks and wrote the
figures of ``pwlc_spare`` to ``signoff.csv``. Its output is
``spare_whole2_signoff.txt``.

``spare_whole1`` (commit ``377e9f5``, no hand-off views listed yet) ran every
check: 30 passed, ``record`` failed only because ``runs/signoff.csv`` had
no row for ``pwlc_spare`` yet, and ``rebuilt`` had nothing to judge. The
drc check took 25 minutes of the run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``raw_whole3``)
     - release 1.4 (``spare_whole1``, ``spare_whole2``)
   * - setup slack, func, slow
     - +0.521 ns
     - +0.520 ns
   * - hold slack, scan, fast
     - +0.052 ns
     - +0.052 ns
   * - power on the workload
     - 75.857 mW
     - 75.861 mW
   * - cell area
     - 661,039 um2
     - 688,706 um2
   * - cells added, moved, removed
     - 156, 0, 0
     - 1,725 (as counted), 0, 0
   * - nets rerouted
     - 356
     - 691
   * - wire length
     - 2,620,710 um
     - 2,631,100 um

Setup moved by 0.6 ps and hold by 1 fs, far inside the record's
tolerance of 0.143 ns, and power by 0.005%, inside the 1% of the plan. The
spares drive nothing and are tied, so they add only leakage.

Own checks
----------

``make spare-own-checks`` on ``spare1`` passed 28 of 28: the release's own
checks with their bad inputs, the abstract against release 1.2's and the
spare check with its two bad inputs. The floorplan check first broke on
the 138 spare flops, whose scan enable is tied low, so the scan and
floorplan rules now count a spare flop apart while its clock and scan
enable are tied low, and treat it as a flop of the function once a fix
has clocked it (design review N2, with a bad input of its own).

.. list-table::
   :header-rows: 1

   * - check
     - ``spare1``
   * - scan
     - 13 chains (4 x 121, 208, core 576 to 580), 5,308 flops of the
       function each on one chain, 138 spare flops on none, all chains
       shift
   * - reset simulation
     - control outputs known after reset on seeds 1 to 4
   * - lane spread, fclk insertion
     - 16 to 50 ps slow, 6 to 23 ps fast; up to 0.878 ns
   * - ``core_clk`` insertion, skew
     - 1.847 ns, 0.542 ns slow (4,632 sinks; the spare flops are none)
   * - utilization
     - 52.8% (release 1.2: 51.8%)
   * - cells placed without ties and fill
     - 38,421 (36,972 + 1,449 spares), ties 3,298, fill 109,315
   * - abstract
     - byte for byte release 1.2's ``handoff/raw/pwlc.lef``
   * - spare check
     - every rule holds, reach 166.2 to 177.1 um; without ``spare_19``
       624 cells lose their ``xor`` within 200 um, and ``spare_19_nand0/Y``
       on a net fails the open-output rule

The spare map also shows two things a fix must plan for. The core reset
has only five copies, all beside the reset unit, so it is up to 2.6 mm
from a cluster, while a copy of the datapath reset with room is within
478 um of every cluster. And a lane's free-running clock leaves lie with
its FIFO, so the nearest one with room is 511, 204, 97 and 446 um from the
clusters at the capture boxes of lanes 0 to 3; the capture leaves, which
are near, are left out because a new pin there would skew the capture.

Not checked
-----------

The density deck passed every rule but the whole-chip ``TM2.c`` on the
spare layout's GDS (``spare_density1``, ``density_fill.rst``). No metal-only fix
has been made through the spares yet, so the antenna and fanout margins of
a real fix are untried. The spare map lists the nets with room but not
their clock arrivals, which a fix must time.
