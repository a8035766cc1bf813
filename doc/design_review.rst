Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
review of the plan later added the cases S1 to S4. Each row gives the failing
case, its severity, the fix in the design or the reason for none, and the test
or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With no legal latency range, latency 16 and a 32-bin window read 16
       bins that are not yet written, and latency 1000 lets a burst reread
       bins that were already overwritten.
     - serious
     - Legal range ``WINDOW + 2`` to 750, refused outside it by the register
       file. ``unwritten`` flag at queue entry, ``overwrite`` flag from a
       per-entry age counter at the start of pass one (Specification, Latency
       range).
     - bench ``latency_range``
   * - R2
     - At 16 lanes the header waited for two passes through the lanes, 88
       cycles from trigger to first word against a limit of 64.
     - serious
     - Header written when pass one starts, kept mask moved to a summary word
       after pass one.
     - bench ``workload`` (``FIGURE trigger_latency_cycles``)
   * - R3
     - An SPI reset synchronizer clocked by ``spi_sclk`` lost the first two
       bits of the first frame after a reset.
     - serious
     - SPI shift register and bit counter reset asynchronously while
       ``spi_cs_n`` is high or ``rst_n`` is low, with no synchronizer.
     - bench ``spi``, ``resets``
   * - R4
     - A BIST started during traffic broke the macros' rule of no access in
       the cycle before and after a ``BIST_EN`` change, and events in flight
       read March patterns.
     - serious
     - BIST request raises ``busy``, refuses triggers, drains the queue,
       derandomizer and output, stops writes, and keeps ``MEN`` and
       ``BIST_MEN`` low around each ``BIST_EN`` edge. Each wrapper asserts the
       rule.
     - bench ``bist`` (start at each of the 8 write phases), wrapper
       assertions in every run
   * - R5
     - A reset of one domain cleared only one end of a crossing, so the core
       popped phantom triggers or wrote a reset word.
     - serious
     - Link reset asserted asynchronously on the link side and held on the
       core side of both crossings for its 16 cycles; during a core reset the
       core side follows the link side. SBY proof that the core never pops
       more triggers than were pushed.
     - bench ``resets``, ``formal/trigger_pop.sby``
   * - R6
     - Rotated latency macros turned their vertical Metal4 supply pins
       horizontal, parallel to the Metal5 straps, so no Via4 could join them.
     - serious
     - Macros keep R0 or MX, in two rows facing the lane channel.
     - floorplan check in CI (orientation, Via4 count per supply pin)
   * - R7
     - Pass two handed the packer up to 320 bits a cycle with no stall, so
       9 words piled up at 8 kept strips and 141 at 32.
     - serious
     - Pass-two reads spaced by ``ceil(10 K / 64)`` cycles, fixed for the
       event when pass two starts, and derandomizer room reserved for the
       whole event before it.
     - bench ``kept_strips``
   * - R8
     - No output pad meets 8 pF within its Liberty pin limits.
     - minor
     - ``sg13g2_IOPadOut30mA`` on every east output, each pad pin listed under
       ``[[timing.macro_pin]]`` and held to its tables.
     - signoff timing group
   * - R9
     - ``busy`` did not say whether a trigger was taken, and a retry near its
       edge gave duplicate or lost events.
     - minor
     - ``busy`` at 3 queued triggers, which leaves room for the 5 that can be
       in flight; every refused trigger counted; every event carries its
       trigger number.
     - bench ``overlap_busy``
   * - R10
     - One word-ready toggle served four frame bits, so a port whose frame
       lagged changed its holding register inside the capture window.
     - minor
     - All four holding registers load in one link cycle on the counter's
       phase; a disagreeing frame bit is flagged per port.
     - bench ``frame_offset``
   * - R11
     - A window changed between the two passes broke the event's framing.
     - minor
     - Window and latency latched per queue entry; pedestals and thresholds
       applied only while no pass one runs.
     - bench ``window_change``
   * - R12
     - Mode 0 left 50 ns between the last address bit and the first data bit
       for the read data to cross into the core.
     - minor
     - Turnaround byte in read frames, during which the core copies the
       register in one cycle.
     - bench ``spi``
   * - R13
     - The derandomizer's read data, 7.5 ns after the clock at the slow
       corner, had no capture register.
     - minor
     - Captured at the macro pins; a word is freed only after its read cycle.
     - signoff timing group, slow corner
   * - R14
     - A macro row is 2163 um wide, so a smaller cell area could give a core
       that does not hold it.
     - minor
     - Core side never under 2203 um; the floor is stated in the
       Specification, Floorplan.
     - floorplan check in CI (macros inside the core)
   * - S1
     - The time-bin phase started at an arbitrary cycle after a link reset,
       so every stored word mixed two bins until the next reset.
     - serious
     - After ``rst_n`` or a link reset the phase starts at port 0's first
       frame bit; no bin is written and no trigger taken before it.
     - bench ``frame_offset``, ``resets`` (release at each phase)
   * - S2
     - A link reset cleared the bin count while triggers were queued, so
       their windows were refilled with new samples and left without a flag.
     - serious
     - Only ``rst_n`` clears the bin count; a link reset restarts the phase
       alone, so pending windows keep their samples.
     - bench ``resets`` (link reset with triggers queued)
   * - S3
     - Capture in test mode clocks all three domains from ``clk`` through
       separate trees, and the crossings between them are not timed for hold
       in either mode.
     - serious
     - A capture-mode SDC (``test_mode`` 1, ``scan_en`` 0, all domains on
       ``clk``), hold repair with it after the clock tree, and a check of
       hold between the former domains at both corners. The clock muxes'
       test inputs are fed from the ``clk`` pad rather than from a core
       leaf, so the link registers no longer trail the core by a whole
       leaf in test mode. The worst hold between the former domains is
       now +0.191 ns (fast, link to core), against -0.772 ns on the first
       routed database.
     - ``make capture-timing`` (passes)
   * - S4
     - While event N's pass two stalled, the next event's pass one wrote its
       header, summary and peak words between N's sample words.
     - serious
     - The next event's header, summary and peak words are held in the
       packer until N's last sample word is written.
     - bench ``kept_strips`` (32-strip event followed by queued events)
