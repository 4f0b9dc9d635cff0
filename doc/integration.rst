pwlc integration notes
======================

pwlc is the piecewise-linear corrector of the 560 MS/s four-way interleaved
digitizer. It captures the four converter lanes at its west edge, corrects
offset and gain from tables held in eight SRAMs and delivers four 14-bit
samples every 140 MHz core cycle to the decimation filter at its east edge.

The block goes to the chip as a hard partition. These notes describe the
release layout ``route3``: the routed design ``route2`` (commit
``b6b23a3``) with decap cells filling the gaps in its rows (commit
``b85e146``) and the metal fill that the final stage adds to its GDS. Its
whole sign-off run is ``whole6``, with the density deck left to the
chip's sign-off (see "What sign-off did not check"); ``whole5``, on the
same GDS and DEF with the deck, gave the same figures. The decap cells
changed no wire, so the timing figures of ``route2`` (runs ``whole2`` and
``whole4``) and of ``route3`` are equal; power and IR changed a little with
the decap cells' leakage. Every figure below names the run it comes from.

Outline and layers
------------------

The die is 1,339.2 x 2,142.72 um (2.870 mm2), with its origin at the
south-west corner. It is placed with the long edges west and east, as drawn
(DEF orientation N), and every coordinate in these notes is in that frame.
The 200 x 200 um square at the origin is a keep-out for the converter's
monitor. Cells and rows stay 10 um inside the die edge.

Inside, the block is cut into four horizontal stripes, phase 0 at the
south. Each stripe carries one phase from its lane pins on the west edge,
through its two SRAMs in the SRAM column, to its output pins on the east
edge.

.. list-table::
   :header-rows: 1

   * - layer
     - use in the block
   * - Metal1
     - cell wiring and the supply rails along the rows
   * - Metal2 to Metal5
     - signal wires, with the pins on Metal2 (north and south edges) and
       Metal3 (west and east edges). The SRAMs bring their supply on
       Metal4, and Metal5 also carries supply straps over the SRAMs.
   * - TopMetal1
     - vertical VDD and VSS straps, which are the block's supply pins
   * - TopMetal2
     - nothing. It belongs to the chip.

Over the block the chip may route on TopMetal2 only.

Pins
----

Each lane enters on the west edge as one group of 13 pins at the middle of
its stripe, with ``fclkN`` in the middle of its 12 data bits so that the
capture flops see even clock and data wires. The outputs of each phase
leave on the east edge at the same height as its lane, and ``dec_valid``
sits just above phase 0's group. The ring pins, ``ring_clk``, ``rst_n`` and
``core_clk`` are on the north edge, and the scan pins on the south edge
east of the keep-out. Every signal pin is a 0.2 x 0.72 um rectangle that
touches the die edge.

The tables below are ``doc/pin_map.rst``, which ``make pin-map`` writes from
the final DEF (``scripts/pin_map.py``). Its header carries the DEF's
SHA-256, which is the one that sign-off runs ``whole5`` and ``whole6``
recorded as their input. Pins are listed along each edge, west and east from south to north,
north and south from west to east.

.. include:: pin_map.rst

Keep-out
--------

The square from (0, 0) to (200, 200) um is kept for the converter's
process and temperature monitor. The block has a placement blockage and a
routing blockage on every layer from Metal1 to TopMetal2 there, and draws
nothing in it (``make check-floorplan-final`` on ``route3``). The three
westmost pairs of TopMetal1 straps stop at y = 201.64 um, and no pin lies
on the keep-out's edges.

At the chip level the square takes the monitor and its wiring on any
layer. Nothing of the block may be placed or routed in it. The monitor's
wires leave the square to the west or south, outside the block, or run
over the block on TopMetal2.

Power
-----

The block has one supply, VDD and VSS, at 1.2 V (1.08 V at the slow corner
and 1.32 V at the fast one). The supply pins are the TopMetal1 straps of
the grid. They are 4 um wide and stand in pairs, VSS to the west and VDD
2 um east of it, with 22 pairs at a pitch of 61.24 um across the whole
width. The pitch puts one pair just inside the rows on each side of the
SRAM column. The straps run from about y = 11 um to y = 2,132 um, and the
pin map gives each one.

The chip connects with horizontal TopMetal2 straps across the block and
TopVia2 vias down onto the TopMetal1 straps of both nets wherever they
cross. The straps can take vias anywhere along their length. Over the
keep-out there is nothing to land on, because the three western pairs
start above it.

.. list-table:: Static IR drop over the whole workload run (sign-off ``ir``, run ``whole6``; ``whole5`` the same)
   :header-rows: 1

   * - rail
     - drop
     - worst point
   * - VDD
     - 0.962 mV (0.080%)
     - ``clkbuf_7_22__f_core_clk`` at (656.40, 1270.59)
   * - VSS
     - 0.595 mV (0.050%)
     - ``rebuffer15846`` at (289.00, 1077.51)

The drop is static, at the workload's power below, with each rail fed at
the ideal supply over all 22 of its TopMetal1 pin shapes. The chip's own
drop down to the pins comes on top of it. The requirements give 3% per rail
for both levels together, so the chip's grid, including the stretch of
TopMetal1 between two of its TopMetal2 straps, may drop just under 2.92%.
The 92,285 decap cells in the rows (84,681 ``sg13g2_decap_8`` and 7,604
``sg13g2_decap_4``) add on-die decoupling between VDD and VSS; their
capacitance was not measured, and no dynamic drop was judged.

.. list-table:: Power over the whole workload run, 1,479.769 us (sign-off ``power``, run ``whole6``, mode ``func``, typical corner, 1.2 V, 25 C; ``whole5`` the same)
   :header-rows: 1

   * - part
     - mW
   * - total
     - 75.78
   * - clock network
     - 11.82
   * - registers
     - 30.15
   * - logic
     - 4.63
   * - SRAMs
     - 29.18
   * - leakage (part of the total)
     - 0.08

That is about 63 mA from the supply. The workload is the testbench's
``workload`` run, the ``cal_tone`` calibration case (seed 1, 1.48 ms). Its
activity comes from a simulation without cell delays, so glitch power is
left out.

These figures are the power over the whole run, and the block streams for
only 2.9% of it. The rest is power-up, table fill, lane alignment and the
read-back of the table over the ring, with no samples in the data path. They
are not the power in operation, and the chip's budget must not take them.

Power in operation. Release 1.1 itself was not measured streaming. Release
1.5 was (release 1.6.1, run ``op2``, ``pwlc_metal_tone`` and ``pwlc_metal_peak``). Its
layout is release 1.1's with the raw-output ECO, the spare cells and the
metal-only change, and over the whole run it draws within 0.2% of release
1.1 (75.864 against 75.776 mW in the record). Over the streaming window
alone it draws 105.411 mW on the calibration tone and
103.695 mW on ``cal_edges``, a near full-scale tone near the
Nyquist rate. The tone is the higher, about 87.8 mA from the
supply. Its static IR drop at that power is 0.088% (1.060 mV) on VDD
and 0.051% (0.608 mV) on VSS, and at ``cal_edges`` 0.088% (1.050 mV)
and 0.051% (0.614 mV). The chip's power budget and supply current for
releases 1.1, 1.2, 1.4 and 1.5 should take release 1.5's streaming figure
on the tone. For releases 1.1, 1.2 and 1.4 that is an estimate from a
layout that shares their cells and wires, not a measurement.

Clocks
------

Six clocks enter the block, each on its own pin. Every clock tree is built
inside the block, and the figures below are from the pin to the register
clock pins, with the 5% derates.

.. list-table:: Insertion delay (``make clock-tree`` on ``route2``, ``runs/clock_tree.txt``) and mean arrival at the registers (sign-off ``clocks``, run ``whole2``), in ns
   :header-rows: 1

   * - clock
     - period
     - sinks
     - insertion, slow
     - insertion, fast
     - mean arrival, slow / typical / fast
   * - ``core_clk``
     - 7.1428
     - 4,607 flops, 16 SRAM clock pins
     - 1.305 to 1.847
     - 0.668 to 0.968
     - 1.731 / 1.140 / 0.792
   * - ``fclk0``
     - 7.1428
     - 121 flops
     - 0.759 to 0.878
     - 0.330 to 0.379
     - 0.844 / 0.526 / 0.347
   * - ``fclk1``
     - 7.1428
     - 121 flops
     - 0.622 to 0.719
     - 0.272 to 0.319
     - 0.683 / 0.433 / 0.289
   * - ``fclk2``
     - 7.1428
     - 121 flops
     - 0.602 to 0.691
     - 0.261 to 0.304
     - 0.659 / 0.418 / 0.279
   * - ``fclk3``
     - 7.1428
     - 121 flops
     - 0.672 to 0.794
     - 0.293 to 0.347
     - 0.745 / 0.469 / 0.315
   * - ``ring_clk``
     - 40
     - 207 flops
     - 0.443 to 0.500
     - 0.197 to 0.232
     - 0.481 / 0.306 / 0.209

``core_clk`` skew over all its sinks is 0.542 ns slow and 0.300 ns fast.
The SRAM clock pins are pulled early on purpose, to relieve hold at their
inputs. Among the flip-flops alone the skew is 0.348 ns slow and 0.217 ns
fast, and the SRAM pins arrive 0.241 to 0.283 ns (slow) and 0.098 to
0.130 ns (fast) before the flip-flops' mean (``runs/clock_tree.txt``). The
plan's limits are 0.6 ns of skew over all sinks and 2.7 ns of insertion for
``core_clk``, and 1.2 ns of insertion for each ``fclkN``.

The output budget of ``dec_data`` and ``dec_valid`` is counted from
``core_clk``'s mean arrival at the block's registers, not from the pin. The
decimation filter's registers should therefore be clocked at that point,
which means that the chip's tree to the filter is balanced to the block's
``core_clk`` pin plus the mean arrival in the table, at each corner. A filter
clock that arrives earlier takes time from the 3.2 ns budget, and one that
arrives later takes it from hold, because the block guarantees its outputs
only from that point on (a minimum output delay of 0).

Each ``fclkN`` comes from its sub-converter with its lane. The lane budget
is a window at the block's pins around the rising ``fclkN`` edge at its own
pin, and the block's own tree is already inside its timing. The chip only
has to keep that window, which means that the 12 data wires of a lane and
its clock wire must reach the pins with matched delays. Any skew between
them at the pins comes out of the converter's window.

The ring budgets are counted from ``ring_clk``'s mean arrival in the same
way, and the neighbouring ring nodes' clocks should be balanced to that
point too. At 40 ns with 20 ns each way the ring has
plenty of room.

All six clocks are asynchronous to each other, and every crossing is made
and bounded inside the block, so the chip has no timing path between them
through the block. Note that ``core_clk`` must come from the same source as
the converter's clocks (the sampling clock divided by four). Each lane FIFO
absorbs any phase at alignment and, after it, a drift of the lane against
``core_clk`` of less than 2 core periods earlier or 3 later (interface
specification, Sync pattern and alignment), but not a frequency difference.

In test all six pins are driven from one 25 MHz source (see Scan).

Port budgets
------------

The budgets below are those of the architecture. They assume that every
input is driven by an ``sg13g2_buf_4`` and every output loaded with 20 fF,
and a chip net that differs must be timed with the block's Liberty views.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - budget
     - counted from
   * - ``lane0_data`` to ``lane3_data``
     - func
     - ``fclk0`` to ``fclk3``
     - valid from 1.3 ns before to 1.3 ns after the rising edge (input
       delay 5.8428 ns max, 1.3 ns min)
     - the ``fclkN`` edge at its pin
   * - ``dec_data0`` to ``dec_data3``, ``dec_valid``
     - func
     - ``core_clk``
     - output delay 3.2 ns max, 0 min
     - mean arrival at the registers
   * - ``ring_in_data``, ``ring_in_valid``
     - func
     - ``ring_clk``
     - input delay 20 ns max, 0 min
     - mean arrival at the registers
   * - ``ring_out_data``, ``ring_out_valid``
     - func
     - ``ring_clk``
     - output delay 20 ns max, 0 min
     - mean arrival at the registers
   * - ``scan_in``, ``scan_out``
     - func
     - the chain's clock
     - 3.5714 ns max, 0 min (idle)
     - mean arrival at the registers
   * - ``rst_n``
     - func
     - none
     - asynchronous
     -
   * - every port but the clocks and ``scan_mode``
     - scan
     - the port's domain (``core_clk`` for ``scan_en`` and ``rst_n``)
     - 10 ns max, 0 min, at 25 MHz
     - mean arrival at the registers

The lane timing sheet (``runs/lane_timing.txt``, ``make lane-timing`` on
``route2``) gives the block's own part of the lane capture. The data delay
runs from the lane pin to the capture flop's D pin, and the clock delay from
the ``fclkN`` pin to its CLK pin. The spread is the widest difference of
the data-to-clock offset over the 12 bits of a lane, which is what the
block takes from the converter's window.

.. list-table:: Lane capture, slow / fast corner
   :header-rows: 1

   * - lane
     - data delay (ns)
     - clock delay (ns)
     - spread (ps)
   * - 0
     - 0.095 to 0.126 / 0.041 to 0.054
     - 0.772 to 0.855 / 0.334 to 0.370
     - 21 / 9
   * - 1
     - 0.096 to 0.122 / 0.041 to 0.052
     - 0.622 to 0.688 / 0.272 to 0.301
     - 16 / 6
   * - 2
     - 0.094 to 0.119 / 0.040 to 0.051
     - 0.605 to 0.669 / 0.265 to 0.293
     - 16 / 7
   * - 3
     - 0.104 to 0.166 / 0.044 to 0.074
     - 0.672 to 0.745 / 0.293 to 0.326
     - 50 / 23

The spread may reach 350 ps. Over all lanes and both corners the clock
reaches a capture flop 0.21 to 0.76 ns after its data, which the window's
1.3 ns of hold covers. Sign-off times the lane inputs against the window
itself, so nothing more is needed from the chip than the window at the
pins.

Reset
-----

``rst_n`` is active low and may be asserted at any time, without reference
to a clock. It must stay low for at least 160 ns (four ``ring_clk``
periods) with every clock running (interface specification, Resets).

Each domain leaves reset on its own. The ring and each lane release through
a reset synchronizer of two flops, which asserts asynchronously and
releases two edges of the domain's clock later. The core synchronizes both
edges of ``rst_n`` through two flops and resets synchronously, so that no
register that drives an SRAM input changes between clock edges. The chip
needs no sequencing between the domains. The tables keep their contents
through every reset. An update in flight when ``rst_n`` falls can leave
the copies of its points unequal, until that point is next written.

After a reset the lanes align only on the converter's sync pattern, so the
converter must send it after every reset of the block, ``rst_n`` or the
datapath reset, before it sends data.

The datapath reset is ``CTRL.dp_reset`` (bit 2 of register 0x01). One ring
frame sets it and a later one clears it. It resets the core and lane
domains (alignment, FIFOs, data path, updater state and the core status
bits) and keeps the ring registers, the tables and the table handshake. It
starts only when no table access is in progress and the bank has finished
its update, with ``dec_valid`` falling at that edge, and lasts at least 8
core cycles and until the bit is cleared. ``STATUS.dp_active`` shows it.

In test, ``scan_mode`` holds every reset synchronizer released and blocks
the datapath reset.

Scan
----

Every flop is a scan flop, 5,298 in all, on 13 chains that each stay in one
clock domain. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The
chains are stitched in the layout only, and the RTL ties ``scan_out`` low,
so test patterns must be made from the routed netlist.

.. list-table:: Chains (``make check-scan`` on ``route2``)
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

The tester must hold these conditions:

* ``scan_mode`` high for the whole test. It holds every reset synchronizer
  released, blocks the datapath reset and enables the clock gates' test
  input.
* ``rst_n`` high. The reset synchronizers' own flops sit on chains 0 to 4,
  and ``rst_n`` still clears them asynchronously.
* All six clock pins driven from one 25 MHz source.
* ``scan_en`` high to shift, all chains together. The longest chain takes
  576 cycles, 23 us.
* ``scan_en`` low to capture, with one domain's clock pulsed at a time. The
  scan constraints check no hold from a lane or the ring into the core,
  which is safe only when the domains are pulsed apart.

``scan_en`` reaches every flop through a tree of 1,222 buffers and 190
inverters with at most 8 loads on a cell (same run). Because every chain
stays in its domain and capture pulses one domain at a time, the six clock
pins need no balancing among themselves in test. Skew between them only
uses up setup slack, which is 16.4 ns in mode ``scan`` at the slow corner
(sign-off ``slack``, run ``whole2``).

In functional use ``scan_mode`` and ``scan_en`` are held low and
``scan_in`` is held at a constant level.

Register ring programming
-------------------------

The host reaches the block over the register ring at node address 0x3C. A
frame is six bytes on consecutive ``ring_clk`` cycles with ``valid`` high
(node address, command with bit 0 set for a write, register address, data
bits 15:8, data bits 7:0, status sent as zero), followed by at least one
idle cycle. The node passes every byte on two cycles later and returns the
status byte with bit 0 served, bit 1 refused or bit 2 bad address.

To load the tables and start calibration:

#. Release ``rst_n`` and read ``ID`` (0x00). Compare its bits 15:4 with
   the table in the interface specification (Telling releases apart) and
   read bits 3:0 as the metal revision.
#. With ``cal_en`` still 0, write ``CTRL`` (0x01) with ``mu_shift`` (bits
   7:4) and ``kp_shift`` (bits 11:8), and write ``FREQ_LO`` (0x08),
   ``FREQ_HI`` (0x09), ``AMPL`` (0x0A) and ``SETTLE`` (0x0B). The core
   reads these without a handshake, so they may change only while
   ``cal_en`` is 0.
#. To start from one value everywhere, write ``TBL_WDATA`` (0x11) with
   ``{g, o}`` and ``TBL_CMD`` (0x12) with 4. The fill takes 256 core cycles.
#. Write ``TBL_ADDR`` (0x10) with 0, then write each point's ``{g, o}`` to
   ``TBL_WDATA_GO`` (0x13). Each write updates every copy of the point and
   steps ``TBL_ADDR`` by column, then row, then phase, so 2,048 writes load
   all four phases.
#. To check, write ``TBL_ADDR`` with 0 and ``TBL_CMD`` with 0x102 (point
   read, then step), and read ``TBL_RDATA_LO`` (0x14) once ``tbl_busy`` has
   cleared, for every point.
#. Write ``CTRL`` with ``cal_en`` (bit 0) and ``tbl_en`` (bit 1) set and the
   same shifts. When this happens before the lanes align, the run is
   repeatable to the cycle.
#. Poll ``STATUS`` (0x02). ``aligned`` (bit 0) shows that the lanes run,
   and ``settled`` (bit 8) that the tables have started to learn.
   ``align_retry``, ``overflow``, ``underflow`` and ``fail_lanes`` report
   faults, and ``LATENCY`` (0x04) reads 12.
#. Clear ``cal_en`` to stop, after which the tables can be read back. The
   write that clears ``cal_en`` carries the same ``mu_shift`` and
   ``kp_shift``, and a later frame changes them.

Only one table access runs at a time (``STATUS.tbl_busy``, bit 9). The node
refuses a new one while ``tbl_busy`` is set, while the datapath reset is
set or still running, and a fill while ``cal_en`` is set. A refused access
changes nothing, ``TBL_ADDR`` included, and sets the frame's refused bit
and ``STATUS.refused``, so the host simply sends the frame again. Host
accesses during calibration are served ahead of the updater, but the run
then no longer follows the reference model to the bit.

Raw output
~~~~~~~~~~

From release 1.2, ``CTRL.raw`` (bit 3) lets the firmware read the
converter's uncorrected samples without reloading the tables, for example
to characterise the converter or to compare corrected with uncorrected data.
While it is set, every output word is ``y = 4x`` on all four phases, which is
what a table of zeros gives. ``dec_valid``, the latency of 12 cycles and the
rate of four samples a cycle do not change, and the tables keep their
content.

#. Write ``CTRL`` with bit 3 set and every other field as it should stay
   (for example 0x0B, ``cal_en``, ``tbl_en`` and ``raw``, with the shifts).
   A write of ``CTRL`` writes all its fields, so every later write must
   carry bit 3 for as long as raw output is wanted, also the write that
   clears ``dp_reset`` after a datapath reset.
#. The change reaches the outputs at the sixth or seventh core edge after
   the ring edge that ends the frame, counted at the flip-flops, or the
   fifth to eighth counted at the pins. No word mixes raw and corrected
   phases, but the outputs carry no mark of raw words, so the filter's
   data should be taken from a few cycles after the frame on.
#. While raw words pass, calibration is held: the updater learns nothing,
   requests not yet issued are dropped and ``STATUS.settled`` reads 0.
   Host table accesses are served as usual.
#. Write ``CTRL`` without bit 3 to return. Calibration, if enabled, starts
   again and waits ``SETTLE`` samples before the tables learn. A table
   access started during raw operation should end (``tbl_busy`` 0) before
   ``raw`` is cleared if the first corrected words are to see all of it.

``rst_n`` clears ``raw``; a datapath reset does not, and the words after
realignment are raw again if bit 3 is still set.

Views
-----

``make handoff`` writes the views into ``build/handoff/``, with a manifest
of sizes and checksums (``MANIFEST.txt``). The text views are also
committed in ``handoff/``, and the sign-off command's ``rebuilt`` check
holds them to a fresh build. The release notes give the size and checksum
of every view at the release commit.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - abstract
     - ``handoff/pwlc.lef``
     - outline, every signal pin on its layer with its shape, VDD and VSS
       on the TopMetal1 straps, obstructions on Metal1 to TopMetal1 over the
       whole block except the keep-out, nothing on TopMetal2
   * - timing models
     - ``handoff/pwlc_slow.lib``, ``pwlc_typ.lib``, ``pwlc_fast.lib``
     - one cell ``pwlc`` for each corner, described below
   * - constraints
     - ``handoff/pwlc_func.sdc``, ``handoff/pwlc_scan.sdc``
     - the block's two modes with the mean clock arrivals resolved to
       reference registers, so they run in any timer with the netlist and
       SPEF. The block's own files in ``constraints/`` call a helper of the
       sign-off command and do not run outside it.
   * - netlists
     - ``build/handoff/pwlc.v``, ``pwlc.pg.v``
     - the routed netlist with the scan chains, without and with supply
       pins. Fill and decap cells are left out.
   * - parasitics
     - ``build/handoff/spef/pwlc_{slow,typ,fast}.spef``
     - one extraction with the kit's rules, the slow and fast copies with
       capacitance times 1.12 and 0.88
   * - layout
     - ``build/handoff/pwlc.gds``, ``pwlc.def``
     - the GDS with the SRAM layouts and the metal fill, and the routed DEF
       with the keep-out blockages
   * - timing sheets
     - ``runs/lane_timing.txt``, ``runs/clock_tree.txt``
     - lane capture and clock tree figures

The netlists, SPEF, GDS and DEF are not committed. ``make check-lef`` holds
the abstract's outline, pins and obstructions to the final DEF, and
``make check-handoff-sdc`` times each mode with the hand-off constraints
against the block's own, which agree within 1.8 ps of worst slack (the
helper picks its reference register per corner, and one file serves all
three). Release 1.7.1's files count from corrected references and agree
within 0.5 ps (Hand-off views, Corrected references).

Timing models
~~~~~~~~~~~~~

Each model was written from the routed layout with extracted parasitics and
propagated clocks, one corner in a session of its own, because a session
with several corners loaded gives every view the slow corner's
clock-to-output. The constraints are the functional ones with the driving
cell set on the data inputs only, since one on a clock port would be
counted into every arc, and with ``scan_en`` left free so that the models
carry its checks. The fast model uses the SRAMs' only fast view, at -55 C.
The area is the die outline.

.. list-table::
   :header-rows: 1

   * - ports
     - arcs
   * - ``lane0_data`` to ``lane3_data``
     - setup and hold against their own ``fclk0`` to ``fclk3``
   * - ``ring_in_data``, ``ring_in_valid``
     - setup and hold against ``ring_clk``
   * - ``dec_data0`` to ``dec_data3``, ``dec_valid``
     - clock to output against ``core_clk``, early and late
   * - ``ring_out_data``, ``ring_out_valid``
     - clock to output against ``ring_clk``, early and late
   * - ``scan_in``, ``scan_out``
     - setup and hold, and clock to output, against the chain's clock
   * - ``scan_en``
     - setup and hold against all six clocks
   * - ``rst_n``
     - recovery against each clock, written as setup arcs, and no hold
   * - ``scan_mode``
     - pin only
   * - the six clocks
     - clock pins with the tree's minimum and maximum delay, minimum pulse
       width and minimum period (``core_clk`` 6.616 ns at the slow corner)

Setup and hold arcs include the block's 5% derates. Clock-to-output and
clock tree delays are nominal, so the chip's timer applies its own derates
to them as to any cell. A model written from the scan constraints gave the
same arcs on every port, so the three models serve both modes, with
``scan_mode`` and ``scan_en`` set by the chip's mode constraints.

``make check-liberty`` compares the slow and fast models with flat timing of
the routed block at the same slews and loads. The tolerance is 5 ps or 0.5%,
whichever is larger, which covers the wire from a pin to its first cell
(up to 4 ps, counted inside the arc by the model and inside the driver by
a flat timer) and table interpolation. Of 632 figures the largest
differences are 3.99 ps (lane setup, slow), 2.43 ps (output clock to
output, slow) and 5.50 ps (``scan_en`` setup, slow). ``rst_n`` recovery into
the lanes reads 47 ps (slow) and 17 ps (fast) shorter in the model, which
the check lists as a known difference: the flat timer carries the slowest
slew of a gate's inputs, here from the datapath reset request, while the
model carries the path's own. ``rst_n`` has about 4 ns to spare.

The models leave out internal paths other than each clock's minimum
period, the bound on ``rst_n``, exceptions with ``-through``, power and
noise data, and the metal fill.

What sign-off did not check
---------------------------

The sign-off command judged the layout in both modes at all three corners
(runs ``whole2``, ``whole4`` and, on the release layout, ``whole5`` and
``whole6``).
These were left unchecked or only partly checked:

* The SRAMs are black boxes to DRC and LVS, as the kit supplies them. The
  chip's own DRC and LVS see the same.
* Global density is judged in the chip's sign-off, not the block's. The
  kit's density deck takes the die as one window for its global rules, so
  they hold for the merged chip layout with the block's fill counted
  together with the chip's, and the block's sign-off leaves the deck off
  from run ``whole6`` on. On the block's own GDS the deck (run ``whole5``,
  and ``density1`` with ``make density-deck``) passed every rule but
  ``TM2.c``, the 800 um windows included: Activ 37.9%, GatPoly 24.9%,
  Metal1 to Metal5 40.2 to 49.5%, TopMetal1 50.1%, TopMetal2 0%
  (``runs/density_fill.rst``). TopMetal2 is the chip's: the block draws
  nothing on it, and the chip must bring the layer to at least 25% over the
  whole chip with its grid straps, the monitor's wires and its fill; over
  the whole block TopMetal2 is free for them. The chip's
  deck must read the block's GDS with its metal fill, which the block's
  other layers need to pass.
* The metal fill is in the GDS alone, as floating metal, so the extracted
  parasitics, the timing and the models do not include its capacitance.
* The ``rtl`` check rests on 20,000 random cycles for 548 of its 18,424
  compare points, in the interpolators' multipliers. The rest is proved.
  This check and ``equiv`` compare with ``scan_en`` at 0 and leave
  ``scan_out`` out.
* Scan capture and fault coverage were not simulated, and no test patterns
  exist. ``make scan-sim`` checks shift through every chain only.
* The reset simulation (``make reset-sim``) exercises ``rst_n`` only.
* The crossings check judges structure only. Gray coding, pulse widths and
  the stability of held data are left to the testbench. The static
  settings (the tone settings and ``LATENCY``) and ``rst_n`` in mode
  ``scan`` are listed with their reasons, not verified.
* The IR drop is static with ideal supplies at the pins. The chip's grid
  above the pins was not modelled, and neither dynamic drop nor current
  density was judged.
* Power leaves glitches out, as its activity comes from a simulation
  without cell delays. The figures of releases 1.1 to 1.6 in their own
  sign-off runs are over the whole workload run, mostly table read-back;
  the power in operation is that of release 1.6.1's streaming runs, and
  release 1.1, 1.2 and 1.4 were not measured streaming. The macros' power
  comes from the kit's typical SRAM Liberty alone, and the power tool counts
  port B's accesses at the product of two duties on one net.
* The extraction rules are nominal only. The slow and fast corners take
  their capacitance times 1.12 and 0.88.
* The router's own checker skips some ``LEF58_ENCLOSURE`` rules, and nets
  with a non-default rule were held to the LEF's spacing. The kit's DRC
  deck found no violation.
* The ``core_clk`` skew over all sinks, with the derate included, has
  58 ps to spare at the slow corner. Among the flip-flops alone it has
  252 ps.
* The timing models are compared with flat timing at the slow and fast
  corners only, and ``rst_n`` recovery into the lanes differs by up to
  47 ps, as described above.

Rebuilding
----------

The Makefile exports ``FLOW_HOME`` and ``PDK_ROOT`` (``/opt/orfs/flow`` and
``/opt/pdk`` unless set), and everything is built under ``build/``.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make layout``
     - synthesis and the layout flow to GDS with its metal fill, into
       ``build/pnr/final/`` (about three minutes with the default four
       threads, ``PNR_THREADS``)
   * - ``make handoff``
     - the hand-off views and their manifest from the final layout, into
       ``build/handoff/`` (about two minutes)
   * - ``make signoff``
     - ``make layout``, ``make handoff`` and ``make pin-map``, then the
       whole sign-off run into ``build/signoff/pwlc/``, then
       ``make own-checks``. From a fresh clone on 15 cores it took 35
       minutes, 20 of them in the sign-off run (run ``fresh2``).
   * - ``make density-deck``
     - the sign-off's ``drc`` check alone with the kit's density deck on,
       into ``build/signoff/density/``; on the block's GDS only the
       whole-chip TopMetal2 rule ``TM2.c`` fails (run ``density1``, 17
       minutes)
   * - ``make own-checks``
     - the project's checks of the final layout (floorplan, scan rules and
       shift, reset simulation, utilization, lane timing, clock tree, cell
       counts, the abstract, the hand-off constraints and the timing
       models), each also on its bad input
   * - ``make pin-map``, ``make pin-map-commit``
     - the pin map from the final DEF into ``build/pin_map/``, and its copy
       into ``doc/pin_map.rst``
   * - ``make handoff-commit``, ``make handoff-liberty-commit``
     - copies of the text views into ``handoff/``

160 MHz speed grade (release 1.3)
---------------------------------

Release 1.3 runs ``core_clk`` and ``fclk0`` to ``fclk3`` at 160 MHz, for a
converter that samples at 640 MS/s. It is a new layout of release 1.2's
design in the same floorplan, with the same function (``CTRL.raw``
included), registers, latency of 12 cycles, pins and outline. What the
rest of these notes describes holds for it, apart from what this section
lists, but their measured figures belong to the 140 MHz layout. The
grade's own figures below come from its sign-off run ``g160_whole2`` and its
own checks on the layout ``g160_route3`` (``runs/g160.rst``).

Clocks
~~~~~~

``core_clk`` and the four ``fclkN`` have a period of 6.25 ns, with 0.1875 ns
of setup uncertainty (3%) and 50 ps of hold uncertainty. ``core_clk`` is
still the converter's sampling clock divided by four. ``ring_clk`` stays at
25 MHz, and in test all six pins are still driven from one 25 MHz source.

The trees keep the targets of release 1.1: ``core_clk`` insertion at most
2.7 ns and skew at most 0.6 ns over all sinks, ``fclkN`` insertion at most
1.2 ns and a capture spread of at most 350 ps. The trees are new, so the
mean arrivals in the table of the 140 MHz layout do not hold for the
grade. The chip balances the decimation filter's clock and the ring
neighbours' clocks to the grade's own mean arrivals in the table
(sign-off ``clocks``, run ``g160_whole2``).

.. list-table:: Mean clock arrival at the registers of the 160 MHz grade, in ns
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 1.326
     - 0.887
     - 0.631
   * - ``fclk0``
     - 0.644
     - 0.408
     - 0.275
   * - ``fclk1``
     - 0.594
     - 0.377
     - 0.253
   * - ``fclk2``
     - 0.644
     - 0.405
     - 0.270
   * - ``fclk3``
     - 0.688
     - 0.430
     - 0.287
   * - ``ring_clk``
     - 0.432
     - 0.280
     - 0.192

``core_clk`` reaches its latest sink 1.515 ns after the pin and spreads
over 0.558 ns at the slow corner, because the SRAM output registers are
clocked at least 0.2 ns after their macros. The lanes' capture spread is 7
to 61 ps and their insertion 0.63 to 0.72 ns at the slow corner (``make
g160-clock-tree`` and ``make g160-lane-timing``, ``runs/g160/``).

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - budget
     - counted from
   * - ``lane0_data`` to ``lane3_data``
     - func
     - ``fclk0`` to ``fclk3``
     - valid from 1.3 ns before to 1.3 ns after the rising edge (input
       delay 4.95 ns max, 1.3 ns min)
     - the ``fclkN`` edge at its pin
   * - ``dec_data0`` to ``dec_data3``, ``dec_valid``
     - func
     - ``core_clk``
     - output delay 3.2 ns max, 0 min
     - mean arrival at the registers
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``,
       ``ring_out_valid``
     - func
     - ``ring_clk``
     - 20 ns max, 0 min, as before
     - mean arrival at the registers
   * - ``scan_in``, ``scan_out``
     - func
     - the chain's clock
     - 3.125 ns max, 0 min (idle)
     - mean arrival at the registers
   * - ``rst_n``
     - func
     - none
     - asynchronous
     -
   * - every port but the clocks and ``scan_mode``
     - scan
     - the port's domain
     - 10 ns max, 0 min, at 25 MHz, as before
     - mean arrival at the registers

The lane window is the same in nanoseconds as at 140 MHz, so the converter
and the chip's lane wiring need nothing new. The filter keeps its 3.2 ns,
and the block's own part of the cycle shrinks from 3.73 ns to
6.25 - 3.2 - 0.1875 = 2.86 ns. For the tone model, ``FREQ`` for a tone of
frequency ``f`` is now ``f / 640 MHz * 2^32`` (interface specification,
Pin timing of the 160 MHz grade).

Power
~~~~~

Power scales with the clock. Over the whole workload run (1,479.769 us,
mostly table read-back) the grade takes 86.47 mW at 160 MHz, about 72 mA
from the supply (sign-off ``power``, run ``g160_whole2``), against 75.86 mW
for release 1.2 and the 87 mW that scaling predicted. Its static IR drop
over that run is 0.067% (0.81 mV, sign-off ``ir``). In operation, over the
streaming window alone (release 1.6.1, run ``op2``), the grade takes 120.512
mW on the calibration tone (``pwlc_160_tone``) and 118.526 mW on
``cal_edges`` (``pwlc_160_peak``). The higher, the tone's, is about
100.4 mA from the supply, and the chip's budget takes that.
The static IR drop is 0.069% (0.830 mV) on VDD and 0.054% (0.648 mV) on
VSS streaming the tone, and 0.070% (0.835 mV) and 0.054% (0.650 mV) on
``cal_edges``. The chip's share of the 3% is worked out in the same way as
for the 140 MHz layout above.

Abstract and views
~~~~~~~~~~~~~~~~~~

The grade's abstract has the same pins and outline as release 1.2's
(``handoff/raw/pwlc.lef``), which are those of release 1.1, so the pin map
above holds and the block drops into the same place on the chip. Its
sign-off ``frozen`` check holds ports, pins, pin order and outline to
release 1.2's routed layout, and the grade's run record compares the two
abstracts.

The text views are committed in ``handoff/g160/``: the abstract
``pwlc.lef``, the timing models ``pwlc_slow.lib``, ``pwlc_typ.lib`` and
``pwlc_fast.lib``, and the constraints ``pwlc_func.sdc`` and
``pwlc_scan.sdc``. The GDS, DEF, netlists and SPEF are built, not
committed. The grade's netlist has its own buffers and repair cells, and
its hand-off constraints name reference registers in it, so its
constraints, netlist and SPEF go together and must not be mixed with
release 1.2's. Note that release 1.2's slow model gives ``core_clk`` a
minimum period of 6.622 ns, so a chip that clocks the block at 160 MHz
must take the grade's views.

Scan
~~~~

The grade has the 5,308 flip-flops of release 1.2 on the same 13 chains,
each in one clock domain, and its scan constraints are those of the
release. The chains are stitched by location on the grade's own placement:
four lane chains of 121 flops, the ring's of 208 and eight core chains of
577 (``make g160-own-checks``). Test patterns must be made from the grade's
routed netlist.

Spare cells (release 1.4)
-------------------------

Release 1.4 is release 1.2 with 69 clusters of spare cells in its base
layers, for fixes made later in metal alone. The spares were added to
release 1.2's routed layout without moving or removing any of its cells,
so what these notes say of release 1.2 holds for release 1.4, apart from
what this section lists. The figures below come from the sign-off run
``spare_whole2`` and the own checks on the layout ``spare1``
(``runs/spare.rst``).

What the chip sees
~~~~~~~~~~~~~~~~~~

The abstract has release 1.2's outline, pins, pin shapes and obstructions
(``make spare-compare-lef`` against ``handoff/raw/pwlc.lef``), so the block
drops into release 1.2's place on the chip. No net of the function gained
a pin, so the timing models and the port budgets are release 1.2's within
the record's tolerance, and power is within 1% of it. The layout holds
1,932 more cells (1,449 spares and 483 ties), and the decap and filler
cells under them were taken out, so utilization rises from 51.8% to
52.8% inside the same outline. The views are committed in
``handoff/spare/``. Use them with release 1.4's netlist and SPEF, not with
release 1.2's, since the netlists differ by the spares.

Finding the spares
~~~~~~~~~~~~~~~~~~

Each cluster holds two ``sg13g2_sdfrbp_1`` flops, two ``mux2_1``, two
``nand2_1``, two ``nor2_1``, one each of ``xor2_1``, ``xnor2_1``,
``a21oi_1``, ``o21ai_1`` and ``dlygate4sd3_1``, two ``inv_2``, four
``buf_4`` and two ``antennanp`` diodes, with six ``tielo`` cells that hold
every input low and one ``tiehi`` whose output is open. The names are
``spare_<cluster>_<kind><n>`` (``spare_07_nand1``) and
``spare_<cluster>_tie<n>``, where ``tie6`` is the high tie, so they are
found by query. Every cell of the function has a spare of every kind
within 200 um, Manhattan distance centre to centre. The spare map
(``runs/spare/spare_map.txt``, written by ``make check-spares``) gives each
cluster's region and box and, for each clock domain, the nearest clock
leaf, reset and scan-enable nets that have room under the fanout limit
of 8.

Every spare and tie is ``dont_touch`` and placed firm in the database, so
the flow's repair commands leave them alone. A fix unties only the inputs
that it uses. Every other input of a spare must stay on its tie, because a
floating gate input draws current and can oscillate.

A metal-only fix
~~~~~~~~~~~~~~~~

Take a new register in a lane's ``fclkN`` domain, with an asynchronous
reset, as an example. We take a flop of the cluster beside that lane's
capture box and lift its inputs off their ties. Its clock, reset and scan
enable join the nearest nets of that domain with room under the fanout
limit, as the spare map lists them. Where the nearest such net is too far,
one of the cluster's ``buf_4`` cells drives the new pin from a net that
has room, or takes over two loads of a net at the limit. The flop joins the
nearest chain of its domain: its ``SCD`` takes the ``Q`` of the chain's
flop ahead of it, and the next flop's ``SCD`` takes the new flop's ``Q``.
A ``core_clk`` register resets synchronously, as every register of that
domain does, so its ``RESET_B`` goes to the cluster's ``tiehi`` and the
datapath or core reset is gated into ``D`` with a spare ``nor2_1`` or
``a21oi_1``.

The map's distances show where such a fix gets long. A copy of the
datapath reset with room lies within 478 um of every cluster, but the core
reset has only five copies, all beside the reset unit, up to 2.6 mm from a
cluster, so a register that the core reset must clear takes it over a long
new wire with spare buffers as repeaters. The map leaves out gated leaves,
inverted leaves and the lanes' capture leaves, because a new pin on a
capture leaf would delay six capture flops against the other six. A lane's
free-running leaves lie with its FIFO, not at its capture box, so the
nearest one with room is 511, 204, 97 and 446 um from the clusters beside
the capture boxes of lanes 0 to 3. Every new clock wire must be timed with
the new parasitics before the change is taken.

A constant 0 comes from a low tie of the cluster, whose net has room once
the spare input that it freed is off it, and a constant 1 from the
``tiehi``. A new gate in an existing cone cuts one net and takes the
spare's output in its place. Note that the new wires can break the
antenna rule, since a metal-only change cannot add a diode. A wire of
some hundred um into a spare's input is mended by one of the cluster's
diodes at that input or by a jumper to a higher signal metal near it (up
to Metal5, since TopMetal1 carries the grid).

The changed layout must then pass the sign-off of release 1.4 with a
``[frozen]`` table that keeps the base layers (``keep = ["base_layers"]``)
against release 1.4's routed layout, which shows that the change is in
metal alone, with timing from the new parasitics.

Metal-only change (release 1.5)
-------------------------------

Release 1.5 is release 1.4 with two register changes made in metal and
vias alone, on 12 of its spares: ``STATUS`` bit 12 ``raw_active`` and
``ID`` 0x7032. Every cell of release 1.4, spares, decap and filler
included, keeps its master and place, so what these notes say of release
1.4 holds for release 1.5, apart from what this section lists.

What the chip sees
~~~~~~~~~~~~~~~~~~

The outline, pins, pin shapes and obstructions are release 1.4's, and so
are the constraints, so the block drops into release 1.4's place on the
chip. The layers below Metal1 are those of release 1.4's released GDS, so
a wafer made with release 1.4's base masks takes release 1.5 with new masks
for the metal and via layers that ``runs/metal/mask_layers.txt`` lists. No
port's timing changes beyond the record's tolerance, and power over the
whole workload run stays within 1% of release 1.4's. In operation, over
the streaming window alone, release 1.5 draws 105.411 mW on the
calibration tone and 103.695 mW on ``cal_edges``, with a
supply current of about 87.8 mA on the tone (the higher)
and 86.4 mA on ``cal_edges``, and a static IR drop at
``cal_edges`` of 0.088% (1.050 mV) on VDD and 0.051% (0.614 mV) on
VSS (release 1.6.1, run ``op2``, ``pwlc_metal_tone`` and ``pwlc_metal_peak``). The views are committed in ``handoff/metal/``.
Use them with release 1.5's netlist and SPEF, since the netlists differ by
the new connections.

What the firmware sees
~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads 0x7032. Its low four bits count metal revisions on release
1.4's base layers (1 for release 1.4, 2 for release 1.5), and releases 1.1
to 1.4 all read 0x7031. Firmware tells release 1.1, which has no
``CTRL.raw``, from releases 1.2 to 1.4 by whether ``CTRL.raw`` reads back
after a write. ``STATUS`` bit 12 reads 1 while the words at the outputs are
raw. After setting or clearing ``CTRL.raw``, firmware polls ``STATUS``
until bit 12 follows, instead of waiting a fixed time. A mask that reads
``STATUS`` bits 15 to 12 as zero must leave bit 12 out from release 1.5 on.
The interface specification gives the bit's timing after each reset.

Spares left
~~~~~~~~~~~

The used spares are listed in ``runs/metal/used_spares.txt``, written by
the layout stage. A later fix takes its spares from the others: the spare
check leaves the used ones out and gives the reach of the free spares by
kind (``runs/metal/spare_map.txt``). The ring node's cluster has no free
flop left, so the next flop near the ring node comes from ``spare_63``,
``spare_66`` or ``spare_67``.

Low-power respin (release 1.6)
------------------------------

Release 1.6 is a new implementation of the 140 MHz block with release
1.5's function and release 1.4's abstract. Its base layers are new, so it
needs a full mask set, and its netlist, parasitics and timing views are its
own.

What the chip sees
~~~~~~~~~~~~~~~~~~

The outline, pins, pin order and pin shapes are release 1.4's (the
abstract compares equal), so the block drops into the same place on the
chip. The views are committed in ``handoff/lp/``; use them with release
1.6's netlist and SPEF. Over the whole workload run (1,479.769 us, mostly
table read-back over the ring) the block draws 45.184 mW at the typical
corner (``lp_whole3``), against 75.864 mW for release 1.5. That 40% comes
from port A reads skipped while the address stands still, and it does not
hold in operation. Over the streaming window alone (release 1.6.1, run ``op2``) release
1.6 draws 103.687 mW on the calibration tone
(``pwlc_lp_tone``) and 102.116 mW on ``cal_edges``
(``pwlc_lp_peak``), against 105.411 and 103.695 mW
for release 1.5: 1.6% and 1.5% less. The chip's
power budget and supply current for release 1.6 take the tone's figure,
about 86.4 mA from the supply (85.1 mA on
``cal_edges``), only 1.4 mA under release 1.5's. The static IR
drop at ``cal_edges`` is 0.067% (0.802 mV) on VDD and 0.048% (0.581 mV)
on VSS, and streaming the tone 0.067% (0.802 mV) and 0.051% (0.608 mV).
Both streaming runs end SIGNOFF PASS (``op2``), so the layout signs off at its
activity in operation, IR drop included. The ``core_clk`` tree is 1.355 ns deep at
the slow corner (1.847 ns in release 1.5), so the mean clock arrival that
the port budgets count from moves; the hand-off constraints and Liberty
views carry it.

In scan mode every clock gate is open, because the gates' test input is
``scan_mode``, as on the lane FIFO gates, so the chip's test program holds
``scan_mode`` high through shift and capture as before. The 13 chains keep
their ports and lengths.

What the firmware sees
~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads 0x7041. Bits 7:4 are 4 from this release on, and bits 3:0 are
1 for its base layers, so a first metal fix reads 0x7042. Registers,
function and timing at the ports are release 1.5's, ``STATUS.raw_active``
included. The interface specification (Telling releases apart) gives the
whole table.

Spares
~~~~~~

The spare flow of release 1.4 placed 71 clusters of 21 spares and 7 ties
on the respin, each kind within 200 um of every cell of the function
(``make lp-own-checks``, spare check), with the worst planned reach at
170.4 um.

Second low-power respin (releases 1.7 and 1.7.1)
------------------------------------------------

Release 1.7 is another new set of base layers for the 140 MHz block, with
release 1.5's function and release 1.4's abstract. Release 1.7.1 is a new
set again, laid out from release 1.7's RTL with two faults mended, and
replaces it: the chip takes release 1.7.1's views, which are committed in
``handoff/lp2/``. Release 1.7's own views are those of its commit
``64adb1e``. Both need a full mask set.

What the chip sees
~~~~~~~~~~~~~~~~~~

The outline, pins, pin order and pin shapes are release 1.4's (the
abstract compares equal), so the block drops into the same place. The
chip's power budget takes the power streaming the calibration tone, the
higher of the two streaming inputs, at the typical corner without glitches
and with the macros from the kit's typical SRAM Liberty.

.. list-table::
   :header-rows: 1

   * - window
     - power, release 1.7.1
     - supply current at 1.2 V
     - static IR drop, VDD / VSS
     - run
   * - streaming the calibration tone (42.845 us)
     - 99.020 mW (release 1.7: 99.041 mW, release 1.5: 105.411 mW)
     - 82.5 mA
     - 0.059% (0.706 mV) / 0.044% (0.530 mV)
     - ``lp2_whole2``
   * - streaming ``cal_edges`` (28.561 us)
     - 97.404 mW (97.301 mW, 103.695 mW)
     - 81.2 mA
     - 0.058% (0.700 mV) / 0.043% (0.520 mV)
     - ``lp2_peak2``
   * - whole workload run (1,479.769 us, mostly table read-back)
     - 42.901 mW (43.108 mW, release 1.6: 45.184 mW)
     - 35.8 mA
     - 0.047% (0.558 mV) / 0.039% (0.469 mV)
     - ``lp2_wholerun2``

The ``core_clk`` tree of release 1.7.1 is 1.281 to 1.847 ns deep at the
slow corner over all 4,867 sinks, the 1,647 gated flops included (release
1.7: 1.403 to 1.900 ns), so the mean clock arrival that the port budgets
count from moves again; the hand-off constraints and Liberty views carry
it. No register lies near that mean at all three corners, so the hand-off
constraints count from a register whose arrivals keep a constant distance
from those of the register nearest the mean at each corner, and carry that
distance in their delays (29.1 ps early and
32.1 ps late for ``core_clk``). The chip then times the ports within
0.5 ps of the block's sign-off at every corner. In scan mode all
255 clock gates are open through ``scan_mode``, as before, and the 13
chains keep their ports.

What the firmware sees
~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads 0x7051 in both releases; a first metal fix on either reads
0x7052. Registers, function and timing at the ports are release 1.5's,
``STATUS.raw_active`` included, and the latency is 12 cycles. Release 1.7.1
adds two rules of the interface specification: ``TBL_CMD`` starts nothing
unless its bits 15:9 and 7:3 are zero (Registers), and a bank drops an
update request that falls due while it runs a fill (Updater). Firmware that
writes ``TBL_CMD`` only with those bits zero and sets ``cal_en`` only while
no fill runs sees both releases alike.

Spares
~~~~~~

The spare flow of release 1.4 placed 68 clusters of 21 spares and 7 ties in
release 1.7.1, each kind within 200 um of every cell of the function, with
the worst planned reach at 173.2 um (``make lp2-own-checks``, ``lp2_6``;
release 1.7: 68 clusters, 181.2 um).
