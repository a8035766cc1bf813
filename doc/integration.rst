Integration
===========

hodonin-roc is a bare die of 93 pads that takes four digitizer ports and a
trigger on ``link_clk``, sends events on a 16-bit source-synchronous output
with the forwarded clock ``out_clk``, and is configured over an SPI slave. This
document collects what a board, a receiver and a tester need in order to use
it. The behaviour at the pads and the registers are defined in the Interface
document, the architecture in the Specification, and the pad positions,
supply pads and scan chains of the current layout in the Pinout document,
which is generated from the final database.

Supplies and power-up
---------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Use
   * - VDD, VSS
     - 6 each, at least one of each on every side
     - core logic, SRAM macros and the core side of the pad cells
   * - IOVDD, IOVSS
     - 4 each, on the east and north sides next to the keep-out
     - pad drivers and receivers

The core runs at 1.2 V, and timing is signed off at 1.08 V, 1.2 V and 1.32 V
on VDD with the pad cells at 3.0 V, 3.3 V and 3.6 V on IOVDD. The core draws
about 83 mA at 1.25 times the peak workload's estimated power, 14 mA for each
VDD pad (Specification, Power, drop and current). The full sign-off run put
48.9 mW of the workload's power in the pads. A current limit for each I/O
supply pad is not specified.

The order in which VDD and IOVDD rise, their ramp rates and the state of the
outputs before ``rst_n`` takes effect are not specified. ``rst_n`` must be held
low until both supplies are stable and both ``clk`` and ``link_clk`` run.

Reset
-----

``rst_n`` is asynchronous and active low. It clears every register and sets
the configuration to its reset values. It must stay low for at least 4 cycles
of ``clk`` and 4 cycles of ``link_clk``, so both clocks must run during the
reset. It is released through one reset synchronizer for each of the two
clocks. While ``rst_n`` is low every output is low except ``out_clk``, which
keeps forwarding ``clk``.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Started by
     - Minimum length
   * - ``rst_n``
     - the pad
     - 4 cycles of ``clk`` and 4 of ``link_clk``
   * - link reset
     - ``CONTROL`` bit 0 over SPI
     - fixed at 16 cycles of ``clk``
   * - core reset
     - ``CONTROL`` bit 1 over SPI
     - fixed at 16 cycles of ``clk``

What each reset clears and keeps is listed in Interface, Resets. The register
resets need no timing from the board. A link reset restarts the strip phase
from the next ``port0_frame`` bit and keeps the time-bin count, and a core
reset cuts off an event that is being sent without resuming it.

A start-up runs as follows:

#. Bring up the supplies with ``rst_n`` low, ``test_mode`` and ``scan_en`` low,
   ``spi_cs_n`` high and ``spi_sclk`` low.
#. Start ``clk`` and ``link_clk`` and hold ``rst_n`` low for at least 4 cycles
   of each.
#. Release ``rst_n``. The first ``spi_cs_n`` falling edge may follow 100 ns
   later.
#. Configure the chip over SPI (see SPI programming) and, if wanted, run the
   BIST.
#. Start the digitizer frames. The chip takes the strip phase from the first
   cycle with ``port0_frame`` high, sets ``STATUS.link_aligned`` and begins to
   write time bins.
#. ``busy`` stays high until ``LATENCY + WINDOW + 2`` bins have been written,
   which ``STATUS.buffer_ready`` also shows. Triggers can be sent from then on.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Direction
     - Frequency
     - Notes
   * - ``clk``
     - in
     - 100 MHz, 25 MHz for scan shift
     - core clock, and in test mode the clock of every domain
   * - ``link_clk``
     - in
     - 100 MHz
     - digitizer and trigger clock, asynchronous to ``clk``
   * - ``spi_sclk``
     - in
     - at most 10 MHz
     - SPI mode 0, runs only while ``spi_cs_n`` is low
   * - ``out_clk``
     - out
     - that of ``clk``
     - ``clk`` forwarded through an output pad

``link_clk`` may be asynchronous to ``clk``, but the two must stay within 20%
of each other in frequency, because the core captures each time bin from
holding registers that are stable for eight ``link_clk`` cycles (Specification,
Write path). Duty cycle and jitter limits for the input clocks are not
specified. The constraints carry 0.3 ns of setup and 0.05 ns of hold
uncertainty on every clock.

``out_clk`` is the ``clk`` net from the leaf of the ``out_valid`` register,
driven through a ``sg13g2_IOPadOut30mA`` pad like the data. ``out_data``,
``out_valid`` and ``busy`` are launched on the rising edge of ``clk`` and
change after each rising edge of ``out_clk``. The receiver samples all three on
the rising edge of ``out_clk``, so each edge captures the beat launched at the
edge before it. A beat belongs to an event when ``out_valid`` is high in it.
Each 64-bit word takes four beats, bits 63:48 first, and the words of an event
follow without a gap (Interface, Event format). ``out_clk`` runs continuously
and is not gated between events.

The three outputs are timed against ``out_clk`` at its pad with an output
delay of at most 4.0 ns and at least 0 ns (Interface, Pads). The maximum is the
budget for the receiver's setup time and the board skew, and the minimum that
for its hold time. Hold on the output link is repaired in the layout until the
data changes more than 0.3 ns after the ``out_clk`` edge at the pads
(Specification, Clock trees). Traces of equal length for ``out_clk`` and the
data keep the board skew out of both budgets.

Board timing
------------

All values are at the pads. Every input is timed as if driven by a drive-8
buffer of the standard-cell library, and every output drives 8 pF.

.. list-table:: Functional mode (``test_mode`` 0, ``scan_en`` 0)
   :header-rows: 1

   * - Ports
     - Reference
     - Constraint
     - Minimum
     - Maximum
   * - ``portP_data[9:0]``, ``portP_frame``, ``trigger``
     - ``link_clk`` rising
     - input delay
     - 0.5 ns
     - 4.5 ns
   * - ``out_data[15:0]``, ``out_valid``, ``busy``
     - ``out_clk`` rising
     - output delay
     - 0 ns
     - 4.0 ns
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk`` falling
     - input delay
     - 0 ns
     - 40 ns
   * - ``spi_miso``
     - ``spi_sclk`` rising
     - output delay
     - 0 ns
     - 40 ns
   * - ``rst_n``
     - none
     - asynchronous
     - none
     - none
   * - ``test_mode``, ``scan_en``
     - none
     - static 0
     - none
     - none

The output pads' own Liberty limits (2.63 pF, 1.2 ns) lie below the board load,
so the outputs are timed on the pad cells' delay tables up to 15 pF and a 2.5 ns
transition. A load above 8 pF is not covered by the sign-off.

The SPI master changes ``spi_cs_n`` and ``spi_mosi`` after a falling edge of
``spi_sclk``, and the chip samples ``spi_mosi`` on the next rising edge, so of
the 50 ns half period the master's 40 ns leave the chip 10 ns.

Timing views
------------

The Liberty views ``hodonin_roc.slow.lib``, ``hodonin_roc.typ.lib`` and
``hodonin_roc.fast.lib`` are written from the final layout in the ``func``
mode, one corner at a time, with delay tables indexed on the output load.
Their arcs are at nominal delay, so a reader must apply the derates of the
``func`` constraints (0.95 early, 1.05 late) and add the board driver of
``clk`` with its own constraints. ``out_clk`` has one positive-unate
combinational arc from ``clk``, through which a generated clock on
``out_clk``, defined as in the ``func`` constraints, takes its latency.
``out_data``, ``out_valid`` and ``busy`` are clocked by the rising edge of
``clk``. Because every arc starts at the ``clk`` pin, the views carry no credit
for the clock path that the outputs and ``out_clk`` share inside the die, and
their slack against ``out_clk`` reads up to about 0.25 ns more pessimistic
than the sign-off. ``make views-check`` compares the two at each corner and
fails when a view's setup or hold slack lies outside the range from the
final database's slack without that credit to its signed-off slack, by more
than 50 ps.

.. list-table:: SPI timing (Interface, SPI)
   :header-rows: 1

   * - Parameter
     - Value
   * - ``spi_sclk`` period
     - at least 100 ns
   * - ``spi_cs_n`` high between frames
     - at least 50 ns
   * - ``spi_cs_n`` falling edge to first rising edge of ``spi_sclk``
     - at least 50 ns
   * - last falling edge of ``spi_sclk`` to ``spi_cs_n`` rising edge
     - at least 50 ns
   * - ``rst_n`` release to the first ``spi_cs_n`` falling edge
     - at least 100 ns

The timing of the test modes is given under Test mode.

SPI programming
---------------

The slave uses mode 0 with the most significant bit first. ``spi_mosi`` is
sampled on the rising edge of ``spi_sclk`` and ``spi_miso`` changes on the
falling edge. A frame starts at the falling edge of ``spi_cs_n`` and ends at
its rising edge.

.. list-table:: Frames
   :header-rows: 1

   * - Frame
     - Host sends
     - Host receives
     - Example
   * - write
     - 0, address[6:0], data[15:0]
     - 24 zeros
     - ``0x03 0x00 0xC8`` sets ``LATENCY`` to 200
   * - read
     - 1, address[6:0], 8 turnaround bits, 16 bits
     - 16 zeros, then data[15:0]
     - ``0x82`` then 24 bits of any value reads ``STATUS``

A write takes effect within 8 ``clk`` cycles after the 24th rising edge of
``spi_sclk``. A frame that ends earlier writes nothing, and bits after the
24th are ignored. A read returns the register as it was in one ``clk`` cycle
during the turnaround byte. The register map is in Interface, Registers.

A configuration after ``rst_n`` runs in this order:

#. Read ``ID`` (0x00). Bits 15:8 read 0x52 and bits 7:0 give the number of
   peak-finder lanes.
#. Write ``WINDOW`` (0x04) and ``LATENCY`` (0x03). A write that would leave
   ``LATENCY`` outside ``WINDOW + 2`` to 750 or ``WINDOW`` outside 4 to 32 is
   refused, so ``WINDOW`` goes first when the latency is lowered below the
   present window plus 2, and ``LATENCY`` goes first when the window is raised
   above the present latency less 2. The reset values are a latency of 100 and
   a window of 32.
#. Write ``PEDESTAL[S]`` (0x20 + S) and ``THRESHOLD[S]`` (0x40 + S) for the 32
   strips. Every threshold resets to 1023, which no corrected sample exceeds,
   so no strip is kept until its threshold is written.
#. Read ``STATUS`` (0x02) and check that ``config_error`` (bit 4) is 0.
#. Write 0x0008 to ``CONTROL`` (0x01) to clear the counters and the sticky
   status bits.

Once the frames run, ``STATUS.link_aligned`` (bit 9) shows that the phase was
taken, ``STATUS.frame_error`` (bits 8:5) marks a port whose frame bit came at
another phase, and ``STATUS.buffer_ready`` (bit 10) shows that enough bins are
written. Writes during traffic follow Interface, Requests that meet: new
``LATENCY`` and ``WINDOW`` values apply to triggers that enter the queue after
the write, and new pedestals and thresholds are applied between events.

Busy and refused triggers
-------------------------

A trigger is a rising edge of ``trigger`` sampled by ``link_clk``, one cycle
low and then one cycle high, so edges are at least two ``link_clk`` cycles
apart. The queue holds eight triggers. A trigger is refused when it reaches a
full queue or when a BIST is requested or running. A refused trigger produces
no event and is counted in ``REFUSED`` (0x05). Accepted triggers are counted in
``EVENTS`` (0x06), and each event carries its 16-bit trigger number, so the
receiver matches events to triggers by number.

``busy`` is high while any of the following holds (Interface, Trigger):

* the queue holds 3 or more triggers,
* the derandomizer holds more than 670 words,
* fewer than ``LATENCY + WINDOW + 2`` bins have been written since the last
  ``rst_n``, link reset or BIST,
* a BIST is requested or running,
* a core reset or link reset is in progress.

A rising edge at the pad changes ``busy`` at its pin within 10 cycles. A
trigger source that keeps its edges two ``link_clk`` cycles apart and sends no
new edge once it has sampled ``busy`` high never has a trigger refused for
lack of a queue entry. ``busy`` is launched with ``out_clk``, which is
asynchronous to ``link_clk``. How the trigger source synchronizes it is not
specified. A trigger that arrives while ``busy`` is high is still accepted if
a queue entry is free and no BIST is requested.

Memory BIST
-----------

The BIST runs a March C- test on all ten SRAM macros in functional mode at the
``clk`` rate and is started over SPI:

#. Write 0x0004 (``BIST_START``) to ``CONTROL`` (0x01). ``busy`` rises, and
   every later trigger is refused until the BIST ends. A ``BIST_START`` while a
   BIST is requested or running is ignored.
#. Triggers already accepted complete and their events are sent. The test
   starts once the queue, the derandomizer and the output are empty.
#. The test takes about 31,000 ``clk`` cycles. Poll ``STATUS`` (0x02) until
   ``bist_active`` (bit 1) is 0 and ``bist_done`` (bit 2) is 1.
#. ``bist_pass`` (bit 3) is 1 when no error was found. Otherwise ``BIST_FAIL``
   (0x09) marks the failing macros.

.. list-table:: ``BIST_FAIL``
   :header-rows: 1

   * - Bits
     - Macros
   * - 3:0
     - 1024x64 latency memories of ports 0 to 3
   * - 7:4
     - 1024x16 latency memories of ports 0 to 3
   * - 9:8
     - low and high derandomizer memories

The BIST overwrites the memories, so afterwards the latency buffer counts as
unwritten and ``busy`` stays high until ``LATENCY + WINDOW + 2`` bins have been
written again. No bin is written during the test. A core reset during a BIST
does not stop or restart it, but it must not be issued while one runs: in the
last 10,240 cycles, where the derandomizer memories are tested, the reset
stops the derandomizer's read capture for 16 cycles, so those reads go
unchecked and a reset across an element boundary can report a failure of a
good memory (``BIST_FAIL`` 0x0300). The March sequence and the macro groups are
described in Specification, BIST.

Test mode
---------

Full scan uses eight chains of balanced length. They shift at 25 MHz from the
``clk`` pad, with ``test_mode`` at 1 and ``scan_en`` at 1. In test mode the
``link_clk`` and ``spi_sclk`` domains are clocked from ``clk`` through two clock
muxes, ``link_clk`` and ``spi_sclk`` are not used, and every flip-flop reset
follows ``rst_n`` directly. ``rst_n`` must therefore stay high while a chain is
shifted or captured. Clock gates are held open by ``scan_en`` during the shift.

.. list-table:: Scan pads (Interface, Pads)
   :header-rows: 1

   * - Pad
     - Use
   * - ``portP_data[B]``, P = 0 to 3, B = 0 and 1
     - scan input of chain 2P + B
   * - ``out_data[N]``, N = 0 to 7
     - scan output of chain N
   * - ``test_mode``
     - 1 for shift and capture
   * - ``scan_en``
     - 1 to shift, 0 to capture
   * - ``clk``
     - shift and capture clock, 40 ns
   * - ``rst_n``
     - high during the test

The number of flip-flops, lockup latches and shift cycles of each chain is
traced from the final netlist in Pinout, Scan chains. A load or unload takes as
many ``clk`` cycles as the longest chain has shift cycles.

.. list-table:: Tester timing, shift and capture (40 ns)
   :header-rows: 1

   * - Ports
     - Reference
     - Constraint
     - Minimum
     - Maximum
   * - ``portP_data[9:0]``, ``portP_frame``, ``trigger``, ``spi_cs_n``,
       ``spi_mosi``
     - ``clk`` rising
     - input delay
     - 0.5 ns
     - 10 ns
   * - ``out_data[15:0]``, ``out_valid``, ``busy``
     - ``out_clk`` rising
     - output delay
     - 0 ns
     - 10 ns
   * - ``spi_miso``
     - ``clk`` rising
     - output delay
     - 0 ns
     - 10 ns

In capture (``scan_en`` at 0) the three domains are clocked from ``clk``
through their separate trees and are timed as one clock at every corner
(Specification, Test). The test patterns and their coverage are not
specified.

Keep-out
--------

A 300 um square at the north-east corner of the core is reserved for the
process monitor and temperature diode of the next revision (Specification,
Placement). It holds no cell, macro or signal wire, and only the TopMetal1 and
TopMetal2 supply straps cross it. The I/O supply pads take the places on the
north and east sides next to it, because the keep-out leaves no core feed
there. Its position in die coordinates and the pads that face it are listed in
Pinout, Sides. The pads, signals and connections that the monitor and the
diode will use are not specified.

Bonding and package
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 3008 um square at release, 9.048 mm2 (Specification, Floorplan)
   * - core
     - 2268 um square at release
   * - pads
     - 93: 73 signal, 12 core supply, 8 I/O supply
   * - pad cells
     - 80 um wide and 180 um deep
   * - bond pads
     - 70 um square (``bondpad_70x70``), one outside each pad cell, 4 um
       from it with a bar of its net between them
   * - edge to bond pad
     - 66 um, which holds the seal ring
   * - bond pad to core
     - 70 um bond pad, 4 um bar, 180 um pad row and 50 um for the core ring

The die and core sizes of the current layout, the bond pad centres and the
smallest bond pad pitch of each side are read from the final database into the
Pinout document, which is regenerated for the release layout. The pads of a
side are spread at one pitch, so the pitch differs from side to side and is
smallest on the west and south sides, which carry 27 pads each. The seal ring
is drawn around the full die by the kit's seal-ring generator. The package,
the bond diagram, down bonds, the die thickness and the saw street are not
specified.
