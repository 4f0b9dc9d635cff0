pwlc interface specification
============================

pwlc corrects the four interleaved phases of the 560 MS/s converter. Every
``core_clk`` cycle it takes one 12-bit sample from each of the four lanes,
looks up a piecewise-linear correction in a grid indexed by amplitude and
slope, and delivers four 14-bit corrected samples to the decimation filter.
A least-squares updater refines the grid in the background from a
calibration tone, and the host loads and reads the tables over the register
ring.

This page gives everything that is seen at the ports and registers, to the
bit and the cycle. The Python reference model (``model/pwlc_model.py``)
follows it and is bit-exact with the RTL. Numbers that verification needs
appear here once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``lane0_data`` .. ``lane3_data``
     - in
     - 12
     - ``fclk0`` .. ``fclk3``
     - west
     - converter samples, two's complement, SDR, centre-aligned
   * - ``fclk0`` .. ``fclk3``
     - in
     - 1
     -
     - west
     - forwarded lane clocks, 140 MHz, phase unknown and drifting
   * - ``dec_data0`` .. ``dec_data3``
     - out
     - 14
     - ``core_clk``
     - east
     - corrected samples of phases 0 to 3, two's complement
   * - ``dec_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - the four ``dec_data`` words hold a corrected cycle
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     - north
     - register ring, from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - north
     - register ring, to the next node
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - 25 MHz ring clock
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - 140 MHz core clock, the sampling clock divided by four
   * - ``rst_n``
     - in
     - 1
     - none
     - north
     - reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - test mode: holds every reset synchronizer released, blocks the
       datapath reset, enables the clock gates' test input
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13, 13
     - chain's own
     - south
     - scan chains 0 to 12; ``scan_out`` is tied low in the RTL

``scan_en`` and ``scan_in`` are read only once the chains are stitched in
the layout. In functional use ``scan_mode`` and ``scan_en`` are held low.

Each chain holds the flops of one clock domain: chains 0 to 3 lanes 0 to 3,
chain 4 the ring and chains 5 to 12 the core. In test the six clock pins are
driven from one 25 MHz source. Shift runs all domains together, and capture
pulses one domain's clock at a time, so that no path between domains is
launched and captured by the same pulse.

Pin timing of the 160 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is a speed grade of release 1.2. ``core_clk`` and ``fclk0`` to
``fclk3`` run at 160 MHz, so the converter samples at 640 MS/s. The
ports, registers and formats on this page, and every count in cycles or
edges (latency, table timing, the switch of ``CTRL.raw``, the updater's
schedule, reset lengths), hold unchanged. Only the pin timing changes.
Budgets at the outputs, the ring ports and the scan ports are counted from
the clock's mean arrival at the block's registers, and lane budgets from
the ``fclkN`` edge at its own pin.

.. list-table::
   :header-rows: 1

   * - item
     - 140 MHz (releases 1.1, 1.2)
     - 160 MHz (release 1.3)
   * - ``core_clk``, ``fclk0`` to ``fclk3`` period
     - 7.1428 ns
     - 6.25 ns
   * - setup / hold uncertainty of those clocks
     - 0.2143 / 0.05 ns
     - 0.1875 / 0.05 ns
   * - lane data valid at the pins
     - 1.3 ns before to 1.3 ns after the rising ``fclkN`` edge
     - the same
   * - lane input delay, max / min
     - 5.8428 / 1.3 ns
     - 4.95 / 1.3 ns
   * - ``dec_data0`` to ``dec_data3``, ``dec_valid`` output delay, max / min
     - 3.2 / 0 ns
     - 3.2 / 0 ns
   * - time from the mean ``core_clk`` arrival to the east pins
     - 3.73 ns
     - 2.86 ns
   * - ``ring_in_*`` input delay, ``ring_out_*`` output delay, max / min,
       at 25 MHz
     - 20 / 0 ns
     - 20 / 0 ns
   * - ``scan_in``, ``scan_out`` in functional mode (idle), max / min
     - 3.5714 / 0 ns
     - 3.125 / 0 ns
   * - every port in scan shift, at 25 MHz, max / min
     - 10 / 0 ns
     - 10 / 0 ns
   * - ``rst_n``
     - asynchronous, low for at least 160 ns
     - the same

``FREQ`` is a phase step per converter sample, so a tone of frequency
``f`` needs ``FREQ = f / 640 MHz * 2^32`` in this grade, against
``f / 560 MHz * 2^32`` at 140 MHz.

Sample and output formats
-------------------------

A lane word ``x`` is a 12-bit two's complement sample, -2048 to 2047.
An output word ``y`` is 14-bit two's complement in units of a quarter of an
input LSB, so ``y = 4x`` for a table of zeros. Outputs saturate at -8192 and
8191.

A table point holds an offset ``o`` and a gain ``g``, both 8-bit two's
complement. The offset is in output units (a quarter of an input LSB, range
-32 to +31.75 LSB). The gain is in units of 2^-12, range -3.1% to +3.1%.
For a point, ``y = 4x + o + g*x/1024``. A 16-bit half word of a table word
holds ``{g, o}``: offset in bits 7:0 and gain in bits 15:8.

Sync pattern and alignment
--------------------------

The converter starts each lane with a sync pattern of period 32 words:
the marker ``0x5A5`` followed by 31 words of ``0x000``, repeated. All four
lanes send their markers for the same sample instant, and the converter
changes from the pattern to data on a pattern boundary, on all lanes at
once. The marker period of 32 is a rule of the converter interface: a lane
that takes a different marker from the others then always fills its FIFO
before the others can start, which the alignment detects.

Each lane captures one word per rising ``fclkN`` edge. While its detector is
armed and idle, a lane drops words until it captures the marker. From the
marker on it writes every word, the marker first, into its 8-entry FIFO.

Alignment, in ``core_clk``, runs in three states:

.. list-table::
   :header-rows: 1

   * - state
     - what it does
     - leaves
   * - FLUSH
     - detectors disarmed, every FIFO emptied each cycle
     - after 8 cycles, to ARMED
   * - ARMED
     - detectors armed, FIFOs filling from their markers
     - to RUN when every lane's level is 1 or more; to FLUSH when any
       lane's level is 4 or more, first
   * - RUN
     - all four FIFOs read in every cycle
     - only by a reset

The level is the core's view of a FIFO: the synchronized write count minus
the read count. It lags the true fill by two or three cycles, and the first
read follows the decision by one cycle, so the limits above keep the true
fill of every FIFO at 7 or less. Lanes whose markers arrive up to 2 core
cycles apart are aligned, counted as the core samples the lanes: when the
``core_clk`` edge meets the lane clocks' edges, a synchronizer can resolve a
cycle late and two words of skew look like three, and alignment then
retries until the synchronizers resolve otherwise. Further apart, the
leading lane reaches level 4 first, alignment flushes and re-arms, sets ``STATUS.align_retry`` and
records in ``STATUS.fail_lanes`` which lanes had their marker at that
moment. A lane that never sends its marker shows as a zero there. Each
retry rewrites ``fail_lanes``. Both fields cross into ``ring_clk`` bit by
bit, so a read in the ring cycle of a retry can mix two records, and
firmware takes them from two reads that agree.

In RUN, a read with a level of 0 sets ``STATUS.underflow``, and a level of 8
or more sets ``STATUS.overflow``. The level is 4 bits wide and wraps, so a
lane that has run dry reads as overflowing too. Both are sticky until a reset. The data
path goes on running; the host realigns by a datapath reset.

Alignment leaves every word 3 to 6 core periods in its FIFO between its
write and its read, and an entry is written again 8 periods after its
previous write. After alignment a lane's phase may therefore drift by less
than 2 core periods earlier or 3 later before a word is lost. A lane that
drifts earlier loses 8 words at once when that time reaches 8 periods, with
its level at 7, and sets ``STATUS.overflow`` only once the level reaches 8,
one period of drift later, or never if the drift stops before. A lane that
drifts later sets ``STATUS.underflow`` once the time falls to 2 periods,
before any word is read ahead of its write.

The first word read is the marker. With all lanes read in one cycle, output
cycle ``n`` carries the samples ``x[4n+p]`` of phases ``p = 0..3``, where
sample index 0 is the marker of phase 0.

Data path
---------

Index
~~~~~

For phase ``p`` the previous sample is phase ``p-1`` of the same cycle, and
for phase 0 it is phase 3 of the previous cycle (0 in the first cycle after
reset). With ``F = FRAC_W`` (5 to 8, 5 as built):

.. code-block:: text

   u     = x + 2048                      12 bits, 0..4095
   row   = u >> 7                        0..31
   fa    = ((u & 127) << F) >> 7         amplitude fraction, F bits
   s     = x - x_previous                -4095..4095
   v     = s + 4096                      13 bits, 1..8191
   col   = v >> 9                        0..15
   fs    = ((v & 511) << F) >> 9         slope fraction, F bits

Grid point ``(r, c)`` is the point at row ``r`` and column ``c``. A sample
interpolates between rows ``row`` and ``row+1`` and columns ``col`` and
``col+1``. At row 31 and column 15 the cell clamps: the upper neighbour is
the point itself.

Table layout
~~~~~~~~~~~~

Each phase has two macros of 256 words of 32 bits: ``even`` for rows 0, 2 ..
30 and ``odd`` for rows 1, 3 .. 31. Point ``(r, c)`` lies in macro
``r % 2`` and the word at address ``16*(r >> 1) + c`` of that macro holds it
in its low half and point ``(r, c+1)`` in its high half. Column 15 holds
point ``(r, 15)`` in both halves, so the slope difference of a column-15
cell reads as zero.

.. list-table:: Copies of point (r, c)
   :header-rows: 1

   * - column
     - copies
     - words (address within the row, half)
   * - 0
     - 1
     - word 0 low
   * - 1 to 14
     - 2
     - word c low, word c-1 high
   * - 15
     - 3
     - word 15 low, word 15 high, word 14 high

No access ever leaves the 16 words of its row. The low half of word ``c`` is
the primary copy; every write of a point, by the host or by the updater,
writes all of its copies.

Reads
~~~~~

For a cell with lower row ``r`` and column ``c``, the lower corners come
from macro ``r % 2``, word ``c`` of row ``r`` and the upper corners from
the other macro, word ``c`` of row ``r+1``. At row 31 both come from the odd
macro, word ``c`` of row 31. ``P00`` and ``P01`` are the low and high halves
of the lower word, ``P10`` and ``P11`` those of the upper word.

Interpolation
~~~~~~~~~~~~~

All shifts of signed values are arithmetic (floor). For each quantity ``q``
(offset and gain):

.. code-block:: text

   S0  = q00 * 2^F + (q01 - q00) * fs        slope interpolation, lower row
   S1  = q10 * 2^F + (q11 - q10) * fs        upper row
   V   = (S0 * 2^F + (S1 - S0) * fa) >> F    amplitude interpolation, F fraction bits
   acc = x * 2^(F+12) + Vo * 2^10 + Vg * x
   y   = saturate14((acc + 2^(F+9)) >> (F+10))

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The core clock edge that loads the first sample register from the FIFOs is
edge 1. The corrected words of that cycle appear at the outputs after edge
12, with ``dec_valid`` high, and a new cycle follows at every edge. The
latency is 12 core cycles, constant, and ``dec_valid`` stays high from then
until a reset. ``LATENCY`` counts edges from edge 1 to the edge that raises
``dec_valid``, both included, and reads 12. It is read over the ring without
a handshake and holds still from then on, and ``rst_n`` and a datapath reset
clear it. A ring frame lasts longer than those 12 cycles, so a read that
follows a read of ``STATUS`` with ``aligned`` set finds it still.

Raw output
~~~~~~~~~~

While ``CTRL.raw`` is set, every output word carries ``y = 4x`` on all four
phases, which is what a table of zeros gives, whatever the tables hold.
``dec_valid``, the latency of 12 cycles and the rate of four samples a cycle
stay as they are. Raw operation itself writes nothing into the tables: an
update that a bank has already accepted completes, and host accesses,
``STATUS`` and alignment work as in corrected operation (a fill is still
refused while ``cal_en`` is set). The firmware uses raw operation to read
the converter's own samples without reloading the tables.

Every output word is wholly raw or wholly corrected, on all four phases.
The core takes ``CTRL.raw`` through one two-flop synchronizer into
``core_clk``. For a raw word the interpolated offset and gain are forced to
zero at edge 10, where they are applied to the sample, and a flag travels
with the word to the outputs and to the updater.

``CTRL.raw`` takes its new value at the ``ring_clk`` edge that ends the
write, one ``ring_clk`` cycle after the edge that samples byte 5. Counting
the ``core_clk`` rising edges at the flip-flops after that ring edge as 1,
2, 3 and so on:

.. list-table::
   :header-rows: 1

   * - output word loaded at
     - follows
   * - edges 1 to 5
     - the old value
   * - edge 6
     - the new value if the synchronizer's first stage takes it at edge 1,
       else the old one
   * - edge 7 and later
     - the new value

The first stage misses edge 1 when the new value, after the register's
clock-to-output and wire delay, does not reach it a setup time before that
edge. From the first stage the value needs five more edges: the second
stage, the flag loaded with the interpolated values (edge 9 of its word),
the offset and gain stage (edge 10), rounding (edge 11) and the output
register (edge 12). Clearing ``raw`` takes effect in the same way, and the
switch happens once, on all four phases together. Counted at the pins, the
two clocks' insertion delays differ and the crossing path may take up to
one core period, so the first word of the new value is loaded at the fifth
to eighth ``core_clk`` edge after the ``ring_clk`` pin edge. In an RTL
simulation, with ideal clocks, it is the sixth unless the two edges
coincide.

A datapath reset or ``rst_n`` clears the core's copy of ``raw``, which then
follows ``CTRL.raw`` again, so after a datapath reset with ``raw`` still set
the words are raw again from the first ``dec_valid`` on. ``rst_n`` clears
``CTRL.raw`` itself. A write of ``CTRL`` writes every field, ``raw``
included: to keep raw operation, every write of ``CTRL`` must carry bit 3
set, also the one that clears ``dp_reset`` after a datapath reset.

Raw operation does not hold back table accesses. A word that follows the
clearing of ``raw`` uses the table as it stands when it is read (Table
timing), so a host that wants the first corrected word to see a whole
access, a fill for example, clears ``raw`` only once ``STATUS.tbl_busy``
reads 0.

Raw status
~~~~~~~~~~

From release 1.5 on, ``STATUS.raw_active`` (bit 12) tells whether the words
at the outputs are raw. It is phase 0's raw flag of the output word, which
stands for the whole word since all four phases switch together, taken
into ``ring_clk`` by a two-flop synchronizer that the ring domain's reset
clears. The flag follows the core's copy of ``CTRL.raw`` through the data
path whether or not ``dec_valid`` is high, so with ``raw`` set and the
lanes not yet aligned the bit reads 1. It is read-only and a write leaves it
as it is. Releases 1.1 to 1.4 read bit 12 as 0.

The synchronizer's first stage takes a change of the flag at the first or
second ``ring_clk`` edge after the ``core_clk`` edge at which it changes,
the second only when the flag changes less than a setup time before the
first. ``STATUS`` therefore shows the change from the second or third
``ring_clk`` edge after that core edge, and a read takes bit 12 after the
ring edge that samples byte 3 of its frame (Frames).

.. list-table::
   :header-rows: 1

   * - event
     - flag of the output word
     - ``raw_active`` shows it from
   * - ``CTRL.raw`` takes a new value at ring edge ``W``
     - changes at the 6th or 7th core edge after ``W`` (Raw output),
       35.7 to 50.0 ns later
     - ring edge ``W+2`` at the earliest, ``W+4`` at the latest
   * - the core enters a datapath reset
     - cleared at the edge at which ``dec_valid`` falls
     - the 2nd or 3rd ring edge after that core edge
   * - the core leaves a datapath reset
     - follows ``CTRL.raw`` again from the 4th core edge after
     - the 2nd or 3rd ring edge after that core edge
   * - ``rst_n``
     - cleared with the core
     - 0 from the assertion, and ``rst_n`` clears ``CTRL.raw``

The bound for a write of ``CTRL.raw`` follows from the clock periods of
7.1428 and 40 ns: the flag changes in the first or second ring cycle after
``W``, and the first stage takes it at ring edge ``W+1``, ``W+2`` or
``W+3``. A read that follows the write starts at ``W+1`` at the earliest
and takes bit 12 after ``W+4``, so every read of ``STATUS`` after the write
of ``CTRL`` shows the new value. Once it does, every word at the outputs is
of the new kind, on all four phases.

The ring domain has no reset source of its own. It is reset by ``rst_n``
through its own synchronizer, which clears both stages and ``CTRL.raw``,
while the core clears the flag. In a reset of the ring domain alone the
core would not be reset, and the flag would follow the cleared
``CTRL.raw`` within 50 ns, before the first read after the reset takes bit
12. A read that starts in the first ring cycle after a reset ends returns:

.. list-table::
   :header-rows: 1

   * - reset
     - first ring cycle after it
     - ``raw_active``
   * - ``rst_n``
     - the first cycle in which the node works again
     - 0
   * - datapath reset
     - the cycle after the write that clears ``dp_reset``
     - the value of ``CTRL.raw``
   * - reset of the ring domain
     - the first cycle in which the node works again
     - 0

After a datapath reset with ``raw`` still set, the bit reads 0 once the
cleared flag has passed and 1 again after the reset ends, before the lanes
have realigned. The read after the clearing write shows 1 when the core
entered the reset before that write began, which holds for a reset set by
one frame and cleared by the next unless a table access held it back. With
``W`` the ring edge at which the clearing write takes effect, the request
to the core falls at ``W+1``. The core leaves the reset at the 3rd or 4th
core edge after ``W+1`` and sets the flag at the 7th or 8th, at most
57.1 ns after ``W+1`` and well before ``W+3``, so the read's bit 12, taken
after ``W+4``, shows it.

Firmware that switches ``raw`` reads ``STATUS`` until ``raw_active`` shows
the value it wrote, rather than waiting a fixed time. The bit follows the
flag whether or not words are valid, so firmware that needs valid raw words,
after a datapath reset for example, also waits for ``aligned`` with
``dp_active`` clear.

Telling releases apart
~~~~~~~~~~~~~~~~~~~~~~

Firmware tells the releases apart by ``ID`` first. Bits 7:4 name a family
of base layers and bits 3:0 count metal revisions on one set of base
layers, from 1 for the base layers themselves. Code 3 covers releases 1.1 to
1.5, which are four sets of base layers with metal changes on the last, and
code 4 starts with the low-power respin.

.. list-table::
   :header-rows: 1

   * - ``ID``
     - release
     - how firmware tells it
   * - 0x7031
     - 1.1, 1.2, 1.3, 1.4
     - write ``CTRL`` with bit 3 set and read it back: 0 in release 1.1, 1
       from release 1.2 on. Releases 1.2, 1.3 and 1.4 have the same registers
       and function (1.3 is the 160 MHz grade, which the chip's clock plan
       knows, and 1.4 adds spare cells only), so firmware treats them alike
   * - 0x7032
     - 1.5
     - by ``ID`` alone (``STATUS.raw_active`` is new)
   * - 0x7041
     - 1.6, the low-power respin
     - by ``ID`` alone; registers and function are those of release 1.5
   * - 0x7042
     - a first metal revision of release 1.6
     - by ``ID`` alone
   * - 0x7051
     - 1.7, the second low-power respin, and 1.7.1
     - by ``ID`` alone; registers and function are those of release 1.5,
       and 1.7.1 differs from 1.7 only as the paragraph below says
   * - 0x7052
     - a first metal revision of release 1.7
     - by ``ID`` alone

Firmware that accepts an ``ID`` should compare bits 15:4 and read bits 3:0 as
a revision, so that a later metal revision of a known set of base layers is
recognised.

Two rules of this specification hold from release 1.7.1 on. Earlier
releases start a table access on any ``TBL_CMD`` value whose bits 2:0 are 1
to 4, whatever bits 15:9 and 7:3 hold, and a bank there keeps the first
update request that falls due while it runs a fill, completes it after the
fill and drops every other one that falls due before that update has ended
(Registers, Updater). Firmware that writes
``TBL_CMD`` only with those bits zero and sets ``cal_en`` only while no
fill runs sees every release alike.

Table timing
~~~~~~~~~~~~

The macros latch the data path's read address at edge 3 of a sample. A port
B write latched at the same edge or earlier is seen by that read: when both
ports meet on one word at one edge, the bank replaces the whole read word by
the written word. The output of edge ``m`` therefore uses the table as it is
after every write latched at edges up to ``m - 9``.

Port B serves requests one at a time. A request accepted at edge ``T``
reads words ``c-1``, ``c`` and ``c+1`` of its row at edges ``T+1``, ``T+2``
and ``T+3`` and writes them back at ``T+5``, ``T+6`` and ``T+7``, in that
order, in both macros of the phase as needed. A word that the request does
not touch leaves its slot idle. A new request is accepted at ``T+8`` at the
earliest. The host has priority, but a request in progress is never
interrupted.

Updater
-------

The updater runs while ``CTRL.cal_en`` is set. It uses the calibration tone
described by ``FREQ`` (phase step per converter sample, 2^32 a turn) and
``AMPL`` (amplitude in output units). ``cal_en`` and ``tbl_en`` reach the
updater through one two-flop synchronizer, from the 2nd or 3rd ``core_clk``
edge after the ring edge at which ``CTRL`` takes the write.

Output cycles are counted from the first cycle with ``dec_valid`` high
(``n = 0``). In cycle ``n`` with ``n % 4 == 0`` the updater takes the sample
of phase ``p = (n >> 2) % 4`` with its ``x``, ``y``, ``row``, ``col``,
``fa`` and ``fs``. The updater's state (``phi``, ``chat``, the random
generator and the count of samples taken) is cleared while ``cal_en`` is 0
and by a datapath reset. Samples taken are numbered ``k = 0, 1, 2 ..`` from
the first one after ``cal_en`` is set. When ``cal_en`` is set before the
lanes align, sample 0 is phase 0 of output cycle 0, so a whole calibration
run is repeatable to the cycle. Clearing ``cal_en`` drops every taken
sample whose request has not yet been issued; a request already issued to a
bank completes.

A raw output word counts as a word with ``cal_en`` clear. In every output
cycle whose word is raw the updater takes no sample, its state is cleared
and every taken sample whose request has not yet been issued is dropped. A
request is issued at edge ``m + 11`` for a sample taken at output edge
``m``, so it is dropped exactly when a raw word is loaded at one of the
edges ``m + 1`` to ``m + 10`` (the same holds for ``cal_en`` cleared).
Sampling starts again at the first output cycle ``n`` with ``n % 4 == 0``
whose word is corrected: that sample, of phase ``(n >> 2) % 4``, is
``k = 0``, the random generator starts from its seed, and table updates wait
``SETTLE`` samples again. The rule above that sample 0 is phase 0 of output
cycle 0 holds only when no raw word comes first. No state of the updater and
no table write depends on a raw word.

While its bank runs a fill, the updater issues no request to that bank. A
request falls due at its bank at edge ``m + 12`` (Table updates), and one
that falls due at an edge after the one at which the bank starts the fill,
up to and including the edge at which the fill ends, is dropped while the
updater's state runs on. One that falls due at the edge at which the fill
starts waits and completes after the fill. A request issued goes to its
bank, waits there behind a host access if need be, and completes.

Tone model
~~~~~~~~~~

.. code-block:: text

   theta_base(n) = sum over cycles j < n of 4*FREQ       mod 2^32
   theta         = theta_base(n) + p*FREQ + phi[k-2]     mod 2^32
   Q[i]          = round(32767 * sin(2*pi*i/256)), i = 0..64
   T[i]          = Q[i], Q[128-i], -Q[i-128], -Q[256-i] for i in
                   0..64, 65..128, 129..192, 193..256
   sine(t)       = T[t>>24] + (((T[(t>>24)+1] - T[t>>24]) * ((t>>16) & 255)) >> 8)
   mi            = (AMPL * sine(theta)) >> 15
   mq            = (AMPL * sine(theta + 2^30)) >> 15

``theta_base`` adds ``16*FREQ`` at one edge in every four cycles, with
``FREQ`` as it stands then and whatever ``cal_en`` is, and only ``rst_n``
and a datapath reset clear it. ``FREQ`` may be written while ``cal_en`` is 0
and the outputs run, but the model is then bit-exact only when ``FREQ`` has
not changed since the last reset.

Loops
~~~~~

``phi[k]`` and ``chat[k]`` are the states after sample ``k``, zero before
the first. Sample ``k`` uses ``phi[k-2]`` and ``chat[k-2]``, which gives the
RTL two sample periods (8 cycles) for each loop.

.. code-block:: text

   e        = sat16(y - mi)
   corr     = e * mq
   phi[k]   = phi[k-1] + ((corr * 2^12) >> kp_shift)       mod 2^32
   et       = sat16(e - ((chat[k-2] * mq) >> 15))
   chat[k]  = sat16(chat[k-1] + ((et * mq) >> 12))

``chat`` removes from the table error the quadrature component that all four
phases share. That component is the tone model's own phase error, which the
phase loop corrects and which the tables must not learn.

Table updates
~~~~~~~~~~~~~

Table updates are made for sample ``k`` when ``CTRL.tbl_en`` is set and
``k >= SETTLE``, so that the phase loop has settled before the tables learn.
``STATUS.settled`` is set in a cycle whose output word is corrected, with
``cal_en`` set, once ``SETTLE`` samples have been taken (at once with
``SETTLE`` 0). It is 0 while ``cal_en`` is clear and while raw words pass,
also with ``SETTLE`` at 0. It reaches ``STATUS``
through a two-flop synchronizer, so a read of ``STATUS`` shows it three
``ring_clk`` cycles late at most. With ``W = 2^F``:

.. code-block:: text

   w00 = (W - fa) * (W - fs)      w01 = (W - fa) * fs
   w10 = fa * (W - fs)            w11 = fa * fs
   sh  = 2F + mu_shift
   r   = xorshift32 state after this sample (see below)
   dO[j] = (-(et * w[j]) + dither(rot(r, 8j), sh)) >> sh
   dG[j] = (-(et * w[j] * x) + dither(rot(r, 8j+4), sh+10)) >> (sh+10)
   dither(v, n) = (v * 2^n) >> 32

``rot(v, m)`` rotates the 32-bit ``v`` right by ``m`` bits, and ``j``
numbers the corners 00, 01, 10, 11 as 0 to 3. The dither adds a uniform
random fraction of one LSB before the floor, so the mean step equals the
computed step and small repeated errors still average into a correction.

The random generator is xorshift32 (``v ^= v << 13; v ^= v >> 17;
v ^= v << 5`` on 32 bits), seeded with ``0x2545F491`` when ``cal_en`` is
set, and stepped once per sample taken.

At row 31 the deltas of corners 10 and 11 are added to those of 00 and 01.
At column 15 the deltas of corners 01 and 11 are added to those of 00 and
10. Each resulting delta is clipped to -256..255, and the new value of each
point is ``sat8(old + delta)`` on its primary copy, written to every copy.

For sample ``k`` taken at output edge ``m``, the bank of phase ``p`` accepts
the update request at edge ``m + 12`` (see Table timing), so its writes land
at ``m + 17``, ``m + 18`` and ``m + 19``. A host point access in progress
delays it and a fill drops it (Updater), so the model is bit-exact only when
no host table access overlaps calibration.

Register ring
-------------

Frames
~~~~~~

A frame is 6 bytes on consecutive ``ring_clk`` cycles with ``valid`` high,
followed by at least one cycle with ``valid`` low.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - node address
   * - 1
     - command: bit 0 write (1) or read (0), other bits zero
   * - 2
     - register address
   * - 3, 4
     - data, bits 15:8 then 7:0
   * - 5
     - status, sent as zero: bit 0 served, bit 1 refused, bit 2 bad address

The node forwards every byte two ``ring_clk`` cycles later. A frame for
another node passes unchanged. A frame addressed to this node (address
``0x3C``) is executed and passed on with the served bit set. A read
replaces bytes 3 and 4 with the register's value; a write passes them
unchanged and takes effect once the whole frame, byte 5 included, has
arrived. A read returns bits 15:8 as they stand after the ring edge that
samples byte 3 and bits 7:0 as they stand after the edge that samples
byte 4. A table access that the
node refuses sets the refused bit, and an unknown register sets the bad
address bit. A frame cut short by ``valid`` falling is forwarded as far as
it came and has no effect. Bytes after the sixth are forwarded unchanged,
and a new frame starts only after ``valid`` has been low. While the ring
domain is in reset, ``ring_out_valid`` is low and nothing is forwarded.
After its reset the node takes the first byte with ``valid`` high as byte 0,
so a frame in progress when the reset ends is taken as a frame that starts
at its first byte after the reset.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - R
     - 0x7051 (0x7041 in release 1.6, 0x7032 in release 1.5, 0x7031
       before)
     - block identifier; bits 7:4 name the family of base layers (3 for
       releases 1.1 to 1.5, 4 for release 1.6, 5 from release 1.7 on) and
       bits 3:0 count metal revisions from 1 for the base layers themselves
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000
     - bit 0 ``cal_en``, bit 1 ``tbl_en``, bit 2 ``dp_reset``, bit 3
       ``raw``, bits 7:4 ``mu_shift``, bits 11:8 ``kp_shift``
   * - 0x02
     - ``STATUS``
     - R
     - 0x0000
     - bit 0 ``aligned``, bit 1 ``align_retry``, bit 2 ``overflow``, bit 3
       ``underflow``, bits 7:4 ``fail_lanes``, bit 8 ``settled``, bit 9
       ``tbl_busy``, bit 10 ``dp_active``, bit 11 ``refused``, bit 12
       ``raw_active`` (release 1.5)
   * - 0x04
     - ``LATENCY``
     - R
     - 0x0000
     - edges from the first read to the first ``dec_valid`` (12)
   * - 0x08, 0x09
     - ``FREQ_LO``, ``FREQ_HI``
     - RW
     - 0
     - tone phase step per converter sample
   * - 0x0A
     - ``AMPL``
     - RW
     - 0
     - tone amplitude in output units, unsigned
   * - 0x0B
     - ``SETTLE``
     - RW
     - 0x0400
     - samples before table updates start
   * - 0x10
     - ``TBL_ADDR``
     - RW
     - 0
     - bits 13:12 phase, bits 8:4 row, bits 3:0 column
   * - 0x11
     - ``TBL_WDATA``
     - RW
     - 0
     - ``{g, o}`` for a point write or fill
   * - 0x12
     - ``TBL_CMD``
     - W
     -
     - bits 2:0 start a table access (1 point write, 2 point read, 3 word
       read, 4 fill) and bit 8 set increments ``TBL_ADDR`` when the access
       ends
   * - 0x13
     - ``TBL_WDATA_GO``
     - W
     -
     - writes ``TBL_WDATA``, starts a point write and increments
       ``TBL_ADDR``
   * - 0x14, 0x15
     - ``TBL_RDATA_LO``, ``TBL_RDATA_HI``
     - R
     - 0
     - result of the last read, the whole word for a point read as for a
       word read: ``{g, o}`` of point ``(r, c)`` in ``TBL_RDATA_LO`` and of
       point ``(r, c+1)``, or at column 15 of the point itself, in
       ``TBL_RDATA_HI``

Unlisted addresses read as 0 and set the bad address bit. A read of a
write-only register returns 0 and a write to a read-only register is
ignored; neither sets the bad address bit. Bits that no field names read as
0, and writes to them are ignored (``CTRL`` 15:12, ``STATUS`` 15:13,
``LATENCY`` 15:8, ``TBL_ADDR`` 15:14 and 11:9). ``TBL_CMD`` starts an
access only when bits 15:9 and 7:3 are zero and bits 2:0 are 1 to 4. Any
other value starts nothing, is not refused and leaves the tables and
``TBL_ADDR`` as they were. ``STATUS`` bits 1 to 7 are cleared by a datapath
reset or ``rst_n``; writing ``STATUS`` with bit 11 set clears ``refused``.
``FREQ``, ``AMPL``, ``SETTLE``, ``mu_shift`` and ``kp_shift`` are read by
the core without a handshake and must be written only while ``cal_en`` is 0.
The write that clears ``cal_en`` carries the same ``mu_shift`` and
``kp_shift``, and a later frame changes them. The shifts reach the updater
at once and ``cal_en`` two or three core edges later, so other shifts in
that write would apply to the last updates.

Table accesses
~~~~~~~~~~~~~~

``TBL_ADDR`` increments column first, then row, then phase. A point write
updates every copy of the point. A point read returns the primary copy, and
a word read the 32-bit word of macro ``row % 2`` at address
``16*(row >> 1) + col``. A fill writes ``{v, v}`` into every word of all
eight macros, in 256 cycles, with ``v`` the value that ``TBL_WDATA`` held
when the fill started.

One access is in progress at a time, shown by ``STATUS.tbl_busy``. The node
refuses a new access (the frame's refused bit and ``STATUS.refused``) while
``tbl_busy`` is set, while ``dp_reset`` is set or the datapath is still in
reset (``dp_active``), and a fill while ``cal_en`` is set. A refused access
changes nothing, ``TBL_WDATA`` and ``TBL_ADDR`` included, and the host
sends it again. Results are in ``TBL_RDATA`` once ``tbl_busy`` has
cleared. A point written by the host during traffic is seen by the data path
at some cycle while ``tbl_busy`` is set: each output uses either the old or
the new value of each corner.

With ``W`` the ring edge at which the frame takes effect, the bank takes the
request at the 5th ``core_clk`` edge after ``W``. It takes it at the 6th
when the 1st comes less than a setup time after ``W``, so in either case
no later than 5 core periods and a setup time after ``W``. A bank in the
middle of an update takes it up to 7 edges later. A fill never waits for
an update, because it is refused while ``cal_en`` is set. The acknowledge
toggles 5 (read), 7 (write) or 257 (fill) core edges after the bank takes
the request. With an update ahead, a point read therefore toggles it at
most 17 core periods after ``W`` and a point write 19 (121.4 and 135.7 ns
at 140 MHz), and a fill 262 (1.871 us). ``tbl_busy`` clears at the 2nd ring
edge after the toggle, or at the 3rd when the toggle comes less than a
setup time before the 1st. The address step holds ``tbl_busy`` set for one
ring edge more. ``TBL_WDATA_GO`` always steps, and ``TBL_CMD`` steps when
its bit 8 is set.

At 140 and 25 MHz the latest toggle of a point access comes at least
24 ns before ring edge ``W+4``, and that of a fill 8.6 ns before ``W+47``.
``tbl_busy`` therefore falls at ring edge ``W+5`` at the latest for a point
access without the step (200 ns after ``W``) and at ``W+6`` with it
(240 ns), which covers every point write through ``TBL_WDATA_GO`` with an
update in progress ahead of it. A fill ends by ``W+48`` (1.92 us), or by
``W+49`` with the step. A read of ``STATUS`` whose byte 3 is sampled at
that edge or later shows it clear. In the 160 MHz grade a fill without the
step ends by ``W+42``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - data path read and port B write of one word at one edge
     - the read returns the written word
   * - host access and updater request for one bank
     - the host goes first unless an update is in progress; the update
       waits and is never split, except that an update request that falls
       due while the bank runs a fill is dropped (Updater)
   * - host access while one is in progress
     - refused
   * - table access with ``dp_reset`` set or the datapath in reset
     - refused
   * - ``dp_reset`` set while a table access is in progress
     - the datapath reset starts once the access has ended; if
       ``dp_reset`` is cleared before that, no datapath reset takes place
   * - fill with ``cal_en`` set
     - refused
   * - write of ``CTRL`` and any access in one frame
     - one frame carries one access, so the order is that of the frames
   * - ``CTRL.raw`` changed during traffic
     - no word mixes raw and corrected phases; the change reaches the
       outputs at the sixth or seventh ``core_clk`` edge after the write
       (Raw output)
   * - read of ``STATUS`` after a write of ``CTRL.raw``
     - ``raw_active`` already shows the new value (Raw status, release
       1.5)
   * - ``CTRL.raw`` and ``cal_en`` both set
     - the updater stays cleared while raw words pass and starts again,
       ``SETTLE`` included, from the first corrected word
   * - host table access while ``raw`` is set
     - served as in corrected operation; the corrected words after ``raw``
       is cleared use the table as written

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - clears
     - keeps
     - minimum length
   * - ``rst_n``
     - pin, asserted asynchronously
     - every register of all six domains
     - table contents
     - 4 ``ring_clk`` periods (160 ns) with all clocks running
   * - datapath reset
     - ``CTRL.dp_reset``
     - the core and lane domains: alignment, FIFOs, data path, updater
       state, core status bits, the core's copy of ``CTRL.raw``
     - ring registers (``CTRL.raw`` among them), tables, the table
       handshake
     - set by one frame and cleared by a later one

``rst_n`` is released in each domain through its own synchronizer. The core
domain resets synchronously: ``rst_n`` is synchronized on both edges into
``core_clk`` before it acts, so that every register that drives a macro
input, and every register on the port B request path, changes only at a
clock edge. The core acts on each edge of ``rst_n`` at the 4th ``core_clk``
edge after it, or the 5th when the synchronizer's first stage misses the
1st, so ``dec_valid`` is low from that edge after ``rst_n`` falls and the
core runs from that edge after ``rst_n`` rises. An update in flight when
``rst_n`` falls can stop between its writes and leave the copies of its
points unequal; the next write of such a point, by the host or the updater,
makes them equal again. Table words are never written with a wrong address
or data.

The datapath reset works as follows. The ring node passes the request to
the core only once no table access is in progress. The core then stops
taking new update requests, lets the bank finish an update in progress,
and asserts the core and lane resets at a clock edge, with ``dec_valid``
falling at that edge. The reset lasts at least 8 core cycles and until
``dp_reset`` is cleared. ``STATUS.dp_active`` is set from the request until
the core has left the reset. It rises in ``STATUS`` at the 3rd ring edge
after the one at which the write of ``dp_reset`` takes effect, or after the
one at which ``tbl_busy`` falls when a table access holds the request back,
so the read that follows the write shows it unless an access held it back.
The table handshake keeps its state, so no host access is lost or repeated.
The lanes then realign on the converter's next sync pattern.

While a domain is in reset its port accepts nothing: lane words are
dropped, ``dec_valid`` is low and ring frames are not forwarded. In the
first cycle after a reset ends, every port works: a ring frame that starts
then is served, and lane words are captured.
