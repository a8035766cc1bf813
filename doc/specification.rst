Specification
=============

hodonin-roc is a 32-strip readout chip for micro-pattern gaseous detectors. Four
digitizer ports deliver 10-bit strip samples at 100 MHz, eight strips to a port,
so each strip is sampled at 12.5 MS/s. The chip keeps about 82 us of samples in
eight SRAM latency buffers. A trigger selects a window of 4 to 32 samples in the
past, a bank of peak-finder lanes measures every strip in that window, and the
strips that crossed threshold, with their neighbours, are packed into an event.
Events wait in a derandomizer of two SRAMs and leave on a 16-bit output with a
forwarded clock. Configuration and the memory BIST are reached over SPI.

The chip is one flat level, ``hodonin_roc``, in IHP SG13G2: a ring of 93 pads
around a digital core with ten SRAM macros. What is seen at the pads and in the
registers is given in the Interface document. This document gives the
architecture, the budgets behind it, and the floorplan, clock and power plans.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - ``clk``
     - pad ``clk``
     - 10 ns (``func``), 40 ns (``shift``)
     - write capture, trigger queue, read arbiter, SRAMs, lanes, packer,
       derandomizer, output, register file, BIST
   * - ``link_clk``
     - pad ``link_clk``
     - 10 ns, asynchronous to ``clk``
     - port capture, port assemblers, time-bin counter, trigger capture
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 100 ns, asynchronous, runs only while ``spi_cs_n`` is low
     - SPI shift register and command decode
   * - ``out_clk``
     - port ``out_clk``, ``clk`` divided by 1
     - 10 ns
     - forwarded with ``out_data``, ``out_valid`` and ``busy``

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation and the memory BIST
   * - ``shift``
     - 1
     - 1
     - scan shift at 25 MHz from the ``clk`` pad

In test mode two clock muxes (``u_link_clock_mux`` and ``u_spi_clock_mux``)
feed ``clk`` to the link and SPI domains, and every flip-flop reset is taken
from ``rst_n`` directly, bypassing the reset synchronizers.

``out_clk`` is the ``clk`` net driven through an output pad of the same type
as the data pads. Data, valid and busy leave from flip-flops on the rising edge
of ``clk``, so at the pins they trail ``out_clk`` by the flip-flop's
clock-to-output and the difference of the two pad paths. The receiver has
4.0 ns of the 10 ns cycle for the data to settle after the edge.

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - held time-bin words and bin number
     - ``link_clk``
     - ``clk``
     - word-ready toggle through a two-flop synchronizer, then a qualified
       capture; the words are held for eight link cycles
   * - triggers
     - ``link_clk``
     - ``clk``
     - four-entry FIFO with Gray pointers through two-flop synchronizers
   * - frame errors, alignment
     - ``link_clk``
     - ``clk``
     - two-flop synchronizers on static status bits
   * - SPI write request, address and data
     - ``spi_sclk``
     - ``clk``
     - request toggle through a synchronizer, qualified capture of the held
       address and data
   * - SPI read request and read data
     - both ways
     - 
     - request toggle to ``clk``, one-cycle copy into a holding register, which
       the SPI side loads after the turnaround byte
   * - link and core reset requests
     - ``clk``
     - ``link_clk``
     - asynchronous assertion, release through a reset synchronizer

Resets
------

``rst_n`` asserts every reset at once, asynchronously, and is released through
one reset synchronizer for each of ``clk`` and ``link_clk``. The SPI shift
register and bit counter have no synchronizer: they are held in reset while
``spi_cs_n`` is high or ``rst_n`` is low, and ``spi_sclk`` only runs inside a
frame, so the first frame after any reset is received whole. The SPI request
toggles and address holding registers follow ``rst_n`` alone.

Two commands in the ``CONTROL`` register give a reset of one domain. Each is a
request of 16 ``clk`` cycles from the register file.

.. list-table::
   :header-rows: 1

   * - Reset
     - Link side
     - Core side
   * - ``rst_n``
     - everything, time-bin count included
     - everything, configuration included
   * - link reset
     - port capture, phase and alignment, holding registers, word-ready
       toggle, trigger capture and numbering, FIFO write pointer; the time-bin
       count is kept
     - FIFO read pointer and its synchronizers, word-toggle reference and its
       synchronizer, written-bin count; queue and configuration are kept
   * - core reset
     - nothing
     - queue, passes, lane results, packer, derandomizer pointers, output; the
       FIFO read side follows the link side instead of resetting, and the
       write path keeps running

A reset of one domain reaches the far end of every crossing that it touches.
The link reset is asserted asynchronously in the link domain, so it acts even
while ``link_clk`` is stopped, and the core side of the trigger FIFO and of the
word-ready toggle is held in reset for the same 16 cycles. The request asserts
that side asynchronously too, in its own cycle, so no core register captures
link state that the link reset has cleared (changed by ECO 2). Both ends of each
crossing start from zero, and the link side leaves reset through its own
synchronizer after the core side has. A core reset does not touch the link
domain. During it the FIFO read pointer steps after the synchronized write
pointer, one entry a cycle so that its Gray code changes one bit at a time, and
triggers that arrive during the reset are dropped. The write capture and the
write grant are outside the core reset, so bins keep reaching the latency
buffer and no window loses a bin to a core reset.

The minimum length of ``rst_n`` is 4 cycles of ``clk`` and of ``link_clk``:
the reset synchronizers are asserted asynchronously, and 4 cycles let every
flip-flop's reset propagate and every handshake settle. The two register
resets last 16 cycles, which covers a two-stage synchronizer at either clock
with a 60% frequency offset. The time-bin count keeps running through a link
reset, because pending triggers still point into the buffer and must find their
bins unchanged. Its load register is reset with it, by ``rst_n`` alone, so a
link reset never clears the count's enable between two edges and the ten bits
advance together (changed by ECO 2). A bin whose phase-7 sample has been taken
or that is on its way to the buffer when a link reset comes is not written,
and its number is skipped. It lies outside every queued window, because a
window ends at least two bins before its trigger's stamp.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Function
   * - ``port_capture`` x4
     - link
     - registers the 11 pad inputs of a port
   * - ``timebin_counter``
     - link
     - strip phase from port 0's first frame bit, 10-bit bin count, word-ready
       toggle, frame errors
   * - ``port_assembler`` x4
     - link
     - collects strips 0 to 7 of a bin into an 80-bit word and holds it for
       eight cycles
   * - ``trigger_capture``
     - link
     - rising edge, trigger number, stamp, FIFO write
   * - ``trigger_fifo``
     - link to core
     - four entries with Gray pointers
   * - ``write_capture``
     - core
     - toggle synchronizer, capture of the four held words, write request,
       count of bins written since the last reset or BIST
   * - ``trigger_queue``
     - core
     - eight entries, window start and flags, event order
   * - ``read_arbiter``
     - core
     - one 10-bit address to all eight latency macros each cycle
   * - ``latency_buffer`` x4
     - core
     - one 1024x64 and one 1024x16 macro, read data captured at the pins
   * - ``peak_lane`` x LANES
     - core
     - pedestal, threshold, peak amplitude and time, charge
   * - ``hit_select``
     - core
     - kept mask
   * - ``packer``
     - core
     - header, summary, peak and sample words
   * - ``derandomizer``
     - core
     - two two-port 1024x32 macros, pointers, occupancy
   * - ``output_link``
     - core
     - 64-to-16 serializer, ``out_valid``, ``busy``
   * - ``spi_slave``, ``spi_bridge``, ``register_file``
     - SPI, core
     - SPI mode 0 slave, crossing into the core, registers
   * - ``mbist``
     - core
     - March C- through the macros' BIST ports
   * - ``clock_reset``
     - all
     - test clock muxes, reset synchronizers, register resets

Write path
~~~~~~~~~~

Every eight link cycles the four assemblers load their holding registers in
the same cycle, at phase 7, and the counter flips the word-ready toggle. The
core synchronizes the toggle, captures the 320 held bits and the bin number
into a clock-gated register, and requests a write. The arbiter grants the
write in the next cycle, ahead of any read, so a bin reaches the buffer 4 to 5
``clk`` cycles after its holding registers load. The holding registers stay stable for
eight link cycles, so the capture is safe with a frequency offset of up to 20%.

Trigger path and queue
~~~~~~~~~~~~~~~~~~~~~~

A rising edge of ``trigger`` is stamped with the bin and phase of the samples
taken at the same edge and written into the trigger FIFO with its number. The
core pops one entry a cycle. A trigger that finds a free queue entry and no
BIST request is accepted. At entry the queue computes the window start
(stamp minus latency, modulo 1024) and latches the window and latency, so the
subtract never lies on the address path and later SPI writes do not change a
pending event. It also sets the ``unwritten`` flag when the window start was
not written since the last reset or BIST, and loads an age counter with the
number of bins written since the window start. The age counter counts every
later write and saturates.

Passes and events
~~~~~~~~~~~~~~~~~

All eight latency macros share one address, so one read returns a whole bin of
32 strips (320 bits). Each event is read twice.

* Pass one streams the window through the lanes. It starts for the oldest
  trigger that has not had it, once the lanes are free. At its start the queue
  sets the ``overwrite`` flag from the age counter and hands the header to the
  packer. With 16 lanes pass one runs twice, strips 0 to 15 and then 16 to 31.
* When the lanes have finished, the packer writes the summary and peak words,
  which frees the lanes for the next trigger's pass one, and starts pass two.
* Pass two rereads the window, and the packer writes the kept strips'
  samples. Its reads are spaced by ``ceil(10 K / 64)`` cycles for K kept
  strips (one a cycle up to six strips, at most five), so the packer's 384-bit
  bit queue, which sends a 64-bit word each cycle, never overflows. An event
  with no kept strip has no pass two.

Each cycle the arbiter grants a pending write first, then a read of the active
pass two, then a read of the active pass one. It chooses among registered
pointers only. The address register drives the eight macros directly, so the
read address path is one mux level and the wire to the farthest macro.

Pass one of the next trigger runs while the current event's pass two is still
reading. Its header, summary and peak words are held in the packer and written
only after the current event's last sample word, so words of two events never
mix. The packer writes the summary and later words of an event only when the
derandomizer has room for all of them, counted at the end of pass one, so pass
two never waits for the derandomizer.

Derandomizer and output
~~~~~~~~~~~~~~~~~~~~~~~

The derandomizer is a 1024-word ring of 64-bit words in two two-port macros,
written through port A and read through port B. The read data is captured at
the macro pins. The two-port macro has no collision logic, so a word counts as
free only after the cycle in which it was read. The output link reads a word
every four cycles ahead of need and sends it as four beats, bits 63:48 first.

Peak lanes
~~~~~~~~~~

Lane I handles strip I, and with 16 lanes also strip I + 16 in the second half
of pass one. Each lane holds the pedestal and threshold of its strips and
computes the corrected sample, the threshold crossing, the peak amplitude and
time and the charge over two pipeline stages. Pedestal and threshold writes
reach the lanes over a narrow bus from the register file (strip, select,
10-bit value) and are applied in the first cycle in which no pass one is
running, so one event sees one set of values.

Latency range
-------------

The latency register has a legal range, and the register file refuses a
write that would leave it.

The lower end is ``WINDOW + 2``. The youngest bin of a window is then at least
three bins older than the trigger's own bin. Its last sample arrived at least
16 link cycles before the trigger, and a bin reaches the buffer within 5
``clk`` cycles, so every bin of a window has been written before pass one can
read it.

The upper end is 750. The window's first bin is the oldest, and it is
overwritten once 1024 bins have been written after it. From the start of an
event's pass one to the end of its pass two takes at most 1,200 cycles, or
150 bins: the current event's pass two (at most 32 reads at a spacing of
five and its writes, about 200 cycles), the wait for derandomizer room for
the event (at most 177 words at four cycles a word, 708 cycles), its own
pass two (200 cycles) and the pipelines. The ``overwrite`` flag is therefore
set when 864 bins (1024 less 160) have been written since the first bin at the
start of pass one, and an event without the flag is read intact. The wait from
the trigger to its pass one must stay under 864 less the latency. A burst of
eight four-strip triggers puts the last one about 96 bins behind the first at
16 lanes (seven events of about 110 cycles) and 66 bins at 32 lanes, and
750 + 96 leaves 18 bins to spare. Longer waits, as with bursts of 32-strip
events or a full derandomizer, raise the flag instead of returning wrong data.

Busy and refused triggers
-------------------------

A trigger is refused only when the queue is full or a BIST is requested. Up to
five triggers can be on their way from the pad to the queue: while ``link_clk``
runs, the edge needs at most 7 cycles to reach the queue and the queue's count
at most 3 more to show on the ``busy`` pin, and rising edges are at least two
cycles apart. ``busy``
therefore rises when the queue holds three triggers, so the five in flight
still find entries. The other terms of ``busy`` (a derandomizer more than 670
words full, which is 1024 less two largest events, a buffer not yet refilled
after a reset or BIST, a BIST, a register reset) protect the latency and the
data rather than the queue. Each event carries its trigger number, so a
receiver matches events by number and not by counting retries.

Throughput and latency budget
-----------------------------

An event with four kept strips and a 32-bin window is 24 words (header,
summary, two peak words and 20 sample words). The output sends 16 bits a
cycle, so it needs 96 cycles.

.. list-table:: Cycles per trigger, 32-bin window, four kept strips
   :header-rows: 1

   * - Resource
     - 32 lanes
     - 16 lanes
   * - reads of the latency buffer
     - 64
     - 96
   * - writes in that time (one in eight cycles)
     - 9
     - 14
   * - read port total
     - 73
     - 110
   * - output
     - 96
     - 96
   * - sustained spacing, limit
     - 100
     - 120

At 32 lanes the output is the bottleneck with 4% margin, at 16 lanes the read
port. The bench's sustained run offers a trigger every 100 cycles at 32 lanes
and every 120 at 16 lanes, and must see no ``busy``.

From the trigger pad to the first output beat, with an empty queue, the limit
is 64 ``clk`` cycles at either lane count. The header does not wait for the
lanes, so the path is: capture and FIFO write (2 link cycles), FIFO pointer
synchronizer (2 to 3 cycles), queue entry and pass-one start (2), header write
(1), derandomizer read and capture (2), output register (1). That is about 11
cycles.

BIST
----

``BIST_START`` starts a March C- test of all ten macros through their BIST
ports: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with
solid backgrounds, 10,240 operations a macro. The macros are tested in three
groups so that the BIST draws less power than the workload: the four macros of
ports 0 and 1, the four of ports 2 and 3, and the two derandomizer macros
(written through port A and read through port B). The whole test takes about
31,000 cycles.

The kit allows no access in the cycle before or after a change of a macro's
``*_BIST_EN``, and its Liberty has no arc to check it. The sequence is:

#. ``BIST_START`` raises ``busy``, and triggers are refused from then on.
#. The BIST waits until the queue is empty, no pass runs, and the derandomizer
   and the output are empty.
#. Functional access stops, held words are dropped, and every ``MEN`` and
   ``BIST_MEN`` stays low for two cycles.
#. ``*_BIST_EN`` rises, one idle cycle follows, and the groups are tested in
   turn.
#. One idle cycle, ``*_BIST_EN`` falls, one idle cycle.
#. The derandomizer pointers are cleared and functional access resumes. The
   written-bin count is held at zero from the start of the test, so a trigger
   accepted in the cycle in which it ends is flagged ``unwritten`` (changed by
   ECO 2).

Each memory wrapper asserts the one-cycle rule in simulation. Each macro's
``*_BIST_CLK`` is joined to the net of its functional clock pin, because the
macro switches between the two inside and the Liberty times only the
functional one.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
     - Size (um)
   * - 4
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - latency buffer bits 63:0 of each port
     - 784.48 x 336.46
   * - 4
     - ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
     - latency buffer bits 79:64 of each port
     - 236.80 x 336.46
   * - 2
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - derandomizer bits 31:0 and 63:32
     - 685.49 x 385.37

A latency buffer holds 1024 bins of 80 ns, 81.9 us. At the slow corner the
clock-to-output is 7.1 ns (1024x16), 7.3 ns (1024x64) and 7.5 ns (1024x32
two-port), so every macro's read data is captured in a flip-flop beside its
pins, and the macro clocks must not arrive later than those flip-flops'
clocks. The address hold time at the pins is about 0.85 ns at the slow corner.
``A_DLY`` and ``B_DLY`` are tied high.

Floorplan
---------

Area
~~~~

The macros take 1.903 mm2. The standard cells were estimated at 0.70 mm2 after
scan, clock tree and repair, which gave a core of (1.903 + 0.70) / 0.52 =
5.01 mm2 at 52% utilization (cells and macros over the core), rounded to a
side of 2240 um for the first layout.

At RTL freeze the core side is derived from the measured cell area of the
full sign-off run, 0.767 mm2 of standard cells without fillers after scan,
clock trees, repair and the ECO. The core is then (1.903 + 0.767) / 0.52 =
5.135 mm2, a square of 2266.0 um. It is rounded up to 2268 um, which is a
whole number of sites (0.48 um) and of rows (3.78 um), and puts the
utilization at 51.9%. This is above the macro rows' floor below, so the cell
area sets the side. The layout of that run still has the 2240 um core, at
53.3%. Every later layout has the 2268 um core.

The target is held on the routed layout to one point either way. Rounding the
side to the site and row grid moves the figure by 0.1 point, and the rest of
the point allows the growth from the tree, repair and ECO to differ from the
measured one by about a third. On the second layout that growth was 119,448
um2 of cells between the stitched placement and the routed layout (647,922 to
767,370 um2), which is 2.3 points of the frozen core, so a stitched placement
is held to 49.7% with the same tolerance.

A macro row holds a 1024x64, a 1024x16, a 1024x64 and a 1024x16 macro with
three 40 um gaps: 784.5 + 236.8 + 784.5 + 236.8 + 120 = 2163 um. With 20 um to
the core edge on both sides, the core side cannot fall below 2203 um whatever
the cell area.

The die adds, on each side, 50 um between the core and the pad row for the
core ring, the 180 um pad row, the 70 um bond pad and 70 um to the seal ring,
370 um in all. With the frozen core side the die is 2268 + 2 x 370 = 3008 um
square, 9.048 mm2 (the first layout's is 2980 um, 8.880 mm2). A side then has
3008 - 2 x (140 + 180) = 2368 um between the corner cells, room for 29 pads of
80 um against 27 on the longest side.

Each bond pad stands 4 um out from its pad cell, and a 70 x 4 um bar of its
net on Metal2 to TopMetal2 fills the gap, so that the metal leaving the pad
runs on for 7 um (the cell's 3 um strip and the bar), as the kit's recommended
rule ``Pad.fR`` asks. The bond pad keeps 29.6 um to the seal ring
(``runs/pad_fr.rst``).

Placement
~~~~~~~~~

.. list-table:: Bands, core coordinates from the southwest corner
   :header-rows: 1

   * - Band
     - y (um)
     - Contents
   * - south row
     - 20 to 356
     - port 2 and port 3 macros, pins facing up
   * - lane channel
     - 396 to 1075
     - port capture and assemblers, write capture, queue, arbiter, read
       capture along both rows, lanes below their ports' macros, packer
   * - middle row
     - 1115 to 1452
     - port 0 and port 1 macros, pins facing down
   * - derandomizer channel
     - 1462 to 1604
     - derandomizer control, read capture and serializer
   * - derandomizer
     - 1614 to 2000
     - the two two-port macros side by side from x 537 to 1948, pins down
   * - north strip and east part
     - above the derandomizer, and east of it below the keep-out
     - register file, SPI, BIST, clock and reset near the north pads, output
       link next to the east pads
   * - keep-out
     - x and y 1968 to 2268
     - nothing but TopMetal1 and TopMetal2 supply straps

The macros keep the kit's orientation (R0, or MX for pins on top), because
their supply pins are vertical Metal4 stripes that only horizontal Metal5
straps can cross. Both latency rows face the lane channel, so the four 80-bit
read buses run a few hundred microns into the lanes. The raw port inputs reach
the channel from the west along it, or through the gaps of the south row.

The derandomizer pair ends 20 um short of the keep-out, as far east as the
keep-out allows. Its data flows in from the packer in the lane channel and out
to the output link beside the east pads. At the west end of its row, as in the first two layouts, the drain
ran some 800 um back east and the band between the pair and the keep-out held
little. Three placements of the frozen outline were compared, each stitched and
globally routed with the same scripts: the pair at the west end, east against
the keep-out, and east against the core edge below the keep-out. None
overflowed, and the derandomizer's own worst path (read data into its BIST
capture, 1.56 ns of slack at the slow corner before the tree) was the same in
all three, because the macro's access time sets it. The position east against
the keep-out gave the shortest global routes, 3.437 m against 3.497 m at the
west end and 3.457 m below the keep-out, so it was kept. Below the keep-out
the pair would also leave only 20 um between itself and the east pads.

The keep-out at the northeast corner is reserved for the next revision's
process monitor and temperature diode. It holds no cell, macro or signal wire,
and the supply grid crosses it on TopMetal1 and TopMetal2 only. The I/O supply
pads take the places next to that corner, where the keep-out leaves no core
feed.

Power grid
----------

A TopMetal1 and TopMetal2 ring around the core is joined to the 12 core supply
pads, which are the only feed points. TopMetal1 runs vertical and TopMetal2
horizontal straps over the core, Metal1 follows the cell rows, and Metal5
straps cross each SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``). TopMetal2 lines wider than 5 um keep 5 um to a neighbour that runs
beside them for more than 50 um.

A 1024x64 write takes 111 pJ at the typical corner. At 1.25 times 100 MHz that
is 11.6 mA a macro, so each supply net of such a macro needs at least
11.6 / 0.24 = 49 Via4 cuts at 60% of the Via4 limit.

Power, drop and current
~~~~~~~~~~~~~~~~~~~~~~~

The peak workload is a trigger every 100 cycles with four kept strips and all
ten macros active, taken from the bench's sustained run. A first estimate is 60
to 80 mW, about 8 mW of it for each 1024x64 macro while reading. At 1.25 times
80 mW and 1.2 V the core draws 83 mA, 14 mA for each of the six VDD pads.
The full sign-off run measured 90.4 mW at the workload, 48.9 mW of it in the
pads, so the core grid carries 41.4 mW, about 43 mA at 1.25 times that power,
below the 83 mA of the estimate.

.. list-table:: Limits at 1.25 times the workload's power
   :header-rows: 1

   * - Quantity
     - Limit
   * - static drop, each rail
     - 2% (24 mV); 1.6% at the workload's own power
   * - Metal1
     - 0.6 mA/um
   * - Metal2 to Metal5
     - 1.2 mA/um
   * - Via1 to Via4
     - 0.24 mA a cut
   * - TopVia1
     - 0.84 mA a cut
   * - TopMetal1
     - 9 mA/um
   * - TopVia2
     - 6 mA a cut
   * - TopMetal2
     - 9.6 mA/um

These are 60% of the technology LEF's DC limits, which allows for 15 years at
up to 105 C junction without access.

Design limits
-------------

The constraints of every mode set two transition limits. The timer takes the
tighter of these and each pin's Liberty limit. The board-side pins of the
output pads are judged against their delay tables' range instead.

The data limit is set on the whole design, because the timer offers no
narrower object for it: ``set_max_transition`` takes a design, ports or
clocks, and a data-path limit on the clocks reaches the output board nets as
well, since their pins carry the launching clock. It therefore reaches the
three pins of each output board net: the pad cell's ``pad`` pin, the bond
pad's pin and the port. The 30 mA pad is the strongest of the kit, and at the
8 pF board load its edge takes about 1.7 ns at the slow corner at the bond pad,
inside its transition tables (14.2 ns at their far end). The sign-off
configuration relieves the pad cells' pins under ``[[timing.macro_pin]]``. The
bond pads' pins cannot be listed there (the sign-off command takes no pin of
the platform's ``bondpad_70x70``, a LEF cover cell), so the project's board-net
check (``make backend-board-check``) judges them: at every corner and mode,
each pin over a transition limit must be on the board net of a listed pad pin
and within the pad's transition tables, and every other pin within its limit.

The data limit is 1.0 ns, a tenth of the period. The registers' setup and hold
tables at the slow corner are characterized at input transitions of 0.019,
0.516, 1.263 and 2.507 ns. At 1.0 ns the setup time of ``sg13g2_sdfrbpq_1``
is 0.59 ns against 0.34 ns for a sharp edge, so a path loses at most a quarter
of a nanosecond to a slow input, and the figure is interpolated below the
third table point. The cells' own limit of 2.507 ns would cost 0.42 ns and sit
at the table's edge.

The clock-path limit is 0.5 ns. It lies below the second table point of the
registers' clock transition (0.516 ns) and below the SRAMs' clock-pin limit
(0.595 ns), so every clock pin is timed within the first step of its tables.
The trees are built to meet it at the slow corner. Each clock pad drives a
single ``sg13g2_buf_16`` beside it, because the pad's own output rose in
0.54 ns at the slow corner when it drove the root buffer and the repeater
chains directly.

The clock tree builder clusters sinks by place, and the tree stage then gives
registers more than 200 um from their driver a buffer of their own. These
distant registers are split into groups linked by steps of at most 200 um, and
each group gets one buffer at its centre. A single buffer for all of a net's
distant registers served a lockup latch 458 um away (298 ps of clock slew at
the typical corner, against sign-off's 150 ps).

Timing closure
--------------

Every stage after detailed routing, the ECO included, reads parasitics
extracted as sign-off extracts them: the kit's extraction rules, its cut
resistances, and the nominal capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one. On the second layout this gave sign-off's setup and hold
slacks to the picosecond. The shift mode is repaired on the routed wires ahead
of the ``func`` repair, in a session with its own constraints.

The ECO routes every signal net again after its repair, so its margins come
from the change between the routed and ECO databases of the second layout,
read at sign-off's scaling. 99% of the fast-corner hold endpoints lost at most
0.040 ns and the slowest setup endpoint 0.110 ns, 99% of the pins above 0.3 ns
gained at most 20% of slew, and 99% of the nets above 5 fF at most 31% of
capacitance. The ECO repairs with 0.05 ns of hold margin, 0.12 ns of setup
margin, and 20% and 31% of slew and capacitance margin.

The address, enable and BIST control pins of each SRAM are driven by repeaters
placed for that macro at its pin edge before the tree is built. Repair and the
ECO leave them in place, so no such pin is driven across the core by a buffer
that repair placed on an estimate. A write-data pin (``A_DIN``, ``B_DIN`` and
their BIST inputs) gets such a repeater where its net's driver is placed more
than 100 um from the pin. Within 100 um the wire adds about 20 fF to the pin's
load, which the placed driver and repair carry; farther away, repair once left
a derandomizer write-data pin on a buffer 557 um away, over the macro's slew
limit at every corner.

Clock trees
-----------

``clk`` enters at the north pad. Its trunk, from the pad to the level above
the leaf buffers, is routed at double width and double spacing. Leaf clusters
hold at most 8 sinks, the library's fanout limit. The macro clock pins
(``A_CLK``, ``A_BIST_CLK``, ``B_CLK``, ``B_BIST_CLK``) must arrive no later
than the flip-flops that capture their read data. ``link_clk`` is a separate
tree from the southwest corner, balanced over the port and trigger capture
registers within 300 ps of their mean, and ``spi_sclk`` a small tree in the
north part.

The two clock muxes stand near the middle of the core. Both their inputs, the
``link_clk`` or ``spi_sclk`` pad net and the ``clk`` pad net for test mode,
are buffered every 400 um from the pad, so in test mode the link and SPI
registers see about the insertion delay of the core registers and not a full
core leaf on top of their own tree. The SPI registers' test-mode path is still
shorter than the core tree, so delay cells stand in front of the SPI clock
mux's test input: the tree stage adds them one at a time, in shift mode at the
slow corner, while each brings the centre of the SPI registers' arrivals nearer
the mean arrival of all ``clk`` sinks, which is the reference of the port
registers' skew limit (3% of the 40 ns shift period). Without them the SPI
registers arrived 1.37 ns before that mean. A register that lies more than 200 um from
the tree buffer that drives it gets a buffer of its own beside it, which keeps
the clock slew within 150 ps at the typical corner on the east output
registers. The same holds for the SRAM clock pins, one buffer a macro, because
the tree builder clustered clock pins of macros up to 800 um apart on one leaf.

``out_clk`` is taken from the leaf net of the ``out_valid`` register. Delay
cells after each output register are added one corner at a time until the
output hold at the pad exceeds 0.3 ns, because routing took up to 0.2 ns of
that margin after the tree stage.

Test
----

Full scan with eight chains of balanced length, ordered by placement, with
lockup latches where a chain changes clock branch, and no chain ending on a
synchronizer's first stage. Chains shift at 25 MHz from the ``clk`` pad. Scan
inputs and outputs are muxed onto the port and output pads as the Interface
document lists. Clock gates use the test-enable cell ``sg13g2_slgcp_1``, whose
test enable is ``scan_en``.

In scan capture (``test_mode`` 1, ``scan_en`` 0) the three domains are
clocked from one pad through separate trees, so the paths between them, which
``func`` treats as asynchronous, become paths of one clock. They are timed in a
third timing run with those settings at every corner, and hold is repaired on
them with the rest of the design.

The BIST runs at 100 MHz in ``func`` mode. The bench shows it passing, and
the gate-level simulation runs it on the final netlist.
