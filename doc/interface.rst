Interface
=========

This is what hodonin-roc shows at its pads and through its registers. It is
written so that a testbench or a receiver can be built from it alone. Cycle
counts are in cycles of ``clk`` unless another clock is named.

Pads
----

There are 93 pads: 73 signal pads, 12 core supply pads and 8 I/O supply pads.
Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``. The order
along a side runs from the south end for the west and east sides and from the
west end for the south and north sides.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
   * - west
     - ``link_clk``, ``port0_frame``, ``port0_data[9]`` to ``port0_data[0]``,
       VDD, VSS, VDD, VSS, ``port1_frame``, ``port1_data[9]`` to ``port1_data[0]``
   * - south
     - ``trigger``, ``port2_frame``, ``port2_data[9]`` to ``port2_data[0]``,
       VDD, VSS, VDD, VSS, ``port3_frame``, ``port3_data[9]`` to ``port3_data[0]``
   * - east
     - ``out_data[7]`` to ``out_data[0]``, VDD, VSS, ``out_clk``, ``out_valid``,
       ``busy``, ``out_data[15]`` to ``out_data[8]``, IOVDD, IOVSS, IOVDD, IOVSS
   * - north
     - ``clk``, ``rst_n``, VDD, VSS, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, ``test_mode``, ``scan_en``, IOVDD, IOVSS, IOVDD, IOVSS

.. list-table:: Signal pads
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Timing at the pad
     - Function
   * - ``clk``
     - in
     - own
     - 100 MHz in ``func``, 25 MHz in ``shift``
     - core clock, and in test mode the clock of every domain
   * - ``rst_n``
     - in
     - none
     - low for at least 4 cycles of ``clk`` and 4 of ``link_clk``
     - asynchronous reset of the whole chip, active low
   * - ``link_clk``
     - in
     - own
     - 100 MHz, asynchronous to ``clk``
     - digitizer and trigger clock
   * - ``portP_data[9:0]``, ``portP_frame`` (P = 0 to 3)
     - in
     - ``link_clk``
     - input delay 0.5 ns to 4.5 ns
     - one strip sample a cycle, frame high with strip 0
   * - ``trigger``
     - in
     - ``link_clk``
     - input delay 0.5 ns to 4.5 ns
     - a rising edge requests an event
   * - ``out_data[15:0]``
     - out
     - ``out_clk``
     - valid 0 ns to 4.0 ns after the rising edge of ``out_clk``, 8 pF
     - event data, 16 bits a cycle
   * - ``out_valid``
     - out
     - ``out_clk``
     - as ``out_data``
     - ``out_data`` carries a beat of an event
   * - ``busy``
     - out
     - ``out_clk``
     - as ``out_data``
     - the trigger source should stop sending
   * - ``out_clk``
     - out
     - own
     - ``clk`` forwarded, 8 pF
     - clock for ``out_data``, ``out_valid`` and ``busy``
   * - ``spi_sclk``
     - in
     - own
     - at most 10 MHz, only while ``spi_cs_n`` is low
     - SPI clock, mode 0
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sclk``
     - valid 0 ns to 40 ns after the falling edge of ``spi_sclk``
     - SPI select and data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - valid at most 40 ns before the rising edge of ``spi_sclk``
     - SPI data out, changes on the falling edge
   * - ``test_mode``
     - in
     - static
     - 0 in normal operation
     - selects test mode
   * - ``scan_en``
     - in
     - static in ``func``
     - 0 in normal operation
     - scan shift enable in test mode

Receivers sample ``out_data``, ``out_valid`` and ``busy`` on the rising edge
of ``out_clk``. The three outputs change after each rising edge of ``out_clk``
and reach the pins within the output delay.

In test mode (``test_mode`` at 1) the ``link_clk`` and ``spi_sclk`` domains are
clocked from ``clk``, and every flip-flop reset follows ``rst_n`` directly. The
eight scan inputs are ``port0_data[1:0]``, ``port1_data[1:0]``,
``port2_data[1:0]`` and ``port3_data[1:0]`` (chain 2P+B on ``portP_data[B]``),
and the eight scan outputs are ``out_data[7:0]`` (chain N on ``out_data[N]``).
``out_data[15:8]``, ``out_valid``, ``busy``, ``spi_miso`` and ``out_clk`` keep
their normal function in test mode. SPI frames cannot be used there, because
the SPI domain then runs on ``clk`` and is not reset by ``spi_cs_n``. After
leaving test mode, ``rst_n`` must be applied before normal operation.

Digitizer ports
---------------

Each port carries eight strips, one 10-bit sample a ``link_clk`` cycle, in the
order strip 0 to strip 7, without gaps. ``portP_frame`` is high in the cycle of
strip 0 and low otherwise. The chip strip number is 8P plus the strip's place
in the frame, so port 0 holds strips 0 to 7 and port 3 strips 24 to 31.

The strip phase is taken from port 0 alone. After ``rst_n`` or a link reset,
the chip waits for the first cycle with ``port0_frame`` high. That cycle is
phase 0, and from then on the phase counts 0 to 7 without further reference to
any frame bit. Until that first frame bit no time bin is written and no trigger
is taken. A sample that arrives at phase K is stored as strip K of its port,
whatever its own frame bit says. A port whose frame bit is high at a phase
other than 0 sets its bit in ``STATUS.frame_error``. Frame bits that arrive
before the first ``port0_frame`` bit are ignored.

The eight samples of one pass of phases 0 to 7 form a time bin, and the bin is
written to the latency buffer at the address given by its number. Time bins
are numbered by a 10-bit count that advances when the phase passes from 7 to 0
and wraps at 1024. The first bin after ``rst_n`` is bin 0. Only ``rst_n``
clears the count. A link reset leaves it where it stopped, so bins that were
written before the link reset stay at their addresses, and the bin that was
being assembled when the link reset came is assembled again from the first
frame bit after it, unless its phase-7 sample had been taken (see below).

All of this is defined at the pads: a sample or frame bit belongs to the
``link_clk`` rising edge at which it is sampled, and so does the ``trigger``
level. A bin is complete at the ``link_clk`` edge after its phase-7 sample, and
a trigger enters the FIFO at the edge after the one that samples it. A link
reset before the edge that takes the phase-7 sample has the bin assembled again,
and one before the trigger enters the FIFO drops the trigger. A link reset
after that edge, or up to 4 ``clk`` cycles after the bin is complete, leaves the
bin unwritten, and the count moves past it (changed by ECO 2). Such a bin lies
outside the window of every queued trigger, and a later window that holds it
starts before the link reset and carries ``unwritten``.

Trigger
-------

A trigger is a rising edge of ``trigger`` as sampled by ``link_clk``: one cycle
low followed by one cycle high, so rising edges are at least two cycles apart.
Edges are numbered from 0 after ``rst_n`` and after each link reset, in a 16-bit
count that wraps. Each trigger is stamped with the time bin and phase of the
edge at which it was first sampled high, that is, of the samples taken at the
same edge. Edges before the first frame bit are not
counted.

The window of a trigger holds ``WINDOW`` bins and starts at bin
``stamp - LATENCY`` (modulo 1024). Both values are taken when the trigger
enters the queue.

A trigger is accepted when it reaches the queue, if one of the eight entries is
free and no BIST is requested or running. Otherwise it is refused and counted
in ``REFUSED``. An accepted trigger always produces exactly one event, unless a
core reset or ``rst_n`` discards it. A trigger holds its entry from its
acceptance until its pass two has read the last bin of its window, or until its
summary is written if it keeps no strip. Events leave in trigger order, and each
carries its trigger number.

``busy`` is high while any of the following holds:

* the queue holds 3 or more triggers,
* the derandomizer holds more than 670 words,
* fewer than ``LATENCY + WINDOW + 2`` bins have been written since the last
  ``rst_n``, link reset or BIST,
* a BIST is requested or running,
* a core reset or link reset is in progress.

A trigger source that keeps its rising edges at least two ``link_clk`` cycles
apart and sends no new rising edge once it has sampled ``busy`` high never has
a trigger refused for lack of a queue entry. From a rising edge at the pad to
the resulting change of ``busy`` at its pin takes at most 10 cycles.

Event format
------------

An event is a sequence of 64-bit words: a header, a summary, the peak words and
the sample words. Each word leaves as four 16-bit beats in consecutive cycles,
bits 63:48 first, with ``out_valid`` high in each beat. Words of one event
follow each other without a gap while the derandomizer holds them. The next
event's header can follow an event's last word in the next cycle, so a receiver
splits events by their length. While the derandomizer is empty, ``out_valid``
is low.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - trigger number
   * - 47:38
     - stamp, time bin
   * - 37:35
     - stamp, phase
   * - 34:29
     - window (4 to 32)
   * - 28:19
     - latency
   * - 18:13
     - number of peak-finder lanes (16 or 32)
   * - 12
     - ``overwrite`` flag
   * - 11
     - ``unwritten`` flag
   * - 10:0
     - 0

.. list-table:: Summary word
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0
   * - 62:32
     - peak record of the lowest kept strip, or 0 if no strip is kept
   * - 31:0
     - kept mask, bit S for strip S

A peak record is 31 bits: the charge in bits 30:15, the peak time in bits 14:10
and the peak amplitude in bits 9:0. The records of the second and later kept
strips follow in ascending strip order, two to a peak word: the earlier record
in bits 62:32 and the later one in bits 30:0, with bits 63 and 31 at 0. A last
peak word with one record has 0 in bits 30:0. With K kept strips there are
``ceil((K - 1) / 2)`` peak words (none for K of 0 or 1).

The sample words carry the raw 10-bit samples of the kept strips, bin by bin in
time order and, within a bin, in ascending strip order. They are packed without
gaps from bit 63 of the first sample word downwards: the first sample takes
bits 63:54, the second bits 53:44, and a sample may span two words. The last
word is filled with zeros. With K kept strips and a window of W bins there are
``ceil(10 K W / 64)`` sample words, so an event is
``2 + ceil((K - 1) / 2) + ceil(10 K W / 64)`` words long (2 for K of 0). An
event with four kept strips and a 32-bin window is 24 words.

Peak finding
------------

For strip S and bin I of the window (I from 0), with raw sample X, pedestal P
and threshold T of that strip:

* the corrected sample is ``Y = X - P`` when ``X > P`` and 0 otherwise,
* the strip crosses threshold when ``Y > T`` in any bin of the window,
* the peak amplitude is the largest Y of the window, the peak time the first I
  at which it occurs, and the charge the sum of Y over the window.

Strip S is kept when S, S - 1 or S + 1 crosses threshold (strips 0 and 31 have
one neighbour). The pedestals and thresholds in force are those applied before
the event's first bin is read (see Registers).

Flags
-----

``unwritten`` is set when the window's first bin had not been written since the
last ``rst_n``, link reset or BIST at the time the trigger entered the queue.

``overwrite`` is set when, at the start of the event's first pass, 864 or more
bins have been written since the window's first bin. Such a window could be
overwritten before its second pass ends, because a pass may wait up to 160 bins
for the derandomizer. Every sample word of an event with neither flag holds the
samples that arrived in its window. The samples of a flagged event are not
defined. When ``unwritten`` is set, ``overwrite`` is not defined. Each flagged
event counts once in ``FLAGGED``.

SPI
---

The SPI slave uses mode 0: ``spi_sclk`` idles low, ``spi_mosi`` is sampled on
the rising edge, and ``spi_miso`` changes on the falling edge. Bits go most
significant first. A frame starts with the falling edge of ``spi_cs_n`` and ends
with its rising edge.

.. list-table:: Frames
   :header-rows: 1

   * - Frame
     - Bits from the host
     - Bits to the host
   * - write
     - 0, address[6:0], data[15:0] (24 bits)
     - 0
   * - read
     - 1, address[6:0], eight turnaround bits (ignored), 16 bits (ignored)
     - 0 for 16 bits, then data[15:0]

A frame is counted in rising edges of ``spi_sclk`` taken while ``spi_cs_n`` is
low. A frame that ends while ``spi_sclk`` is still high after its last rising
edge is outside the SPI timing table, but it has the same effect as one that
ends 50 ns after the falling edge. Whatever the length of a frame, the frames after it are
handled normally, also at the least ``spi_cs_n`` high time (changed by ECO 1).

.. list-table:: Frames by number of rising edges
   :header-rows: 1

   * - Rising edges
     - Write frame
     - Read frame
   * - 0 to 7
     - nothing is written
     - no register is read, and 0 is received
   * - 8 to 15
     - nothing is written
     - the register is copied and 0 is received (changed by ECO 1: the next
       read frame returns the correct value)
   * - 16 to 23
     - nothing is written
     - 0 for 16 bits, then data bits 15 down to 32 - N for N edges (none for
       16)
   * - 24 to 31
     - the register is written
     - 0 for 16 bits, then data bits 15 down to 32 - N for N edges
   * - 32 or more
     - the register is written, and bits after the 24th are ignored
     - 0 for 16 bits, then data[15:0], then 0

A write takes effect within 8 cycles after the 24th rising edge of
``spi_sclk``. In a read frame the register is copied in one ``clk`` cycle
during the turnaround byte, so the 16 data bits always come from a single
cycle. A copy taken for a frame that ends early is discarded, and because a read
has no side effect the register is unchanged.

.. list-table:: SPI timing
   :header-rows: 1

   * - Parameter
     - Value
   * - ``spi_sclk`` period
     - at least 100 ns
   * - ``spi_sclk`` high, and low
     - at least 50 ns each
   * - ``spi_cs_n`` high between frames
     - at least 50 ns
   * - ``spi_cs_n`` falling edge to first rising edge of ``spi_sclk``
     - at least 50 ns
   * - last falling edge of ``spi_sclk`` to ``spi_cs_n`` rising edge
     - at least 50 ns
   * - ``rst_n`` release to the first ``spi_cs_n`` falling edge
     - at least 100 ns

The SPI shift register and bit counter are held in reset while ``spi_cs_n`` is
high or ``rst_n`` is low, so the first frame after any reset is received whole.

Registers
---------

The registers are 16 bits wide and are addressed with the 7-bit address of an
SPI frame. The SPI slave passes on only data bits 9:0 of a write frame, so bits
15:10 of a written value are ignored by every register. Unused bits read 0.
Addresses that are not listed read 0 and ignore writes. A read has no side
effect. Every register is reset by ``rst_n`` alone. A link reset or core reset
changes only the ``STATUS`` bits that show the state of the logic.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - R
     - 0x5220
     - bits 15:8 are 0x52, bits 7:0 the number of peak-finder lanes (0x5210
       with 16 lanes)
   * - 0x01
     - ``CONTROL``
     - W
     - 0x0000
     - commands, reads 0
   * - 0x02
     - ``STATUS``
     - R
     - 0x0000
     - state and sticky error bits
   * - 0x03
     - ``LATENCY``
     - RW
     - 0x0064 (100)
     - bits 9:0, latency in bins
   * - 0x04
     - ``WINDOW``
     - RW
     - 0x0020 (32)
     - bits 5:0, window in bins
   * - 0x05
     - ``REFUSED``
     - R
     - 0x0000
     - refused triggers
   * - 0x06
     - ``EVENTS``
     - R
     - 0x0000
     - accepted triggers
   * - 0x07
     - ``FLAGGED``
     - R
     - 0x0000
     - events with a flag
   * - 0x08
     - ``CYCLES``
     - R
     - 0x0000
     - ``clk`` cycles, bits 15:0
   * - 0x09
     - ``BIST_FAIL``
     - R
     - 0x0000
     - failing memories of the last BIST
   * - 0x20 + S
     - ``PEDESTAL[S]``
     - RW
     - 0x0000
     - bits 9:0, pedestal of strip S (S = 0 to 31)
   * - 0x40 + S
     - ``THRESHOLD[S]``
     - RW
     - 0x03FF (1023)
     - bits 9:0, threshold of strip S

Configuration
~~~~~~~~~~~~~

.. list-table:: Configuration fields
   :header-rows: 1

   * - Register
     - Bits
     - Legal values
     - Applied
   * - ``LATENCY``
     - 9:0
     - ``WINDOW + 2`` to 750
     - to triggers that enter the queue after the write
   * - ``WINDOW``
     - 5:0
     - 4 to 32, and at most ``LATENCY - 2``
     - to triggers that enter the queue after the write
   * - ``PEDESTAL[S]``
     - 9:0
     - 0 to 1023
     - in the first cycle in which no first pass runs
   * - ``THRESHOLD[S]``
     - 9:0
     - 0 to 1023
     - in the first cycle in which no first pass runs

A ``LATENCY`` or ``WINDOW`` write is checked against the present value of the
other register. A write that would leave the pair outside the legal values is
refused. The register then keeps its value and ``STATUS.config_error`` is set.
The check sees only the bits in the table, so a ``WINDOW`` write of 0x0048 is
taken as 8 and accepted. When both values change, ``WINDOW`` is written first
if the latency goes below the present window plus 2, and ``LATENCY`` first if
the window goes above the present latency less 2. Writes to other addresses
never set ``config_error``.

A trigger takes ``LATENCY`` and ``WINDOW`` in the cycle in which it enters the
queue and keeps them, so a write never changes an event whose trigger is
already queued. ``STATUS.buffer_ready`` follows the present values, however.
Raising either register while fewer than 784 bins (the largest
``LATENCY + WINDOW + 2``) have been written since the last ``rst_n``, link
reset or BIST can take ``buffer_ready`` low and ``busy`` high again until
``LATENCY + WINDOW + 2`` bins have been written.

A ``PEDESTAL`` or ``THRESHOLD`` write is held in a single holding register
until the peak-finder lanes take it, in the first cycle in which no first pass
runs. An event therefore uses one set of values throughout its first pass. A
second strip write that arrives while the first is still held replaces it, and
the first is lost. A read returns the value the lanes use, so a write that is
still held reads back the old value.

Commands
~~~~~~~~

A command acts when its bit is written as 1, and a 0 does nothing. Several
commands can be given in one write, and all of them act in the same cycle.
``CONTROL`` stores nothing and reads 0.

.. list-table:: ``CONTROL`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Effect
   * - 0
     - ``LINK_RESET``
     - link reset, requested for 16 cycles (see Resets)
   * - 1
     - ``CORE_RESET``
     - core datapath reset of 16 cycles, starting 2 cycles after the write
       takes effect
   * - 2
     - ``BIST_START``
     - request a memory BIST, ignored while one is requested or running
   * - 3
     - ``CLEAR``
     - set ``REFUSED``, ``EVENTS``, ``FLAGGED`` and ``CYCLES`` to 0 and clear
       ``config_error`` and ``frame_error`` in ``STATUS``
   * - 9:4
     - none
     - ignored

A ``LINK_RESET`` or ``CORE_RESET`` written while the same reset is requested
restarts its count, so the reset ends 16 cycles after the later write.
``CLEAR`` leaves ``bist_done``, ``bist_pass`` and ``BIST_FAIL`` unchanged.

Status
~~~~~~

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Meaning
   * - 0
     - ``busy``
     - state
     - the value driven on ``busy``
   * - 1
     - ``bist_active``
     - state
     - a BIST is requested or running, from the cycle after ``BIST_START``
       takes effect
   * - 2
     - ``bist_done``
     - state
     - a BIST has finished since ``rst_n``, cleared when the next BIST starts
   * - 3
     - ``bist_pass``
     - state
     - ``bist_done`` is 1 and ``BIST_FAIL`` is 0
   * - 4
     - ``config_error``
     - sticky
     - a ``LATENCY`` or ``WINDOW`` write was refused
   * - 8:5
     - ``frame_error``
     - sticky
     - bit 5 + P: a frame bit of port P at a phase other than 0
   * - 9
     - ``link_aligned``
     - state
     - the phase has been taken from ``port0_frame`` since the last ``rst_n``
       or link reset
   * - 10
     - ``buffer_ready``
     - state
     - at least ``LATENCY + WINDOW + 2`` bins written since the last ``rst_n``,
       link reset or BIST, and no BIST running
   * - 15:11
     - none
     - constant
     - reads 0

``busy`` is 0 while ``rst_n`` is low and 1 from at most 4 cycles after its
release until the buffer is ready. ``bist_pass`` reads 0 before the first BIST
and while a BIST runs. The sticky bits are cleared only by ``CLEAR`` and ``rst_n``.
``frame_error`` and ``link_aligned`` come from the ``link_clk`` domain through
two-stage synchronizers. The link side reports a misplaced frame bit during the
eight cycles of the following bin, so its ``frame_error`` bit is set about one
bin after the frame bit arrives.

Counters
~~~~~~~~

.. list-table:: Counters
   :header-rows: 1

   * - Register
     - Counts
     - Counted
   * - ``REFUSED``
     - triggers refused at the queue, full or during a BIST
     - one cycle after the trigger reaches the queue
   * - ``EVENTS``
     - accepted triggers
     - one cycle after the trigger is accepted
   * - ``FLAGGED``
     - events with the ``overwrite`` or ``unwritten`` flag
     - one cycle after the event's first pass starts
   * - ``CYCLES``
     - ``clk`` cycles
     - every cycle

The counters are read-only and wrap at 65536. ``rst_n`` and ``CLEAR`` set them
to 0, and a link reset or core reset leaves them. A trigger that a reset
discards before it reaches the queue is counted in neither ``REFUSED`` nor
``EVENTS``. An accepted trigger that a core reset discards stays counted in
``EVENTS`` although it produces no event.

Memory self-test
~~~~~~~~~~~~~~~~

.. list-table:: ``BIST_FAIL`` bits
   :header-rows: 1

   * - Bit
     - Memory
   * - P (0 to 3)
     - 1024x64 latency memory of port P
   * - 4 + P
     - 1024x16 latency memory of port P
   * - 8
     - low derandomizer memory, word bits 31:0
   * - 9
     - high derandomizer memory, word bits 63:32
   * - 15:10
     - 0

``BIST_FAIL`` is cleared when a BIST starts and collects a bit for every memory
that returns a wrong value, so a read during the test shows the failures found
so far. ``bist_done``, ``bist_pass`` and ``BIST_FAIL`` keep their values until
the next BIST starts or ``rst_n``.

The test runs March C- on three groups of memories in turn: the latency
memories of ports 0 and 1, those of ports 2 and 3, and the two derandomizer
memories. Four of the six March elements read and then write each address, so
a group takes 10 x 1024 = 10,240 cycles.

.. list-table:: BIST timing, in cycles from the one in which ``BIST_START`` takes effect
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - ``bist_active`` set, and every trigger that reaches the queue from here
       on is refused (``busy`` follows one cycle later)
   * - 3 or later
     - the test starts once the core holds no trigger, pass, word or beat
   * - 6
     - memories switched to their test port
   * - 7 to 30,726
     - March C-, 30,720 cycles
   * - 30,730
     - ``bist_active`` cleared, ``bist_done`` set, ``bist_pass`` set if
       ``BIST_FAIL`` is 0

With an empty core the test ends 30,730 cycles (about 307 us at 100 MHz) after
the write takes effect, and every event still in the chip adds the time it
needs to leave. The BIST is run over SPI with these frames:

.. list-table:: BIST over SPI
   :header-rows: 1

   * - Step
     - Bits on ``spi_mosi``
     - Action
   * - 1
     - 0x010004 (24 bits)
     - write 0x0004 to ``CONTROL``
   * - 2
     - 0x82000000 (32 bits), repeated
     - read ``STATUS`` until bit 2 (``bist_done``) reads 1
   * - 3
     - 0x89000000 (32 bits)
     - read ``BIST_FAIL``

``bist_done`` is cleared one cycle after the write takes effect, long before
the copy of the next read frame is taken, so the poll cannot end on the result
of an earlier BIST. While the test runs ``STATUS`` reads 0x0203 with the link
aligned and no sticky bit set. After a passing test it reads 0x020D and after a
failing one 0x0205, with ``busy`` still high because the buffer counts as
unwritten.

During the test no bin is written, and triggers that reach the queue are
refused and counted in ``REFUSED``. SPI reads and writes work as usual. The
test overwrites the memories, so afterwards the latency buffer counts as
unwritten, the derandomizer is empty, and ``busy`` stays high until
``LATENCY + WINDOW + 2`` bins have been written again. Bins are written again
from the cycle in which ``bist_active`` falls, so a bin completed in the last
cycles of the test is written and counts towards the refill. A trigger that
the queue accepts in that cycle finds no bin written, so its event carries
``unwritten`` (changed by ECO 2).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
     - Minimum length
   * - ``rst_n``
     - everything, configuration to its reset values
     - nothing
     - 4 cycles of ``clk`` and of ``link_clk``
   * - link reset
     - port capture, strip phase and alignment, holding registers, trigger
       capture and numbering, triggers not yet in the queue
     - time-bin count, latency buffer contents, queue, configuration, counters
     - built in, 16 cycles
   * - core reset
     - queue, passes, lane results, packer, derandomizer pointers, output,
       triggers not yet in the queue
     - configuration, counters, latency buffer contents, link domain
     - built in, 16 cycles

While ``rst_n`` is low every output is low (``out_valid``, ``busy``,
``out_data``, ``spi_miso``) except ``out_clk``, and in test mode except
``out_data[7:0]``, which show the last flop of each scan chain, some of which
have no reset. During a core reset
``out_valid`` is low and ``busy`` high, and an event being sent is cut off. It
is not resumed. During a link reset no bin is written and no trigger is taken.
The link side leaves reset two ``link_clk`` cycles after the 16-cycle request
ends and takes the phase from the next ``port0_frame`` bit. Triggers that were
already in the queue complete with the samples written before the link reset.
After either reset, and after ``rst_n``, the first trigger that reaches the
queue and the first SPI frame are handled normally.

Requests that meet
------------------

.. list-table:: Datapath
   :header-rows: 1

   * - Case
     - Outcome
   * - write and read of the latency buffer in one cycle
     - the write takes the cycle, and the read follows in the next free cycle
   * - read of a bin that has been rewritten
     - returns the new samples; the ``overwrite`` flag marks every event at
       risk
   * - overlapping windows
     - each event gets its whole window; bins are read once for each event
   * - two triggers in one bin
     - two events with the same stamp bin and their own phases
   * - trigger at a rising or falling edge of ``busy``
     - accepted if a queue entry is free and no BIST is requested, whatever
       ``busy`` shows
   * - trigger that reaches the queue in the cycle in which a BIST ends
     - accepted if a queue entry is free, with ``unwritten`` set (changed by
       ECO 2)
   * - link reset up to 4 ``clk`` cycles after a bin is complete
     - the bin is not written and its number is skipped; queued windows keep
       their samples (changed by ECO 2)
   * - read and write of one derandomizer word
     - never in one cycle; a word is written again only after the cycle in
       which it was read

.. list-table:: Registers and commands
   :header-rows: 1

   * - Case
     - Outcome
   * - SPI write of ``LATENCY`` or ``WINDOW`` during a pass
     - the pass keeps the values taken when its trigger entered the queue;
       triggers entering the queue after the write has taken effect use the new
       values
   * - ``LATENCY`` or ``WINDOW`` write in the cycle in which a trigger enters
       the queue
     - the trigger takes the old value
   * - SPI write of ``PEDESTAL`` or ``THRESHOLD`` during a pass
     - the value is applied in the first cycle in which no first pass is
       running, so an event uses one set of values throughout
   * - two ``PEDESTAL`` or ``THRESHOLD`` writes during one first pass
     - the later write replaces the held one, and the earlier value is never
       applied
   * - SPI read of ``PEDESTAL`` or ``THRESHOLD`` while a write to it is held
     - returns the old value
   * - SPI read of a register that changes every cycle
     - a copy from a single cycle, so a counter read in the cycle of an event
       shows the count before it
   * - SPI write to a counter, ``ID``, ``STATUS`` or ``BIST_FAIL``
     - ignored, and the register goes on counting or showing its state
   * - ``CLEAR`` and a counted event in one cycle
     - ``CLEAR`` wins and the event is not counted. An event one cycle later
       counts from 0.
   * - ``CLEAR`` and a frame error being reported
     - the ``frame_error`` bit is cleared and set again in the next cycle, so
       a frame error up to about one bin before ``CLEAR`` still shows after it
   * - ``CLEAR`` and a refused ``LATENCY`` or ``WINDOW`` write
     - never in one cycle, because each frame writes one register, so the
       later frame decides ``config_error``
   * - several commands in one ``CONTROL`` write
     - all act in the same cycle
   * - ``LINK_RESET`` and ``CORE_RESET`` in one write
     - both resets run together
   * - ``LINK_RESET`` or ``CORE_RESET`` while the same reset runs
     - the reset is extended to 16 cycles after the later write
   * - ``BIST_START`` with triggers queued or in flight
     - triggers already accepted complete and their events are sent; later
       triggers are refused until the BIST ends; the BIST starts once the
       queue, the derandomizer and the output are empty
   * - ``BIST_START`` and ``CORE_RESET`` in one write, or ``BIST_START``
       during a core reset
     - the core reset runs first, and the BIST leaves its wait for the empty
       core 2 cycles after the reset ends
   * - ``BIST_START`` and ``LINK_RESET`` in one write
     - each runs as if written alone
   * - ``BIST_START`` and ``CLEAR`` in one write
     - the counters and sticky bits are cleared and the BIST is requested
   * - ``BIST_START`` while a BIST is requested or running
     - ignored, so ``BIST_FAIL`` is not cleared and the test is not restarted
   * - traffic during a BIST
     - no bin is written, and triggers are refused; after the BIST the latency
       buffer counts as unwritten and the derandomizer is empty
   * - ``LINK_RESET`` during a BIST
     - the BIST continues unchanged
   * - ``CORE_RESET`` during a BIST
     - the BIST continues and is not restarted. In the derandomizer part (the
       last 10,240 March cycles) the reset stops the derandomizer read capture
       for its 16 cycles, and the checks in that time compare stale data. A
       fault can then be missed, and bits 9:8 of ``BIST_FAIL`` can be set
       without one, so those bits are trusted only from a BIST without a core
       reset.
   * - ``rst_n`` during a BIST
     - the BIST is abandoned and every register returns to its reset value
   * - SPI write of a configuration register during a BIST
     - taken as usual. Once the test runs no first pass is left, so
       ``PEDESTAL`` and ``THRESHOLD`` writes are applied at once.
   * - SPI read during a BIST
     - every register can be read, and ``BIST_FAIL`` shows the failures found
       so far
   * - read frame that ends after its 8th and before its 16th rising edge of
       ``spi_sclk``
     - no data is sent, and every later frame is handled normally (changed by
       ECO 1: the released design returned 0 for the next read frame)
