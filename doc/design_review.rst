pwlc design review
==================

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. A second review of the plan
added cases C1 to C5, writing the specification found S1 to S3, and the
first synthesis and placement found P1 and P2. Each
row gives the failing case, its severity, the fix, and the test or run that
covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Edge columns break a two-copy rule: column 15 has three copies and
       column 0 one; writing word c+1 from column 15 lands in row r+2, and
       at row 31 the even macro's address wraps to row 0.
     - high
     - Copy set per column (1, 2, 3); no access leaves its row's 16 words;
       at row 31 the updater puts both amplitude weights on the odd macro.
     - ``table`` (load and read-back of every point and copy),
       ``cal_edges`` (updates at columns 0 and 15 and row 31, copies read
       back)
   * - R2
     - A masked half-word write meeting a port A read leaves the other
       half undefined while the bypass replaced only the written bytes;
       the kit's model returns old data, so simulation hides it.
     - high
     - Port B writes whole words (read, modify, write back); the bypass
       replaces the whole port A word.
     - ``collide`` (a held input on one cell, so both ports meet on one
       word at every update; outputs against the model)
   * - R3
     - A separate port A address register made the latency 13, not 12.
     - medium
     - The index register drives the macro address directly.
     - ``latency`` and ``workload`` print ``latency_cycles``; an RTL
       assertion ties ``dec_valid`` to the FIFO read 12 edges earlier
   * - R4
     - A reset in mid-update could change a port B input inside the
       macro's setup-hold window and write a wrong word; ``dec_valid``
       could fall between edges.
     - high
     - Registers that drive macro inputs and ``dec_valid`` reset
       synchronously; the datapath reset waits for the update in flight.
     - ``reset_rst``, ``reset_dp`` (resets at each cycle of an update,
       table read-back), an edge monitor on ``dec_valid`` and
       ``dec_data`` in every run
   * - R5
     - After a datapath reset the ring repeated the host's last table
       access, because only the core side of the toggle was cleared.
     - medium
     - The core side reloads its last-seen state from the synchronized
       request and is not cleared by the datapath reset.
     - ``reset_dp`` (odd number of accesses, reset, read-back shows none
       repeated)
   * - R6
     - A late marker was accepted after other FIFOs had overflowed; a lane
       with no marker blamed the healthy lanes.
     - medium
     - Reads start only when all four markers are in before any level
       reaches 6; otherwise flush, re-arm and ``STATUS.align_retry``, with
       ``fail_lanes`` naming the lanes that had their marker.
     - ``align`` (skews 0 to 3, 4 and more, a lane with no marker)
   * - R7
     - In scan shift the datapath reset bit, itself on a chain, toggles
       and clears the other domains' synchronizers.
     - medium
     - ``scan_mode`` blocks every internally generated reset.
     - ``make scan-sim`` on the routed netlist: the bit toggles about 350
       times in shift, no lane reset synchronizer sees a reset, and all 13
       chains pass; a copy with the block taken out fails
       (``runs/route_first.rst``)
   * - R8
     - The channels were too full: about 4,900 cells a phase in
       220 x 703 um.
     - medium
     - Only pin-bound registers, ties, hold buffers, bypass and slope
       interpolation stay in the channel; the rest goes to the east strip.
     - placement run: channel density per stripe in ``runs/``
   * - R9
     - One clock buffer driving 12 capture flops breaks the fanout limit
       of 8.
     - low
     - Two leaf buffers of six under one parent.
     - ``flow/capture_clock.tcl``; sign-off ``electrical`` passes and the
       lane timing sheet gives a spread of 6 to 50 ps
       (``runs/route_first.rst``)
   * - R10
     - The hold budget used the address figure for every SRAM input.
     - low
     - Budgets by pin group; about 600 delay cells in the area.
     - sign-off ``slack``: hold met at both corners in both modes after
       667 hold buffers; one SRAM address pin missed by 18 ps until the
       post-route repair (``runs/route_first.rst``)
   * - R11
     - The unit cell counts did not add up and left out tree and repair.
     - low
     - Corrected to 30,300 before growth; ``FRAC_W`` set from the first
       synthesis.
     - ``runs/synth_frac_w.rst``
   * - R12
     - The output budget was said to leave out clock insertion.
     - not a fault
     - None: port budgets count from the mean clock arrival at the
       registers.
     - signoff timing, sdc and clocks checks
   * - C1
     - The updater rounded small corrections to zero: with mu = 1/16 and a
       corner weight of 1/4, a steady error of 20 LSB gives a step of 0.31,
       which rounds to 0 for ever.
     - high
     - Each step adds a uniform random fraction of one LSB (xorshift32,
       specified) before the floor, so the mean step equals the computed
       step.
     - model test of the dither mean; ``workload`` and ``cal_tone`` vectors
       converge
   * - C2
     - An asynchronous ``rst_n`` assertion reached the D inputs of port B's
       address registers at different times and could write a word to a
       wrong address.
     - high
     - ``rst_n`` is synchronized on both edges into ``core_clk``; every
       register on the port B path resets synchronously from it.
     - ``reset_rst`` (read-back of untouched points after ``rst_n`` in
       mid-update); ``make check-reset-structure`` (no ``core_clk``
       register in the fan-in of a macro input has an asynchronous reset,
       in the synthesized netlist; seen to fail on a planted netlist)
   * - C3
     - A table access pending when the datapath reset starts was lost or
       never answered.
     - medium
     - The ring passes the datapath reset to the core only once no access
       is in progress, and refuses accesses until the core has left the
       reset.
     - ``reset_dp``, ``resets_together``
   * - C4
     - The tables absorbed the tone model's phase error, which stopped the
       phase loop at a wrong phase with a false slope-dependent correction.
     - high
     - Table updates wait ``SETTLE`` samples for the phase loop; the
       quadrature component common to all phases is removed from the error
       that drives the tables, while the phase loop still uses it.
     - model tests: with a slow phase loop, fast tables and the model 3
       degrees off, the phase settles within 0.1 degree and the tables stay
       near zero; the same run without the quadrature removal fails that
       check. ``workload`` starts 40 degrees off, RTL and model agree
   * - C5
     - With a short repeating sync pattern, lanes could take different
       markers two cycles apart without any flag.
     - medium
     - The converter's marker repeats every 32 words, so a lane on another
       marker always fills its FIFO first and alignment retries.
     - ``align`` (lanes taking markers 32 words apart)
   * - S1
     - The ring's status bits could not be set in the command byte, which
       leaves the node before the register address has arrived.
     - medium
     - Frames carry a sixth byte for status.
     - ``ring``
   * - S2
     - The updater's sample numbering started at an arbitrary cycle after
       ``cal_en`` crossed from the ring, so no reference could match a
       calibration run.
     - medium
     - With ``cal_en`` set before alignment, sample 0 is phase 0 of output
       cycle 0; state is cleared while ``cal_en`` is 0.
     - ``workload``, ``cal_edges``, ``collide`` compare with the model
   * - S3
     - The core sees a FIFO's level two to three cycles late, so a start
       level near half full let the leading lane overwrite its FIFO.
     - medium
     - Start at a level of 2 in every lane and retry at 6, which keeps the
       true fill within 8 for skews up to 3 cycles.
     - ``align``
   * - P1
     - The east strip cannot hold the updater beside the interpolators'
       late stages: placed there, the strip is 75 to 88% full.
     - medium
     - Decided: the updater stands at mid height in the west part, against
       the macro column and next to the indexers. The plan now says so.
     - placement run ``place_frac5`` (channel and strip density); its place
       on ``route2`` from ``make cell-counts`` (plan, Size)
   * - P2
     - The updater's budget of 5,000 cells cannot hold the specified
       arithmetic at one sample every 4 cycles: a sample needs 13 products
       (five of 16 x 17 bits for the tone and loops, four of 16 x 11 for
       the weights, four of 27 x 12 for the gain steps), so at least three
       or four multipliers of about 1,600 cells each. Synthesis gives
       9,500 cells.
     - medium
     - The planned size is corrected to the measured one: 31,778 cells
       synthesized and 36,816 placed without ties and fill, with
       ``FRAC_W`` at 5. No function is cut. A smaller updater, taking a
       sample every 16 cycles so that one multiplier serves each kind of
       product, is an area-recovery change for a later release.
     - ``runs/synth_frac_w.rst``, ``runs/place_banks.rst``; per-unit counts
       from ``make cell-counts`` on ``route2`` (plan, Size)

Raw output (release 1.2)
------------------------

The plan's change for raw output was reviewed once from the requirements and
the plan alone, which found E1 to E3 in the ECO flow. The specification of
the change was then reviewed once more, from the requirements, the plan and
the specification alone, which found E4 to E12. The runs named below are the
bench runs of the patched design and the ECO layout's runs in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Copying the changed registers' fan-in cones from the new netlist
       copies far too much: gating the edge-9 offset and gain changes the
       next state of every edge-10 register, whose cone is a multiplier,
       and a raw word clearing the updater changes every updater state
       register. Thousands of cells against an estimate of 100 to 200.
     - high
     - The ECO is a gate-level edit that adds only new cells and cuts them
       into named nets; every existing cone stays in place.
     - ``runs/eco_raw.rst`` (cells added by kind, 155 against 200);
       sign-off ``frozen`` and ``goals`` (no cell moved or removed) and
       ``slack`` on ``signoff/pwlc_raw.toml``
   * - E2
     - A filled, routed database has no free site, and a new flop on a
       full clock leaf passes the fanout limit of 8.
     - medium
     - Fill is lifted only while the new cells are legalized and put back
       where no new cell stands; each new flop takes the nearest leaf with
       room, and a leaf buffer would be added where none has room (none
       was needed). The frozen table names the added flops.
     - sign-off ``frozen``, ``electrical`` and ``clocks`` on the ECO;
       ``make eco-clock-tree``
   * - E3
     - Proving the layout against a netlist that the edit was copied from
       proves only the copy.
     - low
     - The edit is proved against an independent synthesis of the patched
       RTL by the release's script, and against the patched RTL.
     - sign-off ``equiv`` and ``rtl`` on the ECO; ``make eqcheck-eco``
   * - E4
     - Counted at the pins, the switch of raw can fall on the fifth or the
       eighth core edge, not the sixth or seventh: the clocks' insertion
       delays differ and the crossing may take up to a core period.
     - medium
     - The specification counts edges at the flip-flops (sixth or seventh)
       and gives the fifth to eighth at the pins; the crossing is bounded
       by the ring-to-core maximum delay of one core period.
     - ``raw`` (switch edge in RTL simulation); sign-off ``constrained``
       and ``slack``
   * - E5
     - A CTRL write that clears ``dp_reset`` without bit 3 ends raw
       operation, which "a write that sets cal_en, tbl_en or dp_reset must
       carry raw" did not say.
     - low
     - Every write of ``CTRL`` writes ``raw``; to keep raw operation every
       write carries bit 3.
     - ``raw_resets``
   * - E6
     - A fill started during raw operation runs for 256 cycles, so the first
       corrected words after ``raw`` is cleared can read a partly filled
       table, against "use the table as written".
     - medium
     - Words use the table as it stands when read; a host that wants a
       whole access seen clears ``raw`` after ``tbl_busy`` reads 0.
     - specification only (Raw output); ``raw`` reads the table back after
       raw operation
   * - E7
     - Whether an update request is dropped when the first raw word is
       loaded at edge m + 11 or m + 12 was left open by "not yet issued".
     - medium
     - The request is issued at edge m + 11 and dropped exactly when a raw
       word is loaded at one of the edges m + 1 to m + 10.
     - ``raw`` (table contents against the reference after raw stretches
       during calibration)
   * - E8
     - With ``SETTLE`` at 0, "settled shows k >= SETTLE" gives 1 while raw
       words pass, against "settled reads 0".
     - medium
     - ``settled`` is set only in cycles with a corrected word and
       ``cal_en`` set, once k >= SETTLE.
     - ``raw`` (``STATUS.settled`` during and after raw)
   * - E9
     - "The tables keep their content" is false while an update accepted
       before the first raw word completes.
     - low
     - Raw operation writes nothing itself; accepted updates and host
       accesses complete.
     - ``raw``
   * - E10
     - The new flops lengthen the chains they join and need the scan
       enable, whose nets are held to a fanout of 8.
     - low
     - Each new flop joins the nearest chain of its domain and takes the
       nearest scan-enable copy with room; the chain lengths of the ECO
       layout are recorded by the scan check.
     - ``make eco-own-checks`` (scan structure and shift through every
       chain)
   * - E11
     - A new leaf buffer hung from a loaded parent, or a new sink far from
       its leaf, can take the 58 ps of skew margin.
     - medium
     - No leaf buffer was added; each new flop sits on the nearest leaf
       with room.
     - sign-off ``clocks``; ``make eco-clock-tree`` against the 0.6 ns
       limit
   * - E12
     - Decap placed after routing stands too near Metal1 pin wires, and the
       ECO had no routing pass after fill.
     - low
     - The fill is put back before the ECO's detailed routing, which then
       routes around it; the ECO's GDS gets metal fill and one density deck
       run.
     - sign-off ``routing`` and ``drc`` on the ECO; ``runs/density_fill.rst``


The raw runs leave three cases open. A datapath reset cannot be started
within the seven core edges of a ``raw`` transfer, because the core's reset
begins nine or more core edges after its own frame and frames are at least
39 core edges apart: ``raw_resets`` covers a reset set by the same frame as
``raw``, one cleared by the frame that sets ``raw`` and one with raw words
passing, and ``rst_n`` at each of edges 1 to 7. The clear of the flag at
edge 9 (``raw_9``) acts only while ``dec_valid`` is low, where the
specification defines no output, so a flag that lost its clear would pass
the bench. The zero-delay simulations always switch at the sixth edge, so
the seventh is allowed but never seen.

160 MHz grade (release 1.3)
---------------------------

The plan's section on the 160 MHz grade was reviewed before the grade's
design work from the requirements, the plan and the grade's limits, with
the budgets worked through at 6.25 ns. That review found S1 to S5 (these ids
belong to this table and are not the specification's S1 to S3 above). The
written plan section was then reviewed once more, from the requirements and
the plan alone, which found G1 to G7.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The SRAM read budget left out the uncertainty: 6.25 - 5.59
       (5.32 x 1.05) - 0.1875 - 0.34 (register setup) leaves 0.13 ns, not
       0.35 ns. With the macro clock on time, OCV on the unshared clock
       paths and the 30 um wire leave +0.06 ns, and a macro clock 0.1 ns
       late fails by 0.04 ns. No logic sits on the path, so neither sizing
       nor RTL recovers it.
     - medium
     - Budget restated as 0.13 ns. Each macro's clock pin arrives at least
       0.2 ns before the clock pins of its port A and B output registers at
       the slow corner, inside the 0.6 ns skew budget. The grade's post-tree
       hook puts a buffer ahead of every output register that is early, and
       the clock tree figures measure the lead.
     - sign-off ``slack`` on the grade's layout; ``make g160-clock-tree``
       (lead held to 0.2 ns between midpoints). Outcome: ``g160_route2``
       met every timing check of the grade's sign-off with leads of 0.080
       to 0.194 ns (setup +0.167 ns; its worst SRAM read slack is not
       known, since its reports were not kept), so the budget was
       pessimistic and the lead is a margin rule. Holding it cost 137
       buffers, ``core_clk`` skew 0.437 to 0.558 ns and setup +0.167 to
       +0.119 ns (``g160_route3``).
   * - S2
     - Retiming inside a stage read as synthesis retiming: registers moved
       into a multiplier have no RTL counterpart and no reset value, so
       equivalence fails.
     - medium
     - Synthesis retiming stays off. A register that must move is moved in
       the grade's RTL patch, which keeps every port cycle-exact.
     - sign-off ``equiv`` and ``rtl`` on the grade; ``make eqcheck-g160``
       in CI
   * - S3
     - The bench drives its clocks at 7.1428 ns, so the grade's workload
       would give 140 MHz activity, about 12.5% low power and IR, and the
       160 : 25 clock ratio would never be simulated.
     - not a fault
     - No change to the bench: it takes its period from ``+period_ns``,
       which the sign-off adds to every run from the design file's first
       clock, 6.25 ns in the grade's design file.
     - the grade's bench logs print a ``core_clk`` period of 6.2500 ns;
       sign-off ``bench``
   * - S4
     - Nothing held the outline and pins to release 1.2's: an outline of
       1,340.0 x 2,142.72 um passes the die-area goal, and a lane pin one
       track off passes sign-off.
     - low
     - The grade's ``[frozen]`` table starts from release 1.2's routed
       layout and keeps ports, pins, pin order and outline. Its LEF is
       compared with 1.2's.
     - sign-off ``frozen`` on the grade; the LEF comparison in
       ``runs/g160.rst``
   * - S5
     - The rule for paths that become short was wrong: a path fails at
       6.25 ns where its slack at 7.14 ns is under 0.87 ns, not "within
       0.9 ns of the worst".
     - low
     - Rule restated.
     - the paths under 0.87 ns in release 1.2, by unit, with their slack in
       the grade's placement (``runs/g160.rst``)
   * - G1
     - The output budget of 2.86 ns leaves out the clock insertion: with
       the output delay counted from the ``core_clk`` pin, the 2.7 ns
       insertion limit leaves 0.16 ns, less than a flip-flop's
       clock-to-output delay.
     - not a fault
     - Every port budget counts from the mean clock arrival at the block's
       registers, which the chip balances its own registers to
       (integration notes, Port budgets). The plan now says so. Sign-off
       times each output register with its own clock arrival, so the
       latest one is covered.
     - sign-off ``slack`` (outputs, func, slow)
   * - G2
     - The 5.32 ns clock to data holds for a macro clock slew of 0.1 to
       0.19 ns. At 0.35 ns it is 5.38 ns and the +0.06 ns margin is gone.
     - medium
     - The macro clock pins are driven by leaf buffers of the core tree,
       within the kit's clock slew limits. The margin is taken from the
       timed path with the slew that extraction gives, not from the plan's
       figure.
     - sign-off ``slack`` (every SRAM read path, slow, extracted)
   * - G3
     - The lane window carried over from 140 MHz was built on about 0.1 ns
       of setup. With the scan flop's 0.34 ns, the setup side at 160 MHz
       leaves 1.3 - 0.1875 - 0.34 = 0.77 ns for the clock path's excess
       over the data path.
     - low
     - The plan's lane budget states 0.77 ns.
     - sign-off ``slack`` (lane inputs at 4.95 ns); ``make
       g160-lane-timing``
   * - G4
     - The SRAM input budget names addresses and data only. ``B_WEN`` and
       ``B_MEN`` have 0.31 to 0.97 ns of setup and 0.37 / 0.18 ns of hold,
       and the clock's lead moves that window rather than shortening it.
     - low
     - The plan's SRAM input row names the port B controls and says that
       the lead shifts the window.
     - sign-off ``slack`` (setup and hold at every macro input, both
       corners)
   * - G5
     - Utilization has no ceiling for the grade, and sizing for the short
       paths could fill the channels unnoticed.
     - low
     - The grade is held to the release's floorplan rules, and its
       utilization is reported against the release's 51.8%.
     - ``make g160-own-checks`` (utilization, floorplan)
   * - G6
     - ``[frozen]`` keeps ports, pins, pin order and outline only, so a
       moved macro or a changed grid would pass.
     - low
     - The macros are placed by the release's script and held to their
       planned places and orientations by the floorplan check. The grid's
       supply pins are part of the LEF, which is compared with 1.2's.
     - ``make g160-own-checks`` (floorplan on the final DEF); the LEF
       comparison in ``runs/g160.rst``
   * - G7
     - The FIFO margin is counted in cycles, but drift and lane skew are
       times: each cycle covers 6.25 ns instead of 7.14 ns.
     - low
     - The integration notes give the alignment range in ns at 160 MHz
       (markers up to 2 core cycles apart, 12.5 ns). The requirements give
       no drift figure, so none is tested beyond the bench's lane phases.
     - ``align`` at 6.25 ns (sign-off ``bench``)

Spare cells (release 1.4)
-------------------------

The plan's section on spare cells was reviewed before the design work from
the requirements, the plan, the sign-off's help on ECOs and the kit's cell
views, with a metal-only fix worked through the spares, which found M1 to
M5. The written section was then reviewed once more, from the requirements
and the plan alone (and the kit's cell views for sizes and pins), which
found N1 to N7. Both recomputed the cluster's width and area, its tied
inputs and ties, the reset polarity of the spare flops and the spares' load
on the function, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - 44 clusters cannot give every cell a spare of every kind within
       200 um. A cluster on the east strip's centre line covers only
       174 um of its height, so the strip alone needs 12 to 13, and with
       the single kinds up to 20 um off the centre the whole block needs
       about 54 to 60.
     - high
     - The count is fixed by a cover at 175 um on the planned positions
       (69 clusters), with the single kinds placed at the middle.
     - ``make check-spares`` on the spare layout: worst distance by kind
       166.2 to 177.1 um; its bad input (``spare_19`` removed) fails with
       624 cells beyond 200 um
   * - M2
     - A spare flop cannot be wired within the fanout limit of 8, since
       its clock, reset and scan enable join nets that the trees and repair
       left at 8, and a cluster had one buffer. A register with only a
       synchronous reset needs its reset pin at 1, and every tie was low.
     - high
     - Four ``buf_4`` and one ``tiehi`` a cluster. The spare check lists,
       for each cluster and domain, the nearest clock leaf, reset and
       scan-enable nets with room.
     - the spare map (``runs/spare/spare_map.txt``); sign-off
       ``electrical`` on the spare layout
   * - M3
     - A metal-only change has no antenna remedy. A 200 um Metal2 branch
       to a ``dlygate4sd3_1`` input has an area ratio of about 366 against
       200, and the usual diode is a base-layer cell.
     - medium
     - Two unconnected ``antennanp`` diodes a cluster, and jumpers to a
       higher signal metal otherwise.
     - sign-off ``antenna`` on the spare layout; the first metal-only
       ECO's own antenna check
   * - M4
     - The ``[frozen]`` exceptions and targets contradicted the flow: the
       lifted decap and filler cells would count as removed and the new
       fill as added.
     - medium
     - The exception names the spares and ties (``spare_*``). Sign-off
       counts fill apart, and the targets count the cells of the function.
     - sign-off ``frozen`` and ``goals`` on the spare configuration
   * - M5
     - A cluster may not fit its box with every start cell fixed. In a
       channel at 60% density the free row of a 40 x 40 um box is cut into
       gaps of about 3 um, and each spare flop needs an unbroken 18.24 um.
     - medium
     - Flops go on release 1.2's free runs of at least 18.24 um, a
       candidate centre needs three such runs within 30 um, and boxes may
       grow to 60 x 60 um. The reach is measured on the placed spares.
     - ``make check-spares`` (boxes 21.1 to 50.4 um wide and 22.7 to
       52.9 um tall); the plan's report with every cluster's box
   * - N1
     - The 25 um kept for a cluster's spread is smaller than the offsets
       that the search box allows: a flop at a corner of a 53 x 42 um box
       lies 36.5 um from the middle, so the cell that the plan puts at
       172.4 um could be 209 um from its nearest flop.
     - medium
     - The rule is judged on the placed spares, by kind, and the stage
       would add clusters where it failed.
     - ``make check-spares``: the flop's worst is 177.1 um, the worst of
       any kind
   * - N2
     - A used spare flop escapes the scan check. A metal-only ECO cannot
       rename a cell, so a spare flop given a clock but joined to no chain
       would still be counted apart as a spare.
     - medium
     - The scan check counts a flop apart as a spare only while its clock
       and scan enable are on its own cluster's tie nets. A spare flop
       with a clock must be on a chain of its domain.
     - ``make check-scan`` on the spare layout and its bad input (a spare
       flop with its clock on a leaf)
   * - N3
     - The list of nets with room can offer a clock leaf that breaks the
       fix: a lane's FIFO entry leaves are gated, and a new pin on a
       capture leaf delays six of the twelve capture flops against the
       other six.
     - medium
     - Gated, inverted and capture leaves are left out of the list and
       counted apart. The integration notes say how a lane's cluster takes
       its clock.
     - ``make check-spares`` (the map's note of the leaves left out)
   * - N4
     - Nothing kept the spares out of the lane capture boxes.
     - low
     - The planner treats the capture boxes as blocked, and the spare check
       fails on a spare inside one.
     - ``make check-spares`` (keep-out rule)
   * - N5
     - The plan named Metal1 to TopMetal1 for a fix. Signals may use
       Metal1 to Metal5 only, so a jumper above Metal5 is not allowed.
     - low
     - The plan says Metal1 to Metal5, and a violation on Metal5 takes a
       spare diode.
     - the plan's text; sign-off ``routing`` (top layer) on any later ECO
   * - N6
     - The sites are free of cells but not of release wiring. A spare
       flop's pins and internal Metal1 can clash with a release wire.
     - low
     - The router's repair passes move such wires, and the rerouted nets
       are counted.
     - sign-off ``routing`` and ``drc`` on the spare layout; the run
       record's count of rerouted nets
   * - N7
     - The cell counts and utilization did not know the spares: the counts
       fail on a cell of no kind, and the utilization figure was not
       stated.
     - low
     - The spares and ties are a kind of their own in the cell counts, and
       the plan states the new totals.
     - ``make spare-own-checks`` (cell counts, utilization)

Metal-only change (release 1.5)
-------------------------------

The plan's section on the metal-only change was reviewed before the layout
work from the requirements and the plan, by working the change through in
ordinary operation, at resets and mode changes, and against the budgets,
which found T1 to T5. The written section was then reviewed once more,
from the requirements, the plan and the interface specification alone
(and the kit's Liberty for cell figures), which found P1 to P5. Both
recomputed the crossing's timing on the buffered wire, the slews and
capacitances against the Liberty limits, the antenna ratio of the longest
new net, the touched-net count and the bit positions of ``ID`` and
``STATUS``, and found them sound. P6 was found while the layout was
planned.

.. list-table::
   :header-rows: 1

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - T1
     - The change was checked only against a rebuild of release 1.4. After
       a tool update moves a few repair buffers, 1.5 signs off against the
       rebuild, yet its metal no longer fits the 1.4 wafers.
     - high
     - The digests of every layer of release 1.4's released GDS are
       committed (``handoff/spare/base_layers.txt``), and the stage compares
       the start with them before any change and stops on a difference
       below Metal1. The plan is made from that start.
     - ``make metal-start-check`` and its bad input with one cell moved
       (``make metal-start-check-bad``); ``make metal-compare-gds``
   * - T2
     - The plan named two source registers, the edge-9 select and the
       edge-12 flag. If the RTL taps one and the layout the other,
       ``equiv`` fails.
     - medium
     - One register in both, the edge-12 flag (see P6 for the phase).
     - sign-off ``equiv`` and ``rtl``; ``electrical`` for the tapped net;
       the bench's bound on ``raw_active``
   * - T3
     - Used spares keep their names, so the spare check fails on 1.5 and a
       later fix would take the synchronizer's flops as free.
     - medium
     - The stage writes the list of used spares; the spare check leaves
       them out and reports the free ones and their reach; the scan check
       counts a used spare flop with the function's flops.
     - ``make check-spares-metal`` and ``check-scan-metal``, each with its
       bad input (a used spare missing from the list, a used flop left off
       its chain)
   * - T4
     - In the order A, second stage, first stage, B, the first stage also
       drives B's scan data, and a cut between the stages of an existing
       synchronizer gives its first stage a second load.
     - low
     - Order A, first stage, second stage, B, with A no first stage; the
       script checks both before routing.
     - the stage's chain check; sign-off ``crossings``; the scan check and
       shift simulation through the ring chain
   * - T5
     - Releases 1.1 to 1.4 are four base-layer sets that all read 0x7031,
       so a revision count from 1.1 on cannot tell 1.1 (no ``CTRL.raw``)
       from the others.
     - low
     - The low bits count revisions on 1.4's base layers; the
       specification says how firmware tells 1.1 from 1.2 to 1.4.
     - the bench's ``ID`` checks on the second patched copy; the locked
       bench's on 1.1 to 1.4
   * - P1
     - The interface specification had no ``raw_active`` and the old
       ``ID``, so a bench written from it had nothing to check, and
       firmware waiting for the bit on 1.2 to 1.4 would wait for ever.
     - high
     - The specification gives the bit, its timing after each event and
       reset, the read in the first ring cycle after each reset, and that
       firmware checks ``ID`` first.
     - the interface specification, Raw status; the bench runs on it
   * - P2
     - No bench or model change was named, so the synchronizer and the
       read muxes would go untested.
     - medium
     - ``eco/metal_bench.patch`` with the register reference and the tests
       of the bit and ``ID``.
     - sign-off ``bench``, ``mutants`` and ``coverage`` on the second
       patched copy
   * - P3
     - The used flops keep their spare names while the reference names its
       stages from the RTL, so a pairing by name would leave two registers
       unmatched.
     - medium
     - None needed: sign-off pairs renamed registers by function, so the
       names stay as the used list gives them. The RTL's synchronizer is
       reset by the ring domain, as the layout's flops are.
     - sign-off ``equiv`` and ``rtl`` on the metal layout
   * - P4
     - A scan-enable or reset copy behind an odd number of inverters would
       enable scan in functional mode or hold the flops in reset.
     - low
     - The planner traces each scan-enable candidate to ``scan_en`` and
       accepts even inversion only; reset candidates are ring flops'
       own reset nets.
     - ``scripts/metal_plan.py``; the bench at gate level (sign-off
       ``power`` workload) and the shift simulation
   * - P5
     - "Shows whether the words at the outputs are raw" is wrong after a
       datapath reset with ``raw`` held: the flag returns within a few
       core cycles while ``dec_valid`` is still low, and ``raw`` set with
       ``dp_reset`` can read 1, 0, 1.
     - low
     - The specification defines the bit as the flag of the output word
       whatever ``dec_valid`` is, and tells firmware to wait for
       ``aligned`` with ``dp_active`` clear as well.
     - the bench's datapath reset cases with ``raw`` set
   * - P6
     - Phase 3's edge-12 flag, which the plan named, is not in release
       1.4's base layers: release 1.2's ECO built the edge-10 to edge-12
       flags only where they have a load, which is phase 0 alone. A metal
       change cannot add the three flops.
     - medium
     - Phase 0's flag ``y_raw[0]`` is the source, in the RTL patch and the
       layout. All four phases take ``raw`` at the same edge, so the flags
       are equal at every cycle.
     - sign-off ``equiv`` and ``rtl`` on the metal layout; the bench's
       bound on ``raw_active``

Low-power respin (release 1.6)
------------------------------

The plan's section on the respin was reviewed before the work from the
requirements and the plan, by working it through in ordinary operation, at
resets and mode changes, and against the budgets, which found L1 to L5.
The macros' read and write energy, the clock energy of a scan flop, the
gate's delay and the skew budget were recomputed then. The written section
was reviewed once more, from the requirements and the plan alone (with the
interface specification for register behaviour), which found R1 to R12 and
found the skip rule complete for writes at the read edge and the edge
before, the 54% to 92% bound on repeated reads, the 29.1 mW of port A reads
and the gate counts sound.

.. list-table::
   :header-rows: 1

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - L1
     - A 10% goal (68.27 mW) cannot be met by gating alone. Port A reads
       every cycle in all eight macros (29.1 mW at 26.0 pJ a read), and
       gating the flops that hold most cycles gives about 4 mW.
     - high
     - The goal is 5% (at most 72.07 mW). Macro measures that keep every
       port cycle-exact are allowed, each as a patch of its own, and
       registers that drive macro inputs may be gated.
     - the breakdown of release 1.5 (``metal_whole2``), 75.864 mW in
       parts; sign-off ``goals`` on the respin; the before-and-after table
   * - L2
     - A gate's latch closes at the gate's own clock edge, 0.29 to 0.40 ns
       ahead of its flops at the slow corner, so an enable with under about
       0.5 ns of slack fails the gating check. A group of more than 8 flops
       needs a buffer tree below the gate.
     - high
     - At most 8 flops behind a gate; the tree is built to the gates'
       clock pins with balancing delay above the gate; gating slack is
       reported per gate, and a failing gate is taken out or its enable
       registered a cycle earlier.
     - sign-off ``slack`` (gating checks, both modes, both corners);
       ``make lp-gating-slack``; ``make lp-clock-tree`` over all sinks
   * - L3
     - Counting metal revisions from 0 (0x7040) breaks release 1.5's rule,
       which counts from 1 for the base layers themselves.
     - medium
     - 1.6 reads 0x7041 and its first metal fix 0x7042. The interface
       specification says that code 3 covers releases 1.1 to 1.5 and how
       firmware tells them apart.
     - the bench's ``ID`` check on the respin's copy (its only change);
       the release runs of 1.1 to 1.5
   * - L4
     - "No gates in the fclk domains" read literally would take out the 32
       FIFO entry gates of the lanes, and the test input was given as
       ``scan_en`` where the existing gates take ``scan_mode``.
     - low
     - No new gates in the fclk domains, the FIFO gates stay, and new gates
       take ``scan_mode`` like the existing ones.
     - ``scripts/lp_gating.py`` on the register record; lane timing at
       both corners; the scan check and shift simulation
   * - L5
     - The source of ``raw_active`` was given as phase 0's flag in one
       section and phase 3's in another.
     - low
     - Release 1.5's RTL patch is applied unchanged (phase 0's flag).
     - sign-off ``equiv`` and ``rtl`` on the respin
   * - R1
     - The locked bench checks a host write or fill during traffic only
       loosely, so a skip that missed a port B write would leave a stale
       word that a moving input soon hides.
     - high
     - The skip is defined from the registered port B pins
       (``pin_wen``, ``pin_row``, ``pin_col``), which carry host writes,
       fills and updates alike, and the bypass does not depend on
       ``A_MEN``.
     - ``make lp-bank-lockstep``: release 1.5's bank and the respin's in
       lockstep on random, biased traffic, every output every cycle
   * - R2
     - The function rested on the macro holding ``A_DOUT`` while ``A_MEN``
       is low, which only the simulation model shows.
     - high
     - The port A read register now takes ``A_DOUT`` only after a read and
       keeps its word otherwise, so the function no longer depends on the
       macro's output between reads. The register is gated too.
     - ``make lp-bank-lockstep``; the bench
   * - R3
     - ``A_MEN`` is a logic net, and a power tool that multiplies the
       duties of pins on one net understates an access. Port B's figure
       (0.016 mW) is too small for about 1% of cycles at 26 pJ.
     - medium
     - The workload's activity comes from a simulation of the final
       netlist, so ``A_MEN``'s duty is measured. ``A_REN`` stays high so
       that only one pin decides a read. Port B keeps release 1.5's wiring
       (``B_REN`` on ``B_MEN``), and the breakdown gives its figure
       counted once (0.369 mW) beside the sign-off's.
     - sign-off ``power``; the breakdown's port split
   * - R4
     - Gate delays of 0.29 to 0.40 ns against 58 ps of skew budget left by
       release 1.5, and up to 8 flops along a 703 um macro edge behind one
       gate.
     - medium
     - The tree builder balances gated branches above the gates; the
       clock tree check counts every flop behind a gate as a sink.
     - ``make lp-clock-tree`` (insertion and skew over all ``core_clk``
       sinks); sign-off ``electrical`` (slew)
   * - R5
     - Power recovery could size down cells on the lane capture paths,
       whose spread no repair sees.
     - medium
     - The lane timing sheet is measured on the final layout, after
       recovery.
     - ``make lp-lane-timing`` at both corners
   * - R6
     - Equivalence holds the gates' test pins at 0, so a test input joined
       to the wrong net would pass it.
     - medium
     - The layout netlist's check requires every gate's test input to
       come from ``scan_mode`` through buffers and an even count of
       inverters.
     - ``make lp-gate-test`` and its bad input, a gate joined to
       ``scan_en``; the shift simulation
   * - R7
     - ``ID`` 0x7041 differs from release 1.5's value at the ring port.
     - medium
     - Intended: the bench's expected ``ID`` is the only bench change, in
       a patch of its own.
     - the bench's ``ID`` check
   * - R8
     - No sign-off configuration for the respin was named in the section.
     - medium
     - ``signoff/pwlc_lp.toml`` with the locked limits and power goal,
       and a ``[frozen]`` table against release 1.4's routed layout.
     - the sign-off runs of the respin
   * - R9
     - ``A_MEN`` is a new macro control path missing from the budgets.
     - low
     - It leaves two registers and an 8-bit compare, and is timed as a
       macro input at both corners.
     - sign-off ``slack`` at the macro pins
   * - R10
     - ``rst_n`` must clear the skip flag too; gated flops with a
       synchronous reset need the reset in the enable; gate latches start
       unknown.
     - low
     - ``rst_n`` reaches the bank as the datapath reset, which clears the
       flag. Synthesis puts the reset term into the enable.
     - sign-off ``equiv``; the four-state reset simulation
   * - R11
     - "11 synchronizer instances" looked fewer than the crossings.
     - low
     - The count is of instance names (several are repeated per lane);
       they hold 86 flops.
     - sign-off ``crossings`` (first stage drives only the second)
   * - R12
     - The spare count was stated before the planner ran on the respin.
     - low
     - The planner's count on the respin is quoted.
     - ``make lp-check-spares``; sign-off on the final layout

Release review of release 1.6 (release 1.6.1)
---------------------------------------------

The released layout's records and documents were read against the
requirements after release 1.6, which found O1. It changes the plan and the
documents, not the design.

.. list-table::
   :header-rows: 1

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - O1
     - Every power figure is taken over the whole ``workload`` run
       (1,479.769 us), in which the block streams for 2.9%; the rest is
       power-up, table fill, alignment and read-back over the ring. Port B
       measured 0.016 mW there, and release 1.6's 40% comes mostly from
       reads skipped while the address stands still. The hand-off's "the
       chip's power budget falls by about 40%" rested on no run in
       operation, and the plan's estimate of port B (12.5 mW) was never
       compared with a measured figure.
     - high
     - Power in operation over the streaming window alone
       (``operating/stream_window.patch``), on the calibration tone and on
       ``cal_edges``, for releases 1.3, 1.5 and 1.6, with the breakdown of
       each; every document's power claim names its window. Streaming the
       tone, release 1.6 is 1.6% under release 1.5, and the
       plan ranks the next measures. Port B measures 6.0 mW in the
       sign-off and 10.1 mW counted once per net, against the 12.5 mW
       upper bound.
     - the six streaming configurations' ``power`` and ``ir`` (run
       ``op2``, ``make operating-power``); the breakdown of each (``make
       op-breakdown``); the table of whole-run, tone and peak figures
       (``runs/operating_power.rst``, ``make op-record``); ``pwlc_lp_tone``
       and ``pwlc_lp_peak`` whole, SIGNOFF PASS

Second low-power respin (release 1.7)
-------------------------------------

The plan's section on the second respin was reviewed once, from the
requirements and the plan, working the respin through in operation, at
resets and mode changes and against the budgets. Five findings changed the
plan before any RTL was written.

.. list-table::
   :header-rows: 1

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - P1
     - Operand isolation in the updater, first in release 1.6.1's ranking,
       has no idle cycles to use. The two multipliers serve a four-slot
       schedule (the tone, both loops and three corner products) and work
       on every cycle. Holding their inputs after the first product would
       feed the tone's product into the next three slots, so corners 11
       and 01 would get wrong steps, the bank would write wrong words, and
       the outputs would leave release 1.5's nine edges later. Products go
       unused only while no update is made, 256 of the tone window's 5,998
       cycles.
     - high
     - Dropped from the measures; the plan says why.
     - the lockstep bench against release 1.5's RTL (``make
       lp2-lockstep``, 43 of 43 runs in each simulator); the locked bench
       in ``lp2_whole1``
   * - P2
     - Without the delay lines the measures give at most about 1.3 mW on
       the tone and 1.0 mW on ``cal_edges``, against 3.55 and 3.61 mW
       needed, so the goal rests on the delay lines, which had no written
       figure.
     - high
     - Every measure gets a written estimate on both inputs, with 4.2 uW
       for each new gate, before it is built, ranked by its bound; where
       the estimates fall short, the register table is searched for more
       before any layout.
     - ``runs/lp2/estimates.rst`` (4.5 and 5.7 mW estimated) and the
       measured table in the pwlc design plan (Second low-power respin,
       Figures); signoff ``goals`` on ``pwlc_lp2`` (99.041 mW,
       ``lp2_whole1``) and ``pwlc_lp2_peak`` (97.301 mW, ``lp2_peak1``)
   * - P3
     - The clock tree has nothing to recover. From release 1.5 to 1.6 the
       clock buffers' power fell from 11.726 to 11.721 mW while their
       count rose, and the whole 0.58 mW rise was the 136 new gates' own
       power. New gates for the delay lines add their own power too.
     - medium
     - The clock tree is no measure; insertion and skew over all sinks stay
       as checks, and every estimate charges its new gates.
     - the clock tree check (``make lp2-own-checks``, ``lp2_3``: 1.900 ns
       and 0.497 ns at the slow corner over 4,867 sinks); the breakdown by
       group (clock buffers 11.629 mW, gates 1.044 mW on the tone)
   * - P4
     - On ``cal_edges`` 10.7% to 11.8% of each phase's samples reach row
       31, where the even macro's read is unused, about 1.6 mW of the 3.61
       mW needed, so port A is not without a measure. A skip there that
       leaves release 1.6's standing-address flag set gives a later read of
       the same even word a stale word.
     - medium
     - The row-31 even read is left out in a patch of its own, which
       clears the flag.
     - the planted fault ``lp2_lockstep_row31_flag`` (``make
       lp2-lockstep-bad``) and ``lp2_bank_row31_flag_kept`` (``make
       lp2-bank-lockstep-bad``); ``power`` on ``pwlc_lp2_peak`` (port A
       1.64 mW under release 1.6's, ``lp2_peak1``)
   * - P5
     - The lockstep bench as planned fails on the first ``ID`` read,
       because release 1.5 reads 0x7032 and the respin 0x7051 on
       ``ring_out_data``.
     - low
     - The ``ID`` bytes are left out of the comparison and each side is
       held to its own release's value.
     - the lockstep's ``ID`` check (644 ``ID`` bytes in each simulator)
       and its bad input with the new copy held to 0x7032, which fails
       (``make lp2-lockstep-bad``)

Faults in release 1.7 (release 1.7.1)
-------------------------------------

Release 1.7's RTL, which keeps the bank's request slot and the ring node's
command decode of every earlier release, breaks two rules of the interface
specification, and two reasons of the sign-off's crossing waivers did not
hold for the design. Release 1.7.1 mends them in a new layout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A fill started with ``cal_en`` clear and ``cal_en`` set in the next
       frame: each bank keeps the first update request of the fill's
       window in its one waiting slot and drops the next ones, each a
       one-cycle pulse, so after the fill the tables hold one update of
       about 13 per phase.
     - medium
     - A bank takes no update request from the edge after it starts a fill
       to the edge that ends it (``lp2/06``), and the specification lists
       this drop beside the others (Updater).
     - ``fill_updates`` (``make lp2-mend-tests``; it fails without
       ``lp2/06``, ``make lp2-mend-tests-bad``); the bank lockstep's
       planted fault ``lp2_bank_fill_takes_update``
   * - F2
     - ``TBL_CMD`` = 0x000C starts a fill, 0x0009 a point write and 0x000B
       a word read, and with bit 8 each steps ``TBL_ADDR``, where the
       specification starts nothing.
     - medium
     - The node starts an access only with bits 15:9 and 7:3 zero
       (``lp2/07``).
     - ``tbl_cmd_reserved`` (16 values; it fails on 13 of them without
       ``lp2/07``)
   * - F3
     - The static crossing of ``FREQ``, ``AMPL``, ``SETTLE`` and the shifts
       was waived because the updater reads them only while ``cal_en`` is
       1. It adds ``FREQ`` into the tone phase whatever ``cal_en`` is,
       reloads its settle count from ``SETTLE`` while ``cal_en`` is 0, and
       takes ``mu_shift`` at once while ``cal_en`` passes a synchronizer, so
       a ``CTRL`` write that clears ``cal_en`` with a new ``mu_shift`` gives
       the last request steps at the new shift.
     - low
     - The specification has the write that clears ``cal_en`` keep both
       shifts and the tone phase sum ``FREQ`` as it stands (Registers, Tone
       model), and the waiver's reason states what then holds, in every
       release's configuration.
     - ``crossings`` (reason only); no test holds firmware to the rule
   * - F4
     - The synchronizer waiver called ``align_retry`` and ``fail_lanes``
       status levels. They change together at a retry and cross bit by
       bit, so a read at a retry can mix two records.
     - low
     - Firmware takes them from two reads that agree (Sync pattern and
       alignment), and the waiver's reason says so.
     - ``crossings`` (reason only)
