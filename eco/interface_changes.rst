Interface changes in ECO 1
==========================

ECO 1 changes the SPI slave so that a read frame that ends early no longer
affects later frames. The SPI slave now takes its read-ready reference at the
8th rising edge of ``spi_sclk`` in every frame, before the core can answer that
frame. Frames of full length behave as before. The text below replaces the
paragraph after the Frames table in the SPI section of the Interface document,
and the last row of its Registers and commands table. Each changed statement is
marked "changed by ECO 1".

SPI frames that end early or late
---------------------------------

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

Registers and commands
----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read frame that ends after its 8th and before its 16th rising edge of
       ``spi_sclk``
     - no data is sent, and every later frame is handled normally (changed by
       ECO 1: the released design returned 0 for the next read frame)
