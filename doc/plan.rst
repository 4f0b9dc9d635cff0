pwlc design plan
================

pwlc is the piecewise-linear corrector of the 560 MS/s, 12-bit, four-way
interleaved digitizer, together with the four-lane source-synchronous capture
from the sub-converters. It is built as one flat block in IHP SG13G2 at
140 MHz, about 31,800 standard cells as synthesized (36,800 as placed) and
eight two-port SRAMs, and handed to chip integration as a hard partition:
GDS, abstract LEF, Liberty models, netlist, SPEF, constraints for both modes
and a lane timing sheet. What is seen at the ports and registers is specified in the
interface specification, which the reference model and the testbench
follow.

How it works
------------

Each sub-converter forwards its own 140 MHz clock ``fclkN`` with its 12-bit
lane. We capture each lane in its own clock domain right at the pins, find
the converter's sync marker, and write the words into an 8-entry FIFO.
Once every lane has its marker, all four FIFOs are read in the same
``core_clk`` cycle, so a core cycle holds the four phases of one instant.

For every sample we compute the amplitude row (32 rows) and the slope column
(16 columns, from the difference to the previous phase) with the fractions
inside the cell. Two SRAM reads per phase return the four corners of the
cell, because each word also holds the point's slope neighbour. The
interpolator blends offset and gain bilinearly and applies
``y = x + offset + gain * x``, giving a 14-bit result in quarter LSBs.

In the background the updater takes one output sample every fourth cycle,
compares it with a model of the calibration tone, and moves the four corner
points of that sample's cell by a least-squares step, through the SRAMs'
second port. The host loads and reads the tables through the register ring.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - ``u_lane0`` .. ``u_lane3``
     - ``pwlc_lane``
     - ``fclkN``, ``core_clk``
     - capture flops, marker detector, 8-entry FIFO with Gray pointers and
       entry clock gates, sample register
   * - ``u_align``
     - ``pwlc_align``
     - ``core_clk``
     - starts all FIFO reads in one cycle, flush and retry, sticky flags,
       latency counter
   * - ``u_index0`` .. ``u_index3``
     - ``pwlc_index``
     - ``core_clk``
     - row, column, fractions, macro addresses; ``u_index0`` holds the
       retiming register for phase 3's previous sample
   * - ``u_bank0`` .. ``u_bank3``
     - ``pwlc_bank``
     - ``core_clk``
     - two ``sram_2p_256x32`` (even and odd rows), port A output registers,
       whole-word bypass, corner sort, port B engine
   * - ``u_interp0`` .. ``u_interp3``
     - ``pwlc_interp``
     - ``core_clk``
     - slope and amplitude interpolation, gain and offset, rounding and
       saturation, output registers
   * - ``u_updater``
     - ``pwlc_updater``
     - ``core_clk``
     - tone model, phase loop, quadrature removal, corner updates
   * - ``u_ring``
     - ``pwlc_ring``
     - ``ring_clk``, ``core_clk``
     - frame decode and forwarding, registers, table handshake
   * - ``u_reset``
     - ``pwlc_reset``
     - all
     - reset synchronizers of the six domains, datapath reset sequencing

Wrappers keep the kit's cells and the crossings in one place:
``sram_2p_256x32`` (``RM_IHPSG13_2P_256x32_c2_bm_bist``), ``clock_gate``
(``sg13g2_slgcp_1``), ``sync_2ff`` and ``reset_sync``.

``FRAC_W``, the width of both interpolation fractions, was planned at 7. It
may be set between 5 and 8, which changes only the multiplier widths and the
area, never throughput or latency. The first synthesis set it to 5, the
width nearest the planned cell count (see ``runs/synth_frac_w.rst``).

Size
----

At ``FRAC_W`` = 5 pwlc synthesizes to 31,778 standard cells and the eight
SRAMs, and the routed layout places 36,816 cells without ties and fill.
These measured figures are the planned size from now on. The requirements'
figure of about 31,000 cells as placed was an estimate made before the
first synthesis. ``FRAC_W`` already stands at 5, the smallest width
allowed, so we correct the plan to the measured size. Nothing is padded
and no function is cut to meet the old figure. The main difference is the
updater, whose arithmetic at one sample every four cycles needs about
9,600 cells against the 5,000 estimated (design review P2). A smaller
updater is an area-recovery change for a later release.

Every figure in this section comes from ``make cell-counts`` on the routed
layout ``route2``, commit ``b6b23a3``, and its report is copied to
``runs/cell_counts.txt``.

Cells by unit
~~~~~~~~~~~~~

Synthesis flattens the design. Registers and instantiated cells keep their
RTL path (``u_bank0.port_b_address[0]``), so they are counted by name. An
unnamed combinational cell (``_12345_``) is counted with the unit of the
nearest register, clock gate or SRAM in its fan-out, nearest in cells of
logic depth, because each unit's logic computes the next state of its own
registers, and the placement regions take the same input cones. A cell that
is equally near to several units goes to the first of them in the order of
the table below. That rule decided 58 of the 26,448 unnamed cells, most of
them between the lanes and the indexers or between two instances of one
unit. The 13 buffers whose nearest load is an output port are top-level
glue. ``make cell-counts`` fails unless the units add up to the netlist's
31,786 cells exactly.

.. list-table::
   :header-rows: 1

   * - unit
     - first estimate, ``FRAC_W`` = 7
     - synthesized, ``FRAC_W`` = 5
     - flip-flops among them
   * - lanes (4)
     - 1,800 (4 x 450)
     - 1,305
     - 572
   * - align
     - 300
     - 167
     - 21
   * - indexers (4)
     - 800 (4 x 200)
     - 436
     - 189
   * - banks (4), with the SRAM wrappers' glue
     - 4,400 (4 x 1,100)
     - 7,294
     - 1,748
   * - interpolators (4)
     - 16,000 (4 x 4,000)
     - 11,779
     - 1,846
   * - updater
     - 5,000
     - 9,583
     - 647
   * - ring
     - 2,000
     - 1,156
     - 254
   * - resets
     - not estimated
     - 45
     - 21
   * - top-level glue
     - not estimated
     - 13
     - 0
   * - standard cells
     - about 30,300 before growth
     - 31,778
     - 5,298
   * - SRAMs
     - 8
     - 8
     -

The synthesized cells include the lanes' 32 FIFO clock gates, 924 buffers
and 2 ties. Against the first estimate the updater is about 4,600 cells
larger and the banks about 2,900, while the interpolators, with the
narrower fractions, are about 4,200 smaller.

Growth to the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each cell that the layout flow adds is told by the name that its step
gives it, and ``make cell-counts`` fails on any cell that fits no kind or
more than one. Cells kept from synthesis are those whose names are in the
synthesized netlist.

.. list-table::
   :header-rows: 1

   * - kind
     - made by
     - cells
   * - synthesized standard cells
     - synthesis
     - 31,778
   * - synthesis buffers removed
     - global placement, before it starts
     - -924
   * - synthesis ties removed
     - tie repair in the floorplan
     - -2
   * - synthesis logic removed
     - global placement and setup repair
     - -86
   * - kept from synthesis (1,018 of them resized, 4,997 swapped for the
       scan twin of the same size)
     -
     - 30,766
   * - rebuffering (``rebufferN``)
     - timing-driven global placement
     - +3,107
   * - logic rebuilt (``remapN``)
     - setup repair after the clock trees
     - +73
   * - slew, capacitance and fanout repair (``load_slewN``, ``max_capN``,
       ``fanoutN``)
     - repair after global placement, after the trees and after global
       routing
     - +1,086
   * - hold buffers (``holdN``)
     - hold repair after the trees, after global routing and after
       detailed routing
     - +667
   * - clock tree buffers: ``core_clk`` 772, ``fclk0`` to ``fclk3`` 156,
       ``ring_clk`` 35
     - the tree builder, and the 12 capture clock buffers placed before it
     - +963
   * - port buffers (``inputN``, ``outputN``)
     - port buffering in global placement
     - +125
   * - scan port buffers (``scan_in_buffer_N``, ``scan_out_buffer_N``)
     - scan stitching
     - +26
   * - antenna diodes (``ANTENNA_N``)
     - antenna repair in global and detailed routing
     - +3
   * - placed without ties and fill
     -
     - 36,816
   * - tie cells (named after the cell they serve)
     - tie repair in the floorplan
     - 2,815
   * - decap and fill cells (``FILLER_N_N``)
     - decap cells first, then fill cells, after routing
     - 111,021
   * - tap cells
     - none, the kit has no tap cell
     - 0

The placed count is 16% above synthesis, and rebuffering in global
placement is the largest part of the growth. The placed count follows
``make check-utilization``: every placed cell except ties, fill, taps and
the SRAMs, so the three antenna diodes are in it. ``make cell-counts``
counts it both by name and by cell class and fails unless the two agree
with each other and with 36,816.

Where the updater sits
~~~~~~~~~~~~~~~~~~~~~~

The updater sits in the west part at mid height, against the macro column
and next to the indexers whose fields it takes. The plan first put it in
the east strip, but there, beside the interpolators' late stages, the strip
would be 75 to 88% full (design review P1, run ``place_frac5``). In the
routed layout every updater cell has its centre west of the column, and its
registers' centroid lies 122 um west of the column and 12 um below the
core's mid height. Coordinates are in um.

.. list-table::
   :header-rows: 1

   * - cells or area
     - box, lower left to upper right
     - centroid
   * - updater, 647 registers
     - (156.0, 669.1) to (418.6, 1,474.2)
     - (291.2, 1,059.5)
   * - updater, its 9,413 synthesized cells in the layout
     - (156.0, 378.0) to (418.6, 1,474.2)
     - (275.6, 1,080.7)
   * - indexers, 189 registers
     - (105.6, 241.9) to (1,321.4, 1,806.8)
     - (318.9, 1,038.3)
   * - west part, core edge to the column
     - (10.1, 11.3) to (413.3, 2,131.9)
     - (211.7, 1,071.6)
   * - macro column
     - (413.3, 21.3) to (1,116.1, 2,121.9)
     - (764.7, 1,071.6)

Eight of the indexers' fraction and sample registers are placed in the
east strip beside the interpolators they feed, which stretches the
indexers' box across the die. The other 181 stay in the west part, between
y = 242 and 1,807 um.

Pipeline
--------

Four samples enter and four leave in every cycle, and nothing stalls. The
latency from the edge that loads the sample register to the output register
is 12 edges, one under the 13 the instrument's timestamps allow.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - placed in
   * - 1
     - sample, from the FIFO read
     - west part
   * - 2
     - index: macro addresses (straight to the port A pins), row parity,
       clamps, fractions, x
     - west part
   * - 3
     - SRAM address latch; collision compare
     - macro
   * - 4
     - port A output register
     - channel
   * - 5
     - bypass, corner sort, slope differences
     - channel
   * - 6, 7
     - slope interpolation
     - channel
   * - 8, 9
     - amplitude interpolation
     - east strip
   * - 10, 11
     - gain times x, sum, round, saturate
     - east strip
   * - 12
     - output register
     - east strip

The SRAM read is the binding path: 5.32 ns from clock to data at the slow
corner, 5.59 ns with the 5% derate, so with 0.21 ns of setup uncertainty
and about 0.1 ns of setup, about 1.2 ns is left for the wire from the data
pin to the port A output register. That register is therefore placed in the
channel within about 30 um of its pin.

Memories
--------

Each phase has two 256 x 32 two-port macros: even rows and odd rows. A word
holds a point and its slope neighbour, so one read per macro gives two
corners and the pair gives all four. Column 15 stores its own values as the
neighbour, and at row 31 both amplitude corners come from the odd macro;
the interpolation then needs no special case at the edges. The cost is that
a point has up to three copies (one at column 0, two at columns 1 to 14,
three at column 15), and every write updates them all.

Port A only reads, every cycle. Port B writes whole words only: its engine
reads the words it will change (up to three), replaces the halves in
question and writes them back. The macro has no collision handling, so a
port A read and a port B write of one word at one edge would return an
undefined word. The bank compares the two addresses at the macro pins and
replaces the whole read word by the written one a stage later.

The eight macros take 8 x 702.83 x 136.97 um = 0.770 mm2.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (scan)
     - sinks
     - targets
   * - ``core_clk``
     - 7.1428 ns
     - 40 ns
     - about 4,200 flops, 8 SRAMs, clock gates
     - insertion at most 2.7 ns, skew at most 0.6 ns over all sinks
   * - ``fclk0`` .. ``fclk3``
     - 7.1428 ns
     - 40 ns
     - about 130 flops each
     - insertion at most 1.2 ns, capture spread at most 350 ps
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - about 450 flops
     -

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, with 5%
OCV on cells and nets. All six clocks are asynchronous to each other.
``fclkN`` shares ``core_clk``'s source, so the FIFO level stays constant
apart from slow drift; its phase is unknown and drifts with temperature.

Crossings use two-flop synchronizers: Gray write pointers from each lane to
the core with the FIFO words as held data, the arm level from the core to
each lane, a request toggle with held fields from the ring to the core and
an acknowledge toggle with held read data back, and the status bits. The
tone configuration (``FREQ``, ``AMPL``, ``SETTLE``, the shifts) is static
while calibration runs. Every crossing is bounded in the constraints by a
maximum delay of one period of the faster clock.

The trees are built after placement with a skew bound of 0.3 ns and leaves
of at most 8 sinks. Before that, each lane's 12 capture flops get a root
buffer in their box with two leaf buffers of six, which the tree builder
keeps. A clock pin left with more than 8 loads gets one buffer ahead of
them. The routed layout gives these figures, with 5% derate, from
``make clock-tree`` and ``make lane-timing``:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion, slow / fast
     - skew, slow / fast
   * - ``core_clk``
     - 4,607 flops, 16 SRAM clock pins
     - 1.847 / 0.968 ns
     - 0.542 / 0.300 ns
   * - ``fclk0`` .. ``fclk3``
     - 121 flops each
     - 0.69 to 0.88 / 0.30 to 0.38 ns
     - capture spread 16 to 50 / 6 to 23 ps
   * - ``ring_clk``
     - 207 flops
     - 0.50 / 0.23 ns
     -

Resets
------

``rst_n`` asserts asynchronously and is released through a reset
synchronizer in each lane domain and in the ring domain. The core domain
synchronizes both edges of ``rst_n`` and resets synchronously, so that no
register that drives a macro input, or any register on the port B request
path, changes between clock edges when ``rst_n`` falls. The datapath reset
(a ring register bit) reaches the core and the four lane domains only after
the ring has no table access in progress and the banks have finished their
update. ``scan_mode`` holds every reset synchronizer released and blocks
the datapath reset, because that bit sits on a chain and toggles in shift.

Scan
----

Every flop is a scan flop. The flow swaps each one for its scan twin after
the floorplan and stitches the chains by location after the first global
placement. There are 13 chains, each in one clock domain: one per lane, one
for the ring and eight for the core. The core's flops are cut by column
into eight chains of equal length, and each of them runs north through one
half of its column and back south through the other, so that it starts and
ends near the scan pins on the south edge. Each scan port has its own
buffer beside its pin.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 3
     - ``fclk0`` to ``fclk3``
     - 121 each
   * - 4
     - ``ring_clk``
     - 207
   * - 5 to 11
     - ``core_clk``
     - 576 each
   * - 12
     - ``core_clk``
     - 575

A synchronizer's first stage is always followed on its chain by its own
second stage. No chain then ends on a first stage, and a first stage drives
no other flop. ``scan_en`` reaches every flop through a tree of buffers and
inverter pairs with no more than 8 loads on any cell. In shift all six
clocks run at 25 MHz. In capture the tester pulses one domain at a time, so
the constraints of mode ``scan`` check no hold from a lane or the ring into
the core.

``make check-scan`` traces every chain in the layout netlist from
``scan_in`` to ``scan_out`` and checks these rules, with the clock of each
flop traced back through the tree and the clock gates to its pin.
``make scan-sim`` shifts zeros, ones, alternating bits and random bits
through all chains at once, each the chain length plus 24 bits long, in a
simulation of the netlist with the kit's cell models. Every bit must come
back exactly one chain length later. The ring chain carries
``CTRL.dp_reset``, which the patterns toggle about 350 times, and the bench
fails if a lane reset synchronizer sees a reset meanwhile (review item R7).

Floorplan
---------

Outline
~~~~~~~

The die is 1.6 times as tall as wide, with the long edges west and east.
With 0.60 mm2 of cells (estimate before synthesis) and 0.77 mm2 of macros
at 52% utilization of the core less the 0.04 mm2 keep-out, the core needs
1.37 / 0.52 + 0.04 = 2.67 mm2, so about 1,293 x 2,069 um.

The outline was fixed at RTL freeze from the first routed layout, which
holds 0.657 mm2 of cells without fill (after the clock trees, hold and
repair). Cells and macros then need (0.657 + 0.770) / 0.52 + 0.036 =
2.78 mm2 of core, where 0.036 mm2 is the keep-out's part of the core. With
a 10 um core margin and the width rounded up to ten sites (4.8 um) this
gives a die of 1,339.2 x 2,142.72 um, or 2.870 mm2, keep-out included.
``flow/config.mk`` derives it from the one cell area figure. At that
outline the final layout fills 51.8% of the core less the keep-out.

Stripes
~~~~~~~

The block is cut into four horizontal stripes, phase 0 at the south, each
running from its lane pins on the west edge to its output pins on the east
edge. Each stripe holds the odd macro at the bottom, mirrored so that its
pins face up, a channel, and the even macro above with its pins facing
down. Neighbouring stripes meet back to back with 20 um between their
macros. With the die at 2,120 um (below) the channel is 230.5 um:
4 x (137 + 230.5 + 137) + 3 x 20 = 2,078 um of the core.

Across the die, a west part of about 390 um holds the lane capture, FIFOs,
alignment, indexers and the ring node (north-west, next to its pins); the
macro column is 703 um; the east strip of about 200 um holds amplitude
interpolation, gain and the output registers. The updater does not fit there
beside them (the strip would be 75 to 88% full), so it stands at mid height
in the west part, next to the indexers whose fields it takes. The channel holds
only what must sit at the macro pins or next to the read data: port A output
registers, port B registers with their hold buffers, ties, the bypass and
slope interpolation. That is about 2,200 cells a phase, against the 4,900
that would not fit at 60% in 220 x 703 um once the tree and repair are
added (review finding R8).

Phase 0's slope needs phase 3's previous sample. It crosses the die from
the north stripe over one retiming register. The placer puts that register's
bits between the stripes rather than in phase 0's stripe (y = 586 to
1,368 um on ``route2``), and the path meets timing there.

Keep-out and pins
~~~~~~~~~~~~~~~~~

A 200 x 200 um area at the south-west corner is kept for the converter's
process and temperature monitor: a hard placement blockage, a routing
blockage on every layer, and the grid cut around it. Lane 0's pins start at
least 20 um north of it.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - per lane, 13 pins in one group at the height of its capture flops,
       ``fclkN`` in the middle
   * - east
     - ``dec_dataN`` at stripe N, ``dec_valid``
   * - north
     - ring pins and ``ring_clk`` north-west, ``core_clk`` above the
       boundary of the west part and the macro column, ``rst_n``
   * - south
     - scan pins, east of the keep-out

Each lane's 12 capture flops and their clock buffers (two leaves of six
under one parent, since the kit's fanout limit of 8 binds clocks too) are
held within 40 um of the lane's pin group.

Power grid
~~~~~~~~~~

Metal1 rails, horizontal Metal5 straps that also cross the macros' Metal4
supply pins, and vertical TopMetal1 straps that carry the block's supply
pins. TopMetal2 stays free for the chip. Signals route on Metal1 to Metal5.
The static IR drop is held to 3% on each rail, fed from the TopMetal1 pins;
the chip's own drop above the block's pins comes on top of it.

Metal fill
~~~~~~~~~~

The kit asks for at least 35% of each of Metal1 to Metal5 and 25% of
TopMetal1, over the whole layout and in every 800 x 800 um window. Routing
alone gives 7.5% (Metal5) to 24.5% (Metal1). ``flow/metal_fill.py`` adds
floating fill to the merged GDS. It cuts the area more than 0.5 um from any
drawn shape into squares on a fixed grid (4.4 um with 0.6 um between them
on Metal1 to Metal3, 4 um with 1 um on the sparse Metal4 and Metal5, and
9.6 um with 3.2 um on TopMetal1) and keeps in each square the largest
rectangle that fits, at least 1 um both ways (5 um on TopMetal1).
Rectangles alone leave no narrow neck or inner corner, which the kit's
width and space rules for fill measure across corners. Nothing goes inside
the keep-out or on TopMetal2. The fill sits in the GDS alone, as floating
metal, so the database, the extracted parasitics and the timing do not see
it. With it the layers reach 40.2% (Metal2) to 50.1% (TopMetal1)
(``runs/density_fill.rst``).

Activ, the kit's active area, needs 35% over the whole layout. With
plain fill cells in the rows the layout held 29.8%, since a two-site fill
cell carries under a third of its area in Activ. ``flow/decap.tcl`` fills
every gap in the rows on the routed database with decap cells first (about
half their area is Activ) and plain fill cells in what is left: 84,681
``sg13g2_decap_8``, 7,604 ``sg13g2_decap_4``, 8,856 ``sg13g2_fill_2`` and
9,880 ``sg13g2_fill_1``. Decap cells set down after routing stand too near
some of the router's Metal1 pin wires, so detailed routing runs once more
to mend them; on this layout it found nothing to mend and left every wire
as it was. Activ reaches 37.9% and GatPoly 24.9%, and Metal1, whose decap
fingers count too, 43.4% with the fill.

One density rule remains that the block cannot meet: TopMetal2 needs 25%
over the whole layout, and the requirements leave that layer to the chip.
The deck's global rules take the die as one window, so they are judged in
the chip's sign-off on the merged chip layout, where the chip's grid and
fill meet TopMetal2. The block's sign-off therefore leaves the density deck
off (``signoff/pwlc.toml``), and each changed layout gets one run of the
deck on its own GDS (``make density-deck``), in which only ``TM2.c`` may
fail.

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the north edge above the boundary between the west
part and the macro column, runs a trunk south along that boundary and
branches east through each channel to the east strip and west into each
stripe. The SRAM clock pins may be scheduled up to 0.3 ns early, inside the
0.6 ns skew budget, to relieve hold at their inputs. Each ``fclkN`` tree
stays inside its lane's area.

Timing budgets (slow corner)
----------------------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - SRAM read to port A output register
     - 7.14 - 0.21 - 5.59 - setup leaves about 1.2 ns of wire and flop
   * - SRAM inputs, hold
     - 0.85 / 0.34 ns (slow / fast) on addresses, 1.03 / 0.40 ns on port B
       data and mask: early SRAM clocks and delay cells, about 600 counted
       in the area
   * - lane capture
     - data valid 1.3 ns either side of the fclk edge at the pins; the
       clock path may exceed the data path by at most about 1.2 ns (hold)
       and trail it by at most about 1.0 ns (setup); spread over the 12
       flops at most 350 ps at each corner
   * - outputs
     - 7.14 - 3.2 - 0.21 = 3.73 ns from the mean clock arrival at the
       output registers to the east pins
   * - ring
     - 20 ns of the 40 ns period each way

Raw output, an ECO on release 1.1
---------------------------------

Release 1.2 adds ``CTRL.raw``, with which the firmware reads the
converter's uncorrected samples (``y = 4x``) without reloading the tables.
Its behaviour is given in the interface specification (Raw output, Updater,
Resets). The change is small and late, so it is made as an ECO on the routed
database of release 1.1 rather than by a new layout.

The design change is the least that gives whole raw words. ``CTRL.raw``
crosses into ``core_clk`` through one two-flop synchronizer. Each
interpolator loads a copy of it with its interpolated offset and gain (edge
9), and that copy forces both to zero where edge 10 applies them to the
sample, so rounding and saturation give exactly ``4x`` and no sample
register is added. The copies load the same synchronizer output at the same
edge, so the four phases of a word agree. Phase 0 carries the flag on
through edges 10 to 12 to the updater, which takes a raw word as a word
with ``cal_en`` clear. The synchronizer has no reset, like the other
synchronizers into the core, and the core's reset clears the copies after
it.

The frozen RTL and layout scripts stay as released, so ``make`` still
rebuilds release 1.1. The RTL and bench changes are patches in ``eco/``
that ``make eco-design`` applies to a copy under ``build/eco/design``. That
copy is synthesized by the release's script (``make eco-synth``), and its
netlist is the independent reference against which the edited layout is
proved.

The ECO is a gate-level edit of the routed database (``flow/eco_raw.tcl``).
It adds the new cells and cuts them into named nets: every existing cell
keeps its place and every existing cone stays as it was. Copying the fan-in
cones of the changed registers from the new netlist was ruled out, because
the cones of the edge-10 registers hold the multipliers and those of the
updater's state most of the updater. The script

1. finds each object by name: the registers that the RTL names and their
   output nets, and by tracing buffers the copies of the datapath reset,
   the scan enable, the ring reset and the tie cells,
2. adds the new flip-flops under the names that synthesis gives them, and
   the gates, and cuts the gates into the output nets of the edge-9 offset
   and gain registers and of the ``cal_en`` synchronizer (the scan input
   of the next flop on the chain stays on the register itself),
3. joins each new flip-flop to the nearest scan chain of its own clock
   domain, the synchronizer's two stages together, and takes its clock,
   scan enable and reset from the nearest existing net with room under the
   fanout limit of 8 (a leaf buffer would be added where no leaf has room),
4. repairs slew, load and timing of the new nets with every cell and net of
   the release held, so that only new cells are sized or added,
5. lifts the decap and filler cells, legalizes the new cells with every
   other cell fixed, and puts back each decap and filler cell that no new
   cell overlaps, under its own name and in its own place, filling the
   rest of the freed sites anew,
6. routes the changed nets incrementally and writes the fill stage's
   database, from which the flow's final report, the GDS merge and the
   metal fill follow as for the release.

Placing the fill back before routing lets the router keep the Metal1 pin
wires clear of the decap cells, which after the release's routing needed a
routing pass of its own.

.. list-table:: Cells added, estimate
   :header-rows: 1

   * - where
     - cells
   * - ring: ``CTRL.raw``, its write select, address decode and read term
     - 12
   * - synchronizer
     - 2
   * - interpolators: flag with its reset gate, 26 gates on the offset and
       gain, 4 buffers for the flag's fanout of 26, in each of four
     - 128
   * - flag through edges 10 to 12 with reset gates, gate on the updater's
       enable
     - 7
   * - leaf clock buffers, repair buffers
     - up to 51
   * - total, at most
     - 200

The first ECO layout added 155 cells, with no leaf buffer (``runs/eco_raw.rst``).

Each gate on an offset or gain bit adds about 0.1 ns to the paths from edge
9 into the multipliers of edge 10. In release 1.1 (sign-off run ``whole6``)
those paths had at least 1.14 ns of setup slack at the slow corner, against
0.53 ns for the block, so the ECO can close without moving existing cells.
The long new nets (``CTRL.raw`` to the synchronizer in the east strip, its
output to the four interpolators, and the flag from phase 0 to the updater)
each get a full core cycle, or the ring-to-core bound of one core period,
and are buffered by the repair. The flag is registered three times on its
way to the updater, in stripe 0's channel, west of the macro column and
beside the enable's gates. Sign-off of the ECO layout uses
``signoff/pwlc_raw.toml``, with the same limits as ``pwlc``. Its
``[frozen]`` table starts from the release's DEF and keeps ports, pins,
pin order, outline, placement and the clock tree; the removed decap and
filler cells, the added flip-flops and any added leaf buffers are its only
exceptions. Its own goals are no start cell moved and at most 200 cells
added.

160 MHz speed grade (release 1.3)
---------------------------------

Release 1.3 is a faster grade of release 1.2. ``core_clk`` and ``fclk0`` to
``fclk3`` run at 160 MHz (6.25 ns) instead of 140 MHz (7.1428 ns), so the
converter samples at 640 MS/s. The function is that of release 1.2,
``CTRL.raw`` included, with the same registers, the latency of 12 cycles
and four samples a cycle. ``ring_clk`` and scan shift stay at 25 MHz. Pins,
outline (1,339.2 x 2,142.72 um), macro placement and power grid are those
of release 1.2, so the grade drops into the same place on the chip.

The grade is not an ECO. It is a full implementation of release 1.2's RTL
(``rtl/`` with ``eco/rtl.patch`` applied) at the new period, with its own
placement, clock trees and routing.

.. list-table:: What stays and what changes
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - ``core_clk``, ``fclk0`` to ``fclk3``
     - 140 MHz, setup uncertainty 0.2143 ns
     - 160 MHz, setup uncertainty 0.1875 ns
   * - ``ring_clk``, scan shift
     - 25 MHz
     - 25 MHz
   * - function, registers, latency, throughput
     - interface specification
     - the same
   * - RTL
     - ``rtl/`` with ``eco/rtl.patch``
     - the same, with any RTL patch of the grade in ``grade160/``
   * - pins, outline, macros, grid
     - scripts of release 1.1
     - the same scripts, the same result
   * - placement, clock trees, routing, decap and fill
     - release 1.1's layout, edited by the ECO
     - the grade's own, in ``build/g160``
   * - constraints
     - ``constraints/pwlc_func.sdc``, ``pwlc_scan.sdc``
     - ``constraints/pwlc_160_func.sdc``, ``pwlc_160_scan.sdc`` (scan as
       before)
   * - sign-off
     - ``signoff/pwlc_raw.toml``
     - ``signoff/pwlc_160.toml`` with the limits
       ``signoff/pwlc_160.limits.toml``
   * - utilization of the core less the keep-out
     - about 52%
     - may rise above 52% inside the same outline
   * - power on the workload
     - 75.86 mW (run ``raw_whole3``)
     - about 87 mW, estimate

Budgets at 6.25 ns
~~~~~~~~~~~~~~~~~~

The budgets below are at the slow corner with 5% OCV, as in the timing
budgets of the 140 MHz design. The clock trees keep the targets of release
1.1: ``core_clk`` insertion at most 2.7 ns and skew at most 0.6 ns over
all sinks, ``fclkN`` insertion at most 1.2 ns.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - any ``core_clk`` register to register
     - 6.25 - 0.1875 = 6.06 ns, 12.5% less than the 6.93 ns at 140 MHz
   * - SRAM read to the port A and B output registers (edge 3 to 4)
     - 6.25 - 0.1875 - 5.59 - 0.34 (setup) leaves 0.13 ns for the wire,
       OCV on the clock paths and skew, with the macro clock at least
       0.2 ns ahead of those registers (below)
   * - SRAM inputs
     - hold of 0.85 / 0.34 ns (slow / fast) on addresses, 1.03 / 0.40 ns
       on port B data and mask and 0.37 / 0.18 ns on ``B_WEN`` and
       ``B_MEN``, as at 140 MHz. The setup window in which the delayed
       inputs must arrive is 0.89 ns shorter, and the controls need up to
       0.97 ns of setup. The macro clock's lead moves the window earlier
       without shortening it.
   * - interpolation and gain, edges 5 to 11
     - 6.06 ns a stage. Each stage keeps its place in the pipeline.
   * - updater
     - 6.06 ns, every path single-cycle
   * - lane capture
     - data valid 1.3 ns either side of the ``fclkN`` edge at the pins,
       as before, so the input delay is 6.25 - 1.3 = 4.95 ns at most and
       1.3 ns at least. With 0.34 ns of setup at the capture flops, the
       clock path may exceed the data path by at most 1.3 - 0.1875 - 0.34
       = 0.77 ns. Spread at most 350 ps, ``fclkN`` insertion at most
       1.2 ns.
   * - outputs
     - 6.25 - 3.2 - 0.1875 = 2.86 ns from the mean clock arrival at the
       block's registers, which the chip balances its own registers to, to
       the east pins (3.73 ns at 140 MHz). Each output register is timed
       with its own arrival.
   * - crossings and ``rst_n``
     - every maximum delay of one core period becomes 6.25 ns. Margins
       counted in cycles, in the synchronizers and the FIFOs, stay as
       they are.
   * - idle scan ports, mode ``func``
     - 3.125 ns each way, half the period
   * - ring, scan
     - 20 ns of the 40 ns period each way, and 10 ns each way in shift
       at 25 MHz, as before

A path loses 7.1428 - 6.25 = 0.893 ns of period and gains 0.2143 - 0.1875 =
0.027 ns of uncertainty, so it fails at 160 MHz when its setup slack in
release 1.2 is under 0.87 ns. Release 1.2's worst path had +0.521 ns (run
``raw_whole3``) and needs about 0.35 ns more. We follow these paths from
synthesis through routing.

Sizing cannot help the SRAM read, because the path holds no logic. The
macro's clock to data is 5.32 ns, 5.59 ns with the 5% derate, and the port
A and B output registers are scan flip-flops with about 0.34 ns of setup at
the slow corner. We close the path with the clock instead. Each macro's
clock pin must arrive at least 0.2 ns before the clock pins of its own
output registers (``u_bankN.read_4`` for port A, ``u_bankN.read_word`` for
port B) at the slow corner, inside the 0.6 ns skew budget over all sinks,
and those registers stay within 30 um of the data pins. With that lead, the
OCV on the unshared clock paths and the 30 um wire leave +0.06 ns by this
budget, and with a lead of only 0.1 ns it would fail by 0.04 ns. The
routed layouts showed the budget to be pessimistic: ``g160_route2``, with
leads of 0.080 to 0.194 ns, met every timing check of the grade's sign-off
(setup +0.167 ns). The 0.2 ns lead therefore stands as our margin rule for
the read path, not as a need of it. In release 1.1 the SRAM pins
already arrived 0.24 to 0.28 ns before the mean flip-flop arrival
(``runs/clock_tree.txt``), but for the grade the lead is a target counted
against each macro's own registers. The tree builder balances the macros
with the registers beside them, and the grade's first routed layout had
leads of only 0.08 to 0.19 ns. So the grade's post-tree hook
(``flow/g160/cts_post.tcl``) puts a buffer ahead of every group of output
registers on one leaf that is early, before hold repair. ``make clock-tree``
(``scripts/layout_timing.py``) measures the lead between midpoints, since
the budget above counts the derate on the clock paths apart, and
``MACRO_LEAD=0.2`` holds it.

The updater's four-slot schedule shares its multipliers between slots, so
its paths are single-cycle. A multicycle path is allowed only where a proof
or a bench assertion shows that its start point holds for the cycles
given, and the constraints then carry that reason.

Flow
~~~~

The grade is built in ``build/g160``, beside release 1.1 and the ECO, which
both still build as before.

1. ``make g160-design`` copies release 1.2's patched design
   (``build/eco/design``) to ``build/g160/design`` and applies the patches
   in ``grade160/``. ``grade160/design.patch`` sets the design file's clocks
   to 6.25 ns and points it at ``flow/config_160.mk`` and
   ``constraints/pwlc_160_func.sdc``. The testbench takes its period from
   the sign-off's ``+period_ns``, the design file's first clock, so every
   bench run, the power workload among them, runs at 160 MHz against the
   25 MHz ring.
2. ``make g160-synth`` synthesizes the copy with the release's script at
   6.25 ns. Retiming is off, so every register of the netlist has its RTL
   register and equivalence with the copy's RTL holds.
3. ``make g160-place``, ``g160-cts``, ``g160-route`` and ``g160-layout``
   run the release's layout flow on that netlist. ``flow/config_160.mk``
   takes the release's ``flow/config.mk``, so the floorplan, pin, macro and
   grid scripts are the same. Placement, clock trees, routing, decap and
   fill are the grade's own.
4. ``signoff/pwlc_160.toml`` signs the grade off under the locked limits of
   ``signoff/pwlc_160.limits.toml``. Its ``[frozen]`` table starts from
   release 1.2's routed layout and keeps ports, pins, pin order and
   outline, but not placement or clock trees.

The first synthesis at 6.25 ns (run ``g160_syn1``) gives 32,865 standard cells and
5,308 flip-flops, against 32,593 cells and the same flip-flops in release
1.2. Its layout estimate meets 6.25 ns with 0.12 ns to spare, and its worst
path runs in the amplitude interpolation, from ``u_interp0.fa_7`` to
``u_interp0.amp_g_hi_8``.

The interpolation and gain stages are closed by sizing, synthesis at the
new period and placement. We change the RTL only where a placed or routed
run shows that no physical fix closes a path, and moving a register inside
a stage counts as such a change. Each change keeps every port cycle-exact
and is a patch of its own in ``grade160/``, applied to the patched copy.

Area grows with sizing and buffering, and utilization may rise above 52%,
since the outline stays as fixed at RTL freeze. Power scales with the
clock, from 75.86 mW in release 1.2 (run ``raw_whole3``) to about 87 mW on
the same workload, an estimate by scaling until the grade's sign-off
``power`` check measures it. Static IR drop stays far under 3% (release
1.2: 0.080%, run ``raw_whole3``), and the grade's ``ir`` check gives its
figure.

Spare cells (release 1.4)
-------------------------

A fault found on silicon is mended most cheaply in metal alone: new wiring
on the signal layers Metal1 to Metal5 and their vias, with every base layer
of the mask set kept. That needs unused gates in the base layers. Release 1.4 is
release 1.2 (140 MHz, with ``CTRL.raw``) with clusters of spare cells
added. Its function, registers, pins, outline, macros, grid and timing are
release 1.2's, and releases 1.1 to 1.3 build and sign off as before. The
160 MHz grade gets no spares in this release.

The spares are added by a scripted ECO on release 1.2's routed database, in
a build folder of its own (``build/spare``), so 1.2's placement and wiring
stay as they were signed off. ``rtl/``, ``eco/`` and the bench are not
touched, and the equivalence reference stays the patched RTL.

Cluster
~~~~~~~

Each cluster holds the gates that a fix in this design calls for. A new
register needs a scan flip-flop with a reset, its clock, reset and scan
enable need new drivers, and an antenna on a new wire needs a diode.

.. list-table::
   :header-rows: 1

   * - kind (name)
     - cell
     - count
     - why
   * - ``flop``
     - ``sg13g2_sdfrbp_1``
     - 2
     - a new register with its domain's reset, able to join a chain
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 2
     - a select or a hold path
   * - ``nand``, ``nor``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - decode and gating
   * - ``xor``, ``xnor``
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - a compare or an inverted bit
   * - ``aoi``, ``oai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a term added to an existing cone
   * - ``inv``
     - ``sg13g2_inv_2``
     - 2
     - polarity
   * - ``buf``
     - ``sg13g2_buf_4``
     - 4
     - new drivers for a new flop's clock, reset and scan enable, and a
       repeater
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold
   * - ``diode``
     - ``sg13g2_antennanp``
     - 2
     - antenna repair, unconnected

The trees and repair left many clock leaves, reset copies and scan-enable
copies at the kit's fanout limit of 8, so a new flop's three control pins
may each need a driver of their own. That is why a cluster has four
buffers. A diode is a base-layer cell, so a metal-only change can repair
an antenna only with a spare diode or a jumper to a higher signal metal,
and on Metal5 only with a diode.

The 21 cells have 41 inputs (5 on each flop). Every one is tied low, on six
``sg13g2_tielo`` cells of 7, 7, 7, 7, 7 and 6 pins, under the limit of 8.
One ``sg13g2_tiehi`` with its output open gives a fix its constant 1, for
example the reset pin of a flop that resets only synchronously, as every
``core_clk`` register does. A spare flop's reset input held low keeps its
output at 0, and its clock input held low keeps it off every clock tree.
Spare outputs and the diodes' pins are open. A cluster is 106.08 um of row
(401 um2) with its ties.

Names are ``spare_<cluster>_<kind><n>`` (``spare_07_flop1``) and
``spare_<cluster>_tie<n>``, where ``tie0`` to ``tie5`` are the low ties and
``tie6`` the high one, so that a later ECO finds them by query. Every spare
and tie is ``dont_touch`` and placed firm, so that no repair sizes, moves or
removes it.

Places and count
~~~~~~~~~~~~~~~~

Every standard cell of the function must have a spare of every kind within
200 um, centre to centre in Manhattan distance. A cluster's cells spread
over its box, and a single cell of a kind lies up to about 20 um off the
cluster's centre, so we keep 25 um of the reach for that spread and cover
every cell with cluster centres at 175 um. On the placed spares the single
kinds came within 15 um of their centres and the pairs within 24 um. A
flop can lie up to 42.5 um off, but each cluster has two, and the worst
distance from a cell to its nearest flop is 177.1 um.

The release's regions set most of the count. The east strip has 202.6 um
of rows (x = 1,126.6 to 1,329.1 um), so a centre on its middle line reaches
175 - 101 = 74 um up and down and covers 148 um of its height. The strip
alone needs 2,120 / 148 = 14.3, so 15 clusters. A channel is 230.5 um tall,
so a centre at its middle reaches 60 um to each side along the 703 um
column, and the channel logic sits at the macro pins along its whole width.
The west part, about 393 um wide, holds the updater, the indexers and the
lanes, dense from edge to column. Each lane's capture box gets a cluster of
its own at its east side, so a fix in an ``fclkN`` domain finds a flop
beside that lane's tree, and the ring node gets one at its registers'
centroid.

``scripts/spare_plan.py`` finds the places on release 1.2's routed DEF. A
candidate centre needs the cluster's row length with a fifth to spare in a
40 x 40 um box and three runs of at least 18.24 um (a flop) in a 60 x 60 um
box, on the sites that release 1.2 left to decap and filler cells. The five
fixed clusters come first. A greedy cover then adds centres until every
cell of the function is within 175 um, the result is checked cell by cell,
clusters are moved toward the cells they serve and dropped where the
others cover for them. On release 1.2's layout that gives 69 clusters:

.. list-table::
   :header-rows: 1

   * - region
     - clusters
   * - lane capture boxes
     - 4
   * - ring node
     - 1
   * - west part
     - 21
   * - channels 0 to 3
     - 7, 7, 5, 7
   * - east strip
     - 17
   * - total
     - 69

The worst distance from a cell of the function to the nearest planned
centre is 172.4 um. The estimate before the cover was about 60; the spread
allowance and the need for room at each centre account for the rest. The
plan's report lists every cluster's centre and box.

Where two candidates lie at the same distance, the planner takes the one
that numpy's sort puts first, and that order depends on the vector unit
that numpy dispatches to. From the same DEF, numpy's baseline dispatch
(X86_V2) places release 1.4's cluster at capture box 0 at 55.1 um where the
AVX2 dispatch places it at 65.1 um, and other orders of equal distances
give 71 clusters instead of 69. The plan is therefore made once, with numpy
held to its AVX2 dispatch, and committed with the digest of the DEF it was
made from (``flow/spare_plan/``, and ``flow/lp/spare_plan/`` and
``flow/lp2/spare_plan/`` for the respins). The layout takes the committed
plan only for a DEF with that digest.

Within a cluster the single cells are placed first, nearest the centre,
then the two flops on the nearest free runs of their length, then the
pairs in turn, the diodes and the ties, each tie beside the inputs it
holds. The boxes come out 21 to 50 um wide and 23 to 53 um tall. No
spare lies in the keep-out or in a macro's 10 um halo, since the rows stop
short of both, and the planner takes the lane capture boxes as blocked, so
no spare stands among the capture flops.

At 69 clusters that is 1,449 spare cells and 483 ties, 27,668 um2 or about
4.2% of the cell area, so utilization rises by about one point inside the
same outline.

Flow
~~~~

``make spare-layout`` runs in ``build/spare`` on four threads.

1. ``make spare-plan`` takes the committed plan once release 1.2's final
   DEF has the digest that the plan was made from, and stops otherwise.
   ``make check-spare-plan`` makes the plan again from that DEF and
   compares it byte for byte.
2. ``flow/eco_spare.tcl`` starts from the database that ``make
   eco-layout`` writes. It lifts every decap and filler cell, places the
   spares and ties at the planned sites with every start cell fixed, ties
   their inputs, puts back each lifted cell that no spare overlaps under
   its own name and place, and fills the rest of the freed sites anew. It
   then routes the tie nets incrementally. No wire of the release is
   destroyed. The planner looks at cells only, so a spare can land under a
   release wire on Metal1 or a via that clashes with its pins or its
   internal Metal1. The router's repair passes move such wires, and the
   number of rerouted nets is recorded.
3. The flow's final report, the GDS merge, the final DEF and the metal fill
   follow as for release 1.2.

Scan, timing and power
~~~~~~~~~~~~~~~~~~~~~~

Spare flops are on no chain, since their scan enable and scan data are
tied low. The scan check names them by their pattern, counts them apart
and still requires every flop of the function on a chain. An ECO that uses
a spare flop joins it to the nearest chain of its domain in metal.

No net of the function gains a pin, and tied spares do not switch, so
setup and hold stay within the record's tolerance of release 1.2's figures
(2% of the period) and power within 1% of 1.2's 75.86 mW.

Sign-off uses ``signoff/pwlc_spare.toml``, with the same limits as
``pwlc``. Its ``[frozen]`` table starts from release 1.2's routed DEF and
keeps ports, pins, pin order, outline, placement, clock tree and logic,
with the spares and ties (``spare_*``) as its only exception. The decap and
filler cells that gave their sites are not cells of the function and are
counted apart by the check. Its own targets: no start cell moved or
removed, the planned spares and ties added (sign-off counts 25 of each
cluster's 28 cells, since the two diodes and the open tiehi have no signal
connection, so 1,725), setup and hold within the tolerance of 1.2's, and
power within 1%. The project's own check (``make check-spares``) measures
the reach by kind on the placed spares, checks the ties and open outputs
and the keep-out, halos and blockages, and lists for each cluster the
nearest clock leaf, reset and scan-enable nets of each domain that have
room under the fanout limit.

Metal-only change (release 1.5)
-------------------------------

Release 1.5 is release 1.4 with two register changes made in metal alone,
on the spares that 1.4 placed. ``STATUS`` bit 12 ``raw_active`` shows the
raw flag of the word at the output register, so the firmware can wait for a
change of ``CTRL.raw`` to take effect instead of waiting a fixed time, and
``ID`` reads 0x7032, its low four bits counting metal revisions on release
1.4's base layers. No cell is added, removed, moved or resized, no decap or
filler cell changes, and every layer below Metal1 stays as released.

Function
~~~~~~~~

The bit is the raw flag of the output word, through a two-flop
synchronizer into ``ring_clk``. Every word is wholly raw or wholly corrected
on all four phases, so one phase's edge-12 flag stands for the word. We
take phase 0's, ``y_raw[0]`` (``u_interp0.y_raw``). Phase 3's flag does not
exist in release 1.4's base layers: release 1.2's ECO built the edge-10 to
edge-12 flags only where they have a load, and only phase 0's feeds the
updater, so synthesis and the ECO left ``y_raw[1]`` to ``y_raw[3]`` out.
The RTL patch (``eco/metal_rtl.patch``) and the layout take the same
register. The edge-9 select that zeroes offset and gain is not used, since
it leads the word by three edges.

The synchronizer resets with the ring domain, so ``raw_active`` is 0 after
``rst_n``. A datapath reset clears the flag, and with ``CTRL.raw`` still
set the flag returns a few core cycles after the reset ends, long before
the lanes have realigned, so the bit says nothing of ``dec_valid``. The
interface specification gives the bit's timing after each event.

Layout
~~~~~~

``make metal-layout`` runs in ``build/metal`` on four threads, from the
database that ``make spare-layout`` writes.

1. The start's GDS is compared layer by layer with the committed digests of
   release 1.4's released GDS (``handoff/spare/base_layers.txt``). The
   stage stops on any difference below Metal1, since the change must fit
   the released masks, not only a rebuild of them.
2. ``scripts/metal_plan.py`` reads release 1.4's final DEF and the kit's
   Liberty and finds every object by query: the flag register by its RTL
   name, the ring node's cluster from the spare plan's report, the nearest
   ``ring_clk`` leaf, ring reset copy and scan-enable copy with room for two
   more sinks, the chain pair, and the read-data terms by their logic
   function. It stops on anything it does not find.
3. ``flow/eco_metal.tcl`` checks that the start holds every instance, pin
   and net as the plan saw it, makes the connections, checks the chain
   order and the fanout of every touched net, destroys the wires of the 35
   touched nets and routes them incrementally. Antenna repair stays off.
   It writes the list of used spares.
4. The final report, GDS merge, final DEF and metal fill follow as for
   release 1.4. Decap and filler cells stay as they are.

The flag register sits at (310, 1145) um in the west part, by the updater,
and the ring node's cluster ``spare_62`` at (192, 1953) um. The tap is a
spare ``buf_4`` of the nearest cluster, so the flag's own net gains one
short load (2 sinks before, 3 after). Three more ``buf_4`` repeat it, with
at most 350 um between cluster centres:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - load
     - routed wire (um)
     - capacitance (pF)
     - slew at the load (ns)
   * - ``u_interp0.y_raw``
     - ``u_interp0.y_raw`` (flop)
     - ``spare_35_buf2`` (tap) and the two old loads
     - 130.9
     - 0.036
     - 0.244
   * - ``metal_raw_flag_0``
     - ``spare_35_buf2``
     - ``spare_36_buf2``
     - 276.4
     - 0.058
     - 0.119
   * - ``metal_raw_flag_1``
     - ``spare_36_buf2``
     - ``spare_46_buf0``
     - 251.2
     - 0.049
     - 0.102
   * - ``metal_raw_flag_2``
     - ``spare_46_buf0``
     - ``spare_52_buf1``
     - 304.4
     - 0.037
     - 0.083
   * - ``metal_raw_flag_3``
     - ``spare_52_buf1``
     - ``spare_62_flop0`` (first stage)
     - 218.4
     - 0.046
     - 0.095

The figures are those of the layout ``metal2`` at the slow corner with the
parasitics of its sign-off run ``metal_whole2`` (``make
metal-route-report``).
The limits are the kit's Liberty's: 2.507 ns of slew, 1.2 pF on a
``buf_4`` output and 0.3 pF on a flop's. The flag reaches the first stage
1.455 ns after the core clock edge, against the 7.1428 ns bound (5.337 ns
of slack with ideal clocks).

The two flops of ``spare_62`` take the clock leaf ``clknet_leaf_12_ring_clk``,
the ring reset copy ``net15271`` and the scan-enable copy ``net16593``, each
18 um away with 6 sinks, 8 after. Scan mode holds the ring reset released,
as for every ring flop. They join the ring chain between
``u_ring.out_data[7]`` and ``u_ring.out_data[2]``, in the order A, first
stage, second stage, B. The first stage's output then drives only the
second stage's data and scan data, which the crossing check requires. The
reverse order would give the first stage a second load (B's scan data), and
a cut between the stages of an existing synchronizer would do the same to
that one, so the script checks the order, and that A is no first stage,
before routing.

The read value is loaded into the outgoing byte register at frame position
3 (high byte) and 4 (low byte). Bit 12 is bit 4 of the high byte, and
``ID``'s bits 0 and 1 are bits 0 and 1 of the low byte. A ``mux2`` in front
of each of the three byte flops' data inputs keeps the old value and
substitutes the new one under a select:

.. list-table::
   :header-rows: 1

   * - byte flop
     - select (``nor2`` of two existing nets)
     - new value
   * - ``out_data[4]``
     - read frame at position 3 and address 0x02
     - second stage's output
   * - ``out_data[0]``
     - read frame at position 4 and address 0x00
     - 0 (the mux's tie)
   * - ``out_data[1]``
     - the same
     - 1 (the select itself)

The selects' inputs are existing nets found by their truth table over the
ring node's frame registers (position, in_valid, selected, write_frame and
the address). The low-active read terms at positions 3 and 4 and the
low-active decode of address 0x02 exist, and the decode of 0x00 exists high
only, so a spare ``inv_2`` turns it. Each tapped net has room (3 to 4 sinks
before). The mux of ``out_data[1]`` takes its select on both ``S`` and
``A1``, which gives 1 when selected. The cluster's ``tiehi`` would serve as
well, but sign-off counts a cell without a signal connection as absent from
the start, so connecting it counts as an added cell (run ``metal_whole1``).
The change uses 12 spares: 4 ``buf_4`` in ``spare_35``, ``spare_36``,
``spare_46`` and ``spare_52``, and in ``spare_62`` and ``spare_66`` 2 flops,
2 ``nor2_1``, 1 ``inv_2`` and 3 ``mux2_1``.

Antennas
~~~~~~~~

No diode can be added, so the router's antenna repair is off. A net that
broke the rule would take a spare ``antennanp`` of a cluster that it passes,
or a jumper to a higher metal. After routing, the check found no violation
on the touched nets, so no diode is used.

Scan, timing and power
~~~~~~~~~~~~~~~~~~~~~~

The scan check counts the two used spare flops as flops of the function on
the ring chain, which grows by two. The ring clock has 40 ns, and the flag's
crossing is held by the existing 7.1428 ns bound on the ``core_clk`` to
``ring_clk`` pair, so the constraints do not change. The flag's own net
gains one load and the tapped read nets one each, so setup and hold stay
within the record's tolerance of release 1.4's figures and power within 1%.

Sign-off uses ``signoff/pwlc_metal.toml``, with the same limits as
``pwlc`` and the second patched copy's synthesis as the equivalence
reference. Its ``[frozen]`` table starts from release 1.4's routed DEF and
keeps ports, pins, pin order, outline, placement, base layers and clock
tree, with the two synchronizer flops as the only exception, since they
become ring clock sinks. Logic is not kept, because the function changes,
and ``equiv`` and ``rtl`` judge it. Its own targets are no cell added,
removed, moved or resized, setup, hold and power as above, and at most 100
nets rerouted. The 35 touched nets set that count: the spare ECO rerouted
0.67 release nets for each tie net it routed, which gives about 60, and the
bound leaves room for the router's repair near the ring node.

A comparison of release 1.4's and 1.5's GDS lists the layers that differ
and fails if any layer below Metal1 does, so the change needs new masks
for metal and via layers alone. Later fixes take their spares from the
free list: the spare check leaves the used ones out and reports the reach
of those left.

Low-power respin (release 1.6)
------------------------------

Release 1.6 is a new implementation of the 140 MHz block with release
1.5's function, release 1.4's pins, pin order and outline, release 1.4's
spare clusters and every target of the specification, and it must draw at
most 72.07 mW on the workload, 5% under release 1.5's 75.864 mW
(``metal_whole2``). ``ID`` reads 0x7041. Releases 1.1 to 1.5 keep building
and signing off as they are.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

We broke release 1.5's power down before changing anything, with the
activity, corner and parasitics of the sign-off's own power run
(``metal_whole2``) and ``scripts/power_breakdown.py``. The parts add up to
75.864 mW. The macros' split between their ports is an estimate from the
kit's SRAM Liberty and the pins' activity.

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - share
   * - registers (flip-flops)
     - 30.197
     - 39.8%
   * - macro port A (estimate)
     - 29.163
     - 38.4%
   * - clock network and its gates
     - 11.845
     - 15.6%
   * - combinational logic
     - 4.566
     - 6.0%
   * - leakage, every cell and macro
     - 0.078
     - 0.1%
   * - macro port B (estimate)
     - 0.016
     - 0.0%
   * - total, the sign-off's figure
     - 75.864
     - 100%

By unit the four banks draw 43.97 mW (7.29 mW of it in each bank's two
macros), the interpolators 16.12 mW, the updater 9.38 mW, the lanes 3.24 mW
and the indexers 1.79 mW. The ring, alignment and reset units draw under
1 mW each.

The macros draw almost all of their power on port A, which reads every
cycle in all eight macros at 26.0 pJ a read (the kit's SRAM Liberty at the
typical corner). Port B reads and writes on about 1% of the cycles and
draws little. The register group is mostly the clock pins of the 5,300
flops. That ranking sets the order of the measures.

Measures
~~~~~~~~

Each saving below was estimated from ``metal_whole2``'s figures before the
first sign-off run of the respin, and measured on ``lp3``. Both are over
the whole workload run (1,479.769 us, mostly table read-back over the
ring). In operation, over the streaming window alone, the savings are far
smaller; the section "Power in operation (release 1.6.1)" gives them.

.. list-table::
   :header-rows: 1

   * - measure
     - where
     - expected saving
     - measured saving
   * - port A reads only where the word may have changed
     - ``lp/03_port_a_reads.patch``
     - 16 to 27 mW, most likely about 24 mW
     - 25.99 mW (macros 29.18 to 3.19 mW)
   * - clock gates inferred by synthesis
     - ``tools/synth_lp.tcl``
     - 2 to 3 mW
     - 4.47 mW (registers 30.20 to 25.77 mW, clock network 11.85 to
       11.80 mW with the gates)
   * - power recovery by sizing after routing
     - post-route repair
     - 0.3 to 1 mW
     - none that shows (see below)

Port A. A macro holds ``A_DOUT`` between reads (the kit's model keeps its
read register when ``A_MEN`` is low). The bank therefore keeps ``A_MEN``
low when the address equals the last edge's and no port B write went to
that word at the last edge, and the macro's output is the word that a read
would have given. ``A_REN`` stays high. The Liberty charges 0.30 pJ for a
clock edge with ``A_MEN`` low and ``A_REN`` high, and a power tool that
multiplies the duties of two pins on one net would count a read at the
square of its rate, which would understate the macros' power. A port B write at the read edge itself
is taken by the existing bypass, and it makes the next edge read again.
The estimate comes from the address pins' activity in the workload. Every
address bit of a macro toggles at most 11.2 million times a second, and
their toggles add up to at most 64 million, so between 54% and 92% of the
140 million reads a second repeat the last address. The compare costs 20
flops and two 8-bit comparators a bank. The datapath reset, which ``rst_n``
also asserts, clears the flag that allows a skip, so the first read after a
reset is always made. The port A read register takes ``A_DOUT`` only after
a read and keeps its word otherwise, so the function does not depend on
what the macro's output does between reads.

Clock gates. Synthesis infers integrated clock gates (``sg13g2_slgcp_1``)
for register groups with an enable, at most 8 flops behind a gate, so no
buffer is needed below a gate. Synthesis gave 136 gates for 987 flops, 6 to
8 a gate, in the banks (port B request, write and update registers and the
port A read register, 177 flops each) and the updater (279 flops). The estimate takes the clock pin
of a scan flop at about 4.2 uW at 140 MHz and an enable duty of about 15%,
less the gates' own power.

Sizing. The post-route repair sizes cells down on paths with slack
while setup keeps 0.2 ns at sign-off, and repairs hold with the release's
0.05 ns margin. The router reads about 0.14 ns more slack than sign-off
does, so it aims at 0.4 ns. Its first try sized the drivers of long wires
down to slews over 1 ns, which sign-off timed 0.5 ns slower than the
router, and one path missed setup by 0.054 ns (``lp_whole2``). The repair
now keeps transitions under 0.5 ns, and on ``lp3`` it gave up no slack
(0.706 ns before and after in the router's view), so sizing saved nothing
that the power figure shows. The first try was 0.21 mW lower, at the cost
of that miss.

The measured savings come from the breakdown of the signed-off layout
``lp3`` (``lp_whole3``, 45.184 mW over the whole workload run) against
release 1.5's over the same run. Port A read on
9% to 12% of the cycles of the workload (the duty of ``A_MEN``). The
clock tree did not shrink, since the tree builder put balancing delay above
the gates (1,241 tree cells against 963), so gating saved in the flops'
clock pins alone.

.. list-table::
   :header-rows: 1

   * - group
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

By unit the banks fell from 43.97 to 14.17 mW and the updater from 9.38 to
8.38 mW. The interpolators (16.12 and 16.28 mW), lanes and indexers hardly
moved, since they load every cycle.

What is not gated
~~~~~~~~~~~~~~~~~

Synthesis finds the excluded registers by query on the design as read. The
flops of the synchronizers and reset synchronizers (11 instance names of
``sync_2ff`` and ``reset_sync``, several repeated per lane, 86 flops) are never gated, because a first
stage must drive only its second stage. Every flop of the four ``fclk``
domains stays as it is (468 flops beyond the synchronizers), with the 32
FIFO entry gates of the RTL. The ring domain's registers run at 25 MHz and
are left as synthesis builds them. Enabled registers whose enable is late or
comes through a timing exception keep their multiplexer; these are mostly
the banks' host read words (128 flops), whose enable follows the host
request. ``scripts/lp_gating.py`` checks the register record of the
synthesis against the exclusions and the netlist against the 8-flop rule.

The gates' test input. Synthesis ties each inferred gate's test input low.
The floorplan hook (``flow/lp/floorplan.tcl``) joins it to ``scan_mode``, as
on the RTL's FIFO gates, so scan mode clocks every flop and every gated flop
stays on its chain. In functional mode ``scan_mode`` is 0, and sign-off
compares the netlists with the gates' test pins held at 0.

Gating check. A gate's latch closes at the gate's own clock edge, which
leads its flops by the gate's delay (0.29 to 0.40 ns at the slow corner),
while the enable leaves a leaf of the tree. Sign-off times gating checks in
both modes at both corners, and ``make lp-gating-slack`` reports each
gate's slack after the clock tree. A gate that fails is taken out, or its
enable is registered a cycle earlier in an RTL patch.

Clock tree
~~~~~~~~~~

The tree builder builds each tree to the gates' clock pins and balances a
gated branch against the ungated ones by the delay above the gate, never
below it. Every ``core_clk`` sink, gated ones included, must meet the
2.7 ns insertion and 0.6 ns skew budgets. Release 1.5 used 0.542 ns of the
skew budget.

Spares and flow
~~~~~~~~~~~~~~~

The respin runs the release's floorplan, pin, macro and grid scripts with
the respin's netlist (``flow/config_lp.mk``), in ``build/lp`` on four
threads. Each gate joins the placement region of its flops, with the logic
of its enable. The spare flow of release 1.4 then plans the clusters on the
routed respin and places them, 21 spares and 7 ties a cluster as in
release 1.4, every kind within 200 um of every cell of the function. The
planner needed 71 clusters on ``lp3`` against 69 on release 1.4. The spares count in the
power and area. Decap and metal fill follow as in the release.

Power in operation (release 1.6.1)
----------------------------------

Every power figure of releases 1.1 to 1.6 is the sign-off's ``power``
over the whole ``workload`` run of the bench, 1,479.769 us. In that run the
block streams for about 6,000 core cycles (2.9%). The rest is power-up,
table fill, lane alignment and the read-back of the touched words over the
ring at 25 MHz, with no samples in the data path. Those figures give the
power during a table read-back, not in operation, and the chip's power
budget, its supply current and the IR drop need the power in operation.
Release 1.6.1 measures it. It changes no RTL, layout, GDS or ``ID``.

Window. The power in operation is taken over the bench's streaming
alone, from the first output after the prefix periods to the last expected
output. This is the window over which the bench counts throughput.
``operating/stream_window.patch`` makes the bench print the window's ends
as ``FIGURE stream_from_ns`` and ``FIGURE stream_to_ns`` in every case run
and changes nothing else. It is applied on top of each release's bench
patches (``make op-designs``). At 140 MHz the window runs from 5,841.5
to 48,686.3 ns on ``cal_tone`` (42.845 us, 5,998 cycles) and from 5,848.8
to 34,409.7 ns on ``cal_edges`` (28.561 us); at 160 MHz from 5,487.0 to
42,980.7 ns and from 5,493.4 to 30,487.1 ns.

Inputs. ``cal_tone`` (the ``workload`` run) is the calibration tone at
0.0431 of the sample rate at about half scale, with calibration on: the
typical point. ``cal_edges`` is a near full-scale tone at 0.4317 of the
sample rate, where each phase's cell changes almost every cycle. It was
chosen as the peak, but it measured lower than the tone on every layout
(see below), so the budget takes the higher of the two.

Configurations. ``signoff/pwlc_metal_tone.toml`` and ``_peak`` (release
1.5, layout ``metal2``), ``pwlc_lp_tone`` and ``_peak`` (release 1.6,
``lp3``) and ``pwlc_160_tone`` and ``_peak`` (release 1.3) each include
the locked limits of the same name, which are the release's limits without
a power goal. ``scripts/op_config.py`` writes each one from its release's
configuration. It changes the limits file, the design copy with the window
patch and ``[power]`` (the run and the two window figures). It leaves out
the release's own goals, which judge the release against its predecessor
over the whole run. ``make op-configs-check`` holds the committed files to
the script. The respin's two run whole. The other four run ``bench``,
``placement``, ``power``, ``ir`` and ``goals``: ``goals`` needs the first
two for throughput, latency and the areas. ``make operating-power`` runs
all six and is not part of ``make signoff``.

Results
~~~~~~~

Power is at the typical corner (1.2 V, 25 C), with the activity of a
simulation without cell delays, so glitches are left out. The macros'
split between their ports is an estimate from the kit's typical SRAM
Liberty. ``runs/operating_power.rst`` has the full tables
(``make op-record``).

.. list-table:: Power in operation and over the whole run (run ``op2``; whole run from each release's record run)
   :header-rows: 1

   * - layout
     - whole run (mW)
     - tone (mW)
     - peak (mW)
     - supply current at the peak (mA)
     - supply current, higher of the two (mA)
     - IR drop at the peak, VDD / VSS
     - IR drop streaming the tone, VDD / VSS
     - window (ns)
     - runs
   * - release 1.5 (``pwlc_metal``)
     - 75.864
     - 105.411
     - 103.695
     - 86.41 at 1.20 V
     - 87.84 (tone)
     - 0.088% (1.050 mV) / 0.051% (0.614 mV)
     - 0.088% (1.060 mV) / 0.051% (0.608 mV)
     - tone 5841.5 to 48686.3; peak 5848.8 to 34409.7
     - ``op2/pwlc_metal_tone``, ``op2/pwlc_metal_peak``
   * - release 1.6 (``pwlc_lp``)
     - 45.184
     - 103.687
     - 102.116
     - 85.10 at 1.20 V
     - 86.41 (tone)
     - 0.067% (0.802 mV) / 0.048% (0.581 mV)
     - 0.067% (0.802 mV) / 0.051% (0.608 mV)
     - tone 5841.5 to 48686.3; peak 5848.8 to 34409.7
     - ``op2/pwlc_lp_tone``, ``op2/pwlc_lp_peak``
   * - release 1.3 (``pwlc_160``)
     - 86.469
     - 120.512
     - 118.526
     - 98.77 at 1.20 V
     - 100.43 (tone)
     - 0.070% (0.835 mV) / 0.054% (0.650 mV)
     - 0.069% (0.830 mV) / 0.054% (0.648 mV)
     - tone 5487.0 to 42980.7; peak 5493.4 to 30487.1
     - ``op2/pwlc_160_tone``, ``op2/pwlc_160_peak``

The tone draws more than ``cal_edges`` on every layout. The data path
draws about the same on both inputs (combinational logic 16.10 and 16.20
mW, interpolators 29.66 and 29.37 mW on release 1.6). The difference is
port B, which is accessed less often on ``cal_edges``. Its read duty is
0.077 a cycle against 0.108 on the tone. ``cal_edges`` updates at rows 0
and 31 and columns 0 and 15, where the corners of an update merge into
fewer words (tests/cases, ``cal_edges``). That is the likely cause; it was
not counted word by word. The chip's budget and supply current therefore
take the tone's figure.

Release 1.6 in operation
~~~~~~~~~~~~~~~~~~~~~~~~

Streaming the tone, release 1.6 draws 103.687 mW against release 1.5's
105.411 mW, 1.6% less. Streaming ``cal_edges`` it draws
102.116 mW against 103.695 mW (1.5% less). **The
respin is not 5% under release 1.5 in operation, so it has not reached its
intent there.** Its 40% saving holds only over the whole run, whose
read-back leaves the address standing still for most cycles.

.. list-table:: Release 1.6 against release 1.5, streaming the tone (``pwlc_metal_tone``, ``pwlc_lp_tone``)
   :header-rows: 1

   * - group
     - release 1.5 (mW)
     - release 1.6 (mW)
     - saving (mW)
   * - registers
     - 41.959
     - 39.322
     - 2.637
   * - clock network with its gates
     - 11.846
     - 12.423
     - -0.577
   * - combinational logic
     - 15.746
     - 16.097
     - -0.351
   * - macro port A (estimate)
     - 29.790
     - 29.773
     - 0.017
   * - macro port B (estimate)
     - 5.991
     - 5.995
     - -0.004
   * - leakage
     - 0.078
     - 0.078
     - 0.000
   * - total
     - 105.411
     - 103.687
     - 1.724

Port A. The read skip depends on the address standing still. In
streaming the cell address changes on almost every cycle, and ``A_MEN`` is
high on 99.87% to 99.88% of the cycles of each macro, so the skip saves
nothing there. Over the whole run it saved 25.99 mW.

Clock gates. The gates save 2.64 mW in the registers. The 168 gates and
the tree above them (1,409 clock cells against 995) cost 0.58 mW, and the
combinational logic with the gates' enables rose by 0.35 mW, so gating
nets about 1.7 mW in operation.

Port B and the updater against the plan. The plan took port B at up to
three reads and three writes a macro in 16 cycles, 12.5 mW for the eight
macros. The sign-off gives 6.0 mW streaming the tone. That is low for two
reasons. The power tool multiplies the duties of ``B_MEN`` and ``B_REN``,
which share a net, and so counts each access at the square of its rate.
Counted once per net, the breakdown gives 10.1 mW. The rest of the gap is
that an update does not always take three words in every macro of its
phase: at row 31 the even macro is left alone, and at the edges the corners
merge. The updater itself draws 10.81 mW (release 1.5) and 10.09 mW (1.6)
in operation, against 9.38 and 8.38 mW over the whole run. The two are
close because most of the updater's power is the clock pins of its 647
flops and logic that toggles on ``core_clk`` whether samples stream or not
(3.20 mW of combinational power over the whole run on release 1.6); its
port B accesses are what wait for streaming samples.

Next measures
~~~~~~~~~~~~~

The streaming breakdown of release 1.6 on the tone (``pwlc_lp_tone``)
ranks what a later respin could take. 5% of release 1.5's
105.411 mW is 5.27 mW. Each saving is an estimate from the
unit-by-group table, written before any such change. This release
implements none of them.

.. list-table::
   :header-rows: 1

   * - rank
     - measure
     - where the power is (``pwlc_lp_tone``)
     - expected saving
     - risk
   * - 1
     - Operand isolation in the updater: hold the inputs of its
       multipliers and accumulators in the three cycles of four in which
       it takes no sample
     - updater combinational logic 4.51 mW
     - 1.5 to 3 mW
     - low to medium: hold gates or enabled registers in front of the
       multipliers add delay to the updater's paths, whose slack was not
       read for this estimate; the function is unchanged since those
       results are not used
   * - 2
     - No port B write-back of a word whose update leaves it unchanged (a
       step that rounds to zero)
     - port B 6.0 mW in the sign-off, 10.1 mW counted once per net
     - 1 to 4 mW, depending on how many steps round to zero once the table
       has settled; the model can count them before any RTL change
     - medium: the decision comes after the read and the add in the same
       slot, and a port A read of that word at the same edge must still see
       the right word (the bank lockstep bench)
   * - 3
     - Gating the updater's registers between its slots, beyond the 279
       flops already gated
     - updater registers 4.01 mW and its clock 1.57 mW
     - 0.5 to 1.5 mW: streaming, the outputs of 593 of its 647 flops
       change on more than 5% of the cycles (the breakdown's register
       table), so gating pays only where a flop holds between slots
     - low: gating checks and the tree as in release 1.6
   * - 4
     - A clock tree built to the gates' insertion, without balancing delay
       above the gates
     - clock network 12.42 mW, 0.58 mW more than release 1.5's
     - 0.3 to 0.6 mW
     - medium: the 0.6 ns skew budget over all sinks
   * - 5
     - The interpolators' multipliers: narrower partial products or
       another multiplier structure
     - interpolators' combinational logic 7.30 mW and registers 18.04 mW,
       all of it loaded every cycle
     - 0.5 to 2 mW (glitches, which the figure leaves out, would add to
       it)
     - high: 14-bit exactness, the fixed 12-cycle latency and setup at
       140 MHz

Port A has no further measure in operation: each bank reads one word in
each of its two macros every cycle, and fewer reads would change the
table's organization. Together the first three give 3 to 8.5 mW, about 5.8
mW at their middle, which would reach 5% (5.27 mW) only if the
estimates hold; the fourth and fifth add 0.8 to 2.6 mW.

Second low-power respin (release 1.7)
-------------------------------------

Release 1.7 is a new set of base layers for the 140 MHz block that aims at
the power in operation. Streaming the calibration tone it may draw at most
100.14 mW and streaming ``cal_edges`` at most 98.51 mW, each 95% of
release 1.5's figure on that input (``op2``), and over the whole workload
run at most 47.44 mW, release 1.6's 45.184 mW plus 5%. It keeps release
1.5's function, registers and 12-cycle latency, release 1.4's pins, pin
order and outline, and spares as in release 1.4. The RTL is release 1.6's
copy with the patches in ``lp2/``: ``ID`` 0x7051 and its expected bench
value, each in a patch of its own, then one patch for each measure. The
bench is release 1.6's with the streaming window patch, which the
configuration ``signoff/pwlc_lp2.toml`` needs for its power window.

Measures
~~~~~~~~

We wrote the estimates of each measure before its RTL
(``runs/lp2/estimates.rst``), from release 1.6's streaming breakdowns and
an activity count of release 1.6 in the same windows (``make
lp2-activity``, ``runs/lp2/activity.txt``).

*Delay lines* (``lp2/03_delay_lines.patch``). The interpolators shifted
the sample ``x`` from edge 3 to 9, ``fa`` to 7 and ``fs`` to 5, 124 flops a
phase loading every cycle. Now ``x`` waits in seven entries and ``fs`` in
three, and one entry of each is written a cycle, from one-hot slot
registers at the top level that all four phases share. The entry that the
next edge overwrites is the one written as many edges back as the shift
had stages, so it is the one read. The index forms ``fa`` from the
sample's bits 6 to 2, so ``fa`` is taken from the ``x`` entry written five
edges back and its own 25 flops a phase go, and synthesis drops the
index's ``fa`` register since nothing reads it. Under ``rst_n`` every entry
loads (``delay_fill``, one cycle behind the core reset), so when the reset
ends all entries hold the zeros of the reset, as the shift would. A
datapath reset leaves the rotation running, so the entries always carry
exactly what the shift carried. ``delay_fill`` is a register of its own
because synthesis leaves an enable that contains a reset ungated.

*Port B write skips* (``lp2/04_port_b_write_skip.patch``). An update's
write-back of a word that it leaves equal in both halves keeps ``B_MEN``
and ``B_WEN`` low. The old halves pass the port B read register one step
before their write, so the bank keeps the high half of words c-1 and c and
whether the low half of word c changes, and compares word c+1 in the read
register itself. Whole words are compared, so a word whose two copies of a
point differ after an interrupted update is still written. The macro, a
port A read at the same edge and the standing-address flag then all see
the word that the write would have left. Host writes always go through:
the host may write a word that was never filled, and in a four-state run
the comparison with an unknown word gave unknown write enables.

*Port A at row 31* (``lp2/05_row31_even_read.patch``). At row 31 the even
macro's word is not used, so its ``A_MEN`` stays low, and the
standing-address flag of that macro is cleared, because its read register
no longer holds the word at the standing address.

*Updater registers*. ``phi``, ``random_state``, ``base``, ``chat`` and
``remaining`` change on under a quarter of the cycles and have no gate,
because each enable holds the datapath reset and synthesis leaves such an
enable ungated. The estimate is at most 0.28 mW. It was not built: the
three measures above met both goals, and an instantiated gate for each
byte of these registers would add 16 gates to the updater's tree. Operand
isolation in the updater saves nothing, since its two multipliers serve a
four-slot schedule, and the clock tree has nothing to recover, since
release 1.6's clock rise was its gates' own power.

Hazards
~~~~~~~

A rotating entry must be read exactly when the shift would have delivered
it, after every reset and from the first sample after alignment. The
locked bench measures the latency (12 cycles), and the lockstep bench
holds every output to release 1.5's on every cycle, including the words
between valid outputs after each kind of reset. A skipped write must leave
the same word as the write, for the macro, the bypass and the flag, and
the row-31 skip must clear the flag, or a later read of the same even word
would keep a stale one. The bank lockstep bench checks both rules on every
edge against release 1.5's macro model, and the whole-block lockstep bench
catches a planted fault of each. No multicycle path is used. The gating
check, the scan chains, the crossings and the equivalence check are as in
release 1.6.

Figures
~~~~~~~

Power is the sign-off's ``power`` at the typical corner from a run
without cell delays, so glitches are not counted, and the macros' share
comes from the kit's typical SRAM Liberty, so it is an estimate. The tool
takes a macro port's access probability as the product of its pins'
duties, and ``B_MEN`` and ``B_REN`` share one net, so we also give port B
with each control net counted once (``make lp2-breakdown``).

.. list-table::
   :header-rows: 1

   * - layout
     - whole run
     - streaming the tone
     - streaming ``cal_edges``
   * - release 1.5 (``metal2``)
     - 75.864
     - 105.411
     - 103.695 mW
   * - release 1.6 (``lp3``)
     - 45.184
     - 103.687
     - 102.116 mW
   * - release 1.7 (``lp2_3``)
     - 43.108
     - 99.041
     - 97.301 mW
   * - release 1.7.1 (``lp2_6``)
     - 42.901
     - 99.020
     - 97.404 mW
   * - limit
     - 47.44
     - 100.14
     - 98.51 mW

Release 1.7 is 6.0% under release 1.5 on the tone and 6.2% on
``cal_edges``. Counted with each control net once, the macros draw 37.753
mW on the tone in release 1.7 against 40.607 mW in release 1.5, and the
saving counted that way is 6.0% on both inputs, so it stays over 5%.

Each measure's saving is read from the unit-by-group breakdowns of
release 1.6 and 1.7 (``runs/lp2/power_breakdown_*``); the measures were
built together, so the split goes by the units each one touches.

.. list-table::
   :header-rows: 1

   * - measure
     - where
     - expected, tone / ``cal_edges``
     - measured, tone / ``cal_edges``
   * - delay lines
     - interpolators and indexers
     - 3.8 / 3.8 mW
     - 2.78 / 2.83 mW (interpolators 2.40 / 2.44, indexers 0.39 / 0.39)
   * - port B write skips
     - macro port B, less the banks' new logic and clock
     - 0.40 / -0.02 mW
     - 1.71 / 0.22 mW (port B 2.59 / 1.06, banks' cells -0.88 / -0.84)
   * - port A at row 31
     - macro port A
     - 0 / 1.67 mW
     - 0.03 / 1.64 mW
   * - all, against release 1.6
     -
     - 4.5 / 5.7 mW
     - 4.65 / 4.82 mW

The delay lines gave less than expected: the interpolators' registers fell
by 3.19 mW, as estimated, but their read multiplexers added 1.00 mW of
logic against the 0.40 mW expected, and the clock tree gave back only 0.21
mW. Port B fell by more than the writes left out, since the tool's
product of duties falls twice when ``B_MEN`` falls; counted once per net it
fell by 2.52 mW on the tone. The banks' clock rose by 0.53 mW with the 36
gates of the old halves.

Release 1.7.1 lays out release 1.7's RTL with a bank that takes no update
request while it runs a fill and a ``TBL_CMD`` decode of all its bits,
44 more cells in synthesis. With sink clusters of 8 its layout drew 100.42
mW on the tone, the clock network alone 0.83 mW over ``lp2_3``'s, and with
clusters of 12 it drew 99.020 mW, so layouts of one netlist spread over
about 1.4 mW, as much as the margin to the limit.

Verification
------------

The Python reference model (``model/pwlc_model.py``) follows
the interface specification to the bit and the cycle. It generates the calibration
vectors in ``tests/cases/`` (``model/make_cases.py``). The self-checking
testbench (``tb/``) is written from the specification alone, not from the
RTL; it carries its own reference of the static
correction and checks every output word, and compares calibration runs with
the model's vectors. Its runs, the review findings they cover and their
results are listed in the design review table and the README.

Sign-off is the ``signoff`` command, configured in ``signoff/pwlc.toml``.
The project's own scripts cover what it does not measure: lane spread and
insertion delay, ``core_clk`` insertion and skew, utilization, the
floorplan and scan rules, scan shift and the four-state reset check.

Bank lockstep bench
~~~~~~~~~~~~~~~~~~~

The bank lockstep bench (``tests/unit/pwlc_bank_lockstep_tb.sv``) compares
every output of release 1.5's bank with a respin's on every cycle, and
holds every port A read and port B write of the respin to that release's
rule. On release 1.7's bank (``make lp2-bank-lockstep``) the rule leaves
out an update's write-back of a word it leaves unchanged, which keeps the
standing-address flag set, and never reads the even macro at row 31, which
clears it; we tell an unchanged word from release 1.5's macro model. Row 31
now comes only as the index drives it, with ``lo_odd`` high and both macros
at row 15 in one column: with ``lo_odd`` high and any addresses, three
seeds of 1,000,000 cycles still agreed, and only ``lo_odd`` low, which the
index never drives there, uses the even word that the respin no longer
reads.

.. list-table::
   :header-rows: 1

   * - bank
     - runs
     - result
     - time
   * - release 1.7's (``make lp2-bank-lockstep`` and ``-bad``)
     - 8 seeds of 1,000,000 cycles; 7 planted faults
     - no mismatch and no edge off the rule; 15,052,257 port A reads
       skipped (790,904 of them at row 31) and 42,608 write-backs left
       out; the 5 faults of the function failed on an output, the 2 that
       only cost power on the rule
     - 4.3 s; 1.4 s

Lockstep bench of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 must behave like release 1.5 on every port and every cycle,
except the ``ID`` register, and release 1.7.1 too wherever no fill runs
with ``cal_en`` set and no ``TBL_CMD`` value with a reserved bit is written,
which the bench's runs never do. We run both RTL copies in one simulation:
release 1.5's modules are renamed with the suffix ``_ref``, the new top
becomes ``pwlc_respin``, and a wrapper named ``pwlc``
(``tests/unit/pwlc_lockstep_wrapper.sv``) drives the pins from the new copy
while the project's own bench, the new copy's ``tb/`` unchanged, drives it.
The wrapper samples every output of both copies at the falling edge of its
clock, half a period before the edge that takes the next value:
``dec_data0`` to ``dec_data3``, ``dec_valid`` and ``scan_out[12:5]`` on
``core_clk``, ``ring_out_data``, ``ring_out_valid`` and ``scan_out[4]`` on
``ring_clk``, and ``scan_out[3:0]`` on the lane clocks. In the team's
simulator the comparison takes four states, so an unknown on one side only
is a mismatch; Verilator has two. Bytes 3 and 4 of an ``ID`` read addressed
to the node are the one exception: there each side must carry its own
release's value, 0x7032 for release 1.5 and the new copy's as given to the
run. The first mismatch ends the run with its time, port and both values,
and a run passes only with exit 0, the bench's PASS line and the lockstep's.
Where the bench resets the ring domain alone, the wrapper forces the same
reset in both copies at once.

On release 1.7.1's copy (``make lp2-lockstep`` on the files of
``a3b7ced``) all 43 runs passed in each simulator again, with 5,343,761
``core_clk`` cycles compared in the team's simulator. On release 1.7's copy (on the files of
``7542c79``) all 43 runs passed in each simulator, with 5,343,761 ``core_clk`` and
954,094 ``ring_clk`` cycles compared in the team's simulator and 644
``ID`` bytes held to each release's own value, in 106 s of wall time.
``make lp2-lockstep-bad`` caught its three planted faults in both
simulators: the ``x`` entry of edge 9 read a cycle late at ``core_clk``
cycle 753 of ``workload``, the write of a word whose low half alone
changes at cycle 1,038 of ``workload``, and the row-31 skip that leaves
the flag set only on ``table`` (cycle 406,904), since the streaming cases
never come back to the stale word. A fourth fault, the entries left
unfilled under ``rst_n`` (the sign-off's one surviving mutant, ``delay_fill``
stuck at 0), was caught on ``resets_together``. The new copy held to 0x7032
failed at the first ``ID`` read. An earlier copy, which left out unchanged host
writes too, failed the four ``table`` runs in the team's simulator: a host
write of a word never filled compared against an unknown word and gave
unknown write enables, so patch 04 now leaves host writes alone.

Before release 1.7's copy existed we ran the rules on release 1.6's copy
(``ID`` 0x7041), which has release 1.5's function by design, with two
stand-in faults on its ``pwlc_interp.sv``: the output register keeps its
last word through a datapath reset, which the bench does not see since it
reads ``dec_data`` only with ``dec_valid`` high, and the gain's low sample
bits are taken from the delay line one entry early, which the bench also
catches. The table below is from that copy, four jobs at a time (``make
lp2-lockstep LP2_LOCKSTEP_RELEASE=1.6`` and its ``-ci`` and ``-bad``
targets).

.. list-table::
   :header-rows: 1

   * - run set
     - runs
     - result
     - time
   * - whole set, team's simulator
     - the 12 runs of ``design.json``, 4 ring domain resets and 27 more
       seeds (43)
     - 43 passed; 5,343,761 ``core_clk`` and 954,094 ``ring_clk`` cycles
       compared, 322 ``ID`` reads
     - 45.7 s of simulation
   * - whole set, Verilator
     - the same 43
     - 43 passed; 5,344,023 and 954,175 cycles
     - two builds of 17 s, 93.7 s of simulation
   * - CI subset
     - the 12 runs and one ring domain reset in the team's simulator,
       ``workload`` and that reset in Verilator, the wrong ``ID``, a thin
       summary
     - 15 passed, both bad inputs failed
     - 41.8 s
   * - planted faults
     - output held through a datapath reset; delay-line entry one early
     - caught in both simulators; the held output on ``workload`` in the
       team's simulator (an unknown at the first reset) and on ``table`` in
       Verilator, the delay line at ``core_clk`` cycle 1,038 of ``workload``
     - 71.0 s with the wrong ``ID`` and the thin summary
   * - wrong ``ID`` (new copy held to 0x7032)
     - ``workload`` seed 1
     - mismatch at byte 4 of the first ``ID`` read, 729 ns, in both
     - under 1 s of simulation

The whole set covers the calibration tone and ``cal_edges`` on four clock
phases each, host table writes during traffic, calibration on and off, raw
operation, and 292 ``rst_n`` pulses, 240 datapath resets and 2,072 lane
resets with words passing, and 60 resets of the ring domain alone. Each
simulator's runs together must show every one of these, or the set fails.
The second copy costs little time. Run alone, the tone takes 1.2 to 1.3 s
in lockstep against 1.1 to 1.5 s for the bench on one copy in the team's
simulator, and 3.5 s against 2.3 s in Verilator, whose build takes 17 s
against 13 s. The team's simulator is the faster, so it runs every set;
Verilator runs beside it because sign-off uses it. ``make
lp2-lockstep-bad`` needs at least three planted faults for release 1.7 and
fails with fewer.
