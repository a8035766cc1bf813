ECO 2: flags at the end of a BIST, and the link reset's crossings
=================================================================

ECO 2 is a second functional change on the routed database, made on top of
ECO 1: it starts from release 1.2's final database (the frozen design with
ECO 1), and the frozen RTL, constraints and flow scripts stay as they are.
Every figure below is from release 1.3's run (``runs/release_1_3.rst``)
unless another run is named. The trials that led to the stage are in
``runs/eco2_trials.rst``.

The faults
----------

A trigger that the queue accepted in the cycle in which a BIST ends took its
``unwritten`` flag from the written-bin count, which the write capture cleared
only at the edge after ``bist_finished``. In that one cycle the count still
stood at its value from before the test (1023 on a buffer written whole), so
the event was sent without the flag, with the March test's background in
its samples and an arbitrary ``overwrite`` flag.

A link reset cleared the link side's held words and bin in the cycle of its
request, while the core side of the crossing took the request through the two
stages of its reset synchronizer. A word-ready strobe that had already passed
its synchronizer then captured the cleared registers, and the arbiter wrote a
bin of zeros at address 0 of every latency macro; every queued event whose
window held bin 0 was sent with zeros there and no flag. The bin count's load
register was cleared by the same link reset while the count itself is not,
so a link reset near a load edge could leave the ten count bits split
between two bins.

Specification and test first
----------------------------

The Interface (Digitizer ports, Memory self-test, Requests that meet) and the
Specification (Resets) state the patched behaviour, with the changed rows marked
"changed by ECO 2": the core side of the link-side crossings is held in reset
from the cycle of the request, and a trigger accepted as a BIST ends is
flagged ``unwritten``.

``eco/eco2_tb.patch`` adds two runs, chained behind short runs because the
bench takes twelve runs at most:

* ``bist_end_triggers`` (behind ``test_mode``) sends a trigger every second
  ``link_clk`` cycle across the end of three BISTs taken on a buffer written
  for more than 330 bins, at ``link_clk`` periods of 9.97 ns (twice, one cycle
  apart) and 9.90 ns, and checks every event's flags and samples;
* ``link_reset_bin0`` (behind ``overlap_busy``) queues seven events, the last
  over bins 1006 to 13, and writes ``LINK_RESET`` with its 24th ``spi_sclk``
  edge one ``clk`` period later in each of eight laps of the bin count, so
  that the request meets each cycle of a bin, and checks every event's
  samples.

.. list-table:: The new runs in release 1.3's run
   :header-rows: 1

   * - Sources
     - Result
   * - release 1.2's RTL (``rtl/`` and ``eco/rtl.patch``) under the ECO 2
       bench (``eco2-released-bench-fails``, which passes only if both runs
       fail with the expected errors)
     - ``test_mode`` then ``bist_end_triggers``: ``BENCH FAIL 4 errors`` in
       108,780 ``clk`` cycles, the first ``event 13: window start 103 was
       never written since reset or BIST (first 0), no unwritten flag``;
       ``overlap_busy`` then ``link_reset_bin0``: ``BENCH FAIL 6 errors`` in
       78,443 cycles, the first ``event 1 ... 5 words differ, first word 158
       expected cfe79dfec5235c6a seen 0000000000``
   * - both patches, every run of the bench (the command's ``bench`` at
       ``hodonin_roc_eco2``)
     - ``PASS bench 17 of 17 items passed``, both new runs included
   * - the resynthesized netlist and the ECO's final netlist in gate
       simulation (the command's ``gatesim``)
     - ``PASS gatesim 24 of 24 items passed``; both new runs pass on both
       netlists from seed1, seed2, seed3 and ones

A split bin count needs a reset inside a flop's setup window, which the
simulation does not model, so no run shows the third change. The link reset
check (``scripts/check_link_reset.py``) shows it instead: it lists every
register that samples state which the link reset clears while it is not held
in that reset from the same cycle.

On release 1.2's RTL (``make link-reset-released-fails``) it reads ``FAIL
link reset: 17 registers sample the 36 registers that u_clock_reset.rst_link_n
clears, 7 offending``: the bin count, which samples ``hold_load``, the write
capture's ``write_data`` and ``write_bin``, which sample the held words and
bin, the word-ready toggle's synchronizer and the three write-pointer
synchronizers of the trigger FIFO, all on the two-stage reset. On the patched
RTL (``make link-reset-check``) it reads ``PASS link reset: 17 registers
sample the 35 registers that u_clock_reset.rst_link_n clears, 0 offending``
(``hold_load`` no longer being among them).

The patch
---------

``eco/eco2_rtl.patch``, applied after ECO 1's ``eco/rtl.patch``:

* ``rtl/write_capture.sv``: ``written_depth`` is held at 0 while
  ``bist_active`` is high, as at ``bist_finished``;
* ``rtl/clock_reset.sv``: ``u_link_crossing_reset`` takes ``link_source_n``,
  the link side's reset source, as its asynchronous reset, so
  ``rst_link_crossing_n`` falls in the cycle of the request;
* ``rtl/timebin_counter.sv``: ``hold_load`` is reset with the bin count
  (``rst_link_count_n``) in an ``always_ff`` of its own.

Cones and goals
---------------

``scripts/eco_cones.py --rectify`` on the frozen synthesis and the flat
synthesis of both patches (its report in ``runs/release_1_3/eco2_stage.txt``):
of 20,106 endpoints, 17,470 have the same cone structure, 2,622 another
structure with the same response, and 14 differ. One of them is ECO 1's
register, whose new cone the start database holds already, so it is skipped.
The other 13 are the three reset pins of ``u_link_crossing_reset.held[0]``,
``held[1]`` and ``hold_load``, which move to the existing nets
``u_clock_reset.link_source_n`` and ``rst_link_count_n``, and the ten
next-state inputs of ``written_depth``. Copying those ten cones, as ECO 1 did,
placed 39 new cells in a trial; instead, the script looks for a register
output of the frozen cones that a two-input gate of it and another register
output can replace inside the changed cones only, and simulates every
endpoint that the change reaches. It found ``bist_finished`` replaced by
``bist_finished | bist_active`` on ten pins and its complement on one, with no
other endpoint changed. The gates are nand2 and and2 cells fed by the existing
inverters of both registers (``_33780_``, ``_35324_``), which sit beside the
loads; the nand2 is placed twice, five loads each, under the kit's fanout
limit of 8. No cell loses its last load.

From that difference, ``signoff/hodonin_roc_eco2.toml`` sets the goals: at
most 3 cells added, 0 removed, 0 resized and 0 moved, and at most 20 nets
rerouted (three new nets, two that gain the gates' inputs, two that gain the
reset pins, six that the moved pins leave in the synthesized netlist, and room for the held neighbours
that the router must move to reach a new pin). Its ``[frozen]`` table lists
under ``except`` the three registers whose pins change, with the reason; no
flop is added, so the scan chains are unchanged.

The ECO stage
-------------

The stage is ECO 1's (``flow/eco_patch.tcl``, driven by ``flow/eco2.mk``) on
release 1.2's final database, with that database's extracted parasitics as
the start: every placed cell is locked and fillers are removed, the three
gates are created, connected and placed beside their loads (7.1 um of total
displacement), the paths through the patch are timed at slow and fast in
``func`` mode (worst +6.886 ns setup and +0.472 ns hold, so no repair ran), the
changed nets are routed while every other net is held as special wiring, and
antennas, fillers and extraction follow. ``flow/eco_check.tcl`` then checks
every rerouted net's area on the written database in a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 3: ``eco2_1`` and ``eco2_2`` (``sg13g2_nand2_1``) and ``eco2_3``
       (``sg13g2_and2_1``)
   * - cells removed, resized, moved
     - 0, 0, 0 (the command's ``goals`` and ``frozen``)
   * - nets rerouted
     - 17 (goal at most 20): the three new nets, ``_32879_`` and ``_04028_``
       (the inverters' outputs), the reset nets ``link_source_n`` and
       ``rst_link_count_n``, the seven nets that the moved pins left in the
       buffered database (``net16718``, ``net16719``, ``net16720`` and
       ``net15796`` of ``bist_finished`` and its complement, ``net16901``,
       ``net16902`` and ``net13425`` of the reset pins), and the three held nets that the router
       named at the new pins in the trials and that ``ECO2_RELEASE`` routes
       with the patch (``u_readout_core.u_trigger_queue.entries[247]``,
       ``net17519``, ``_21769_``)
   * - nets held while the patch routed
     - 45,605, with their segments, vias and rectangle patches; 0 router
       markers at the end
   * - own check of the rerouted nets
     - 0 markers on the 17 nets; 25 markers among held nets alone, which the
       checker raises against non-default-rule nets and which were in the
       start database
   * - antenna, fill
     - no antenna violation after the route, so no diode; filler cells again
   * - stage time, 3 threads
     - 218 s, then stream, seal ring and metal fill

The paths through the patch, on the ECO's own extracted parasitics, one mode
and corner a session (``make eco2-patch-paths``, ``flow/eco_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - ``func`` slow
     - +6.688
     - +0.957
   * - ``func`` fast
     - +8.594
     - +0.326
   * - ``shift`` slow
     - +7.832
     - +1.522
   * - ``shift`` fast
     - +9.205
     - +0.553

Before and after
----------------

The start is release 1.2's database, rebuilt in this run to release 1.2's
figures.

.. list-table:: Figures of the two command runs of release 1.3 (``runs/release_1_3/``)
   :header-rows: 1

   * - Figure
     - ``hodonin_roc`` (frozen)
     - ``hodonin_roc_eco2``
   * - verdict
     - SIGNOFF OPEN, 27 passed, open electrical and mutants
     - SIGNOFF OPEN, 28 passed (``frozen`` included), open electrical and mutants
   * - ``func`` setup slack, slow / typ / fast (ns)
     - +0.554 / +2.470 / +3.541
     - +0.554 / +2.470 / +3.541
   * - ``func`` hold slack, slow / typ / fast (ns)
     - +0.145 / +0.135 / +0.065
     - +0.145 / +0.135 / +0.065
   * - ``shift`` setup slack (output), slow / typ / fast (ns)
     - +0.524 / +3.953 / +5.745
     - +0.524 / +3.953 / +5.745
   * - ``shift`` hold slack, slow / typ / fast (ns)
     - +0.049 / +0.136 / +0.065
     - +0.038 / +0.136 / +0.065
   * - scan-capture hold, worst, fast (own check)
     - +0.081 ns (core to SPI)
     - +0.080 ns (core to SPI)
   * - power at the sustained workload
     - 125.836 mW
     - 125.837 mW
   * - static drop, VDD / VSS at the workload
     - 0.383% / 0.270%
     - 0.383% / 0.270%
   * - current density, worst (own check, 1.25 times)
     - Metal1 56.4% of the allowance
     - Metal1 56.4% of the allowance
   * - I/O supply drop, IOVDD / IOVSS (own check)
     - 2.99 / 2.98 mV
     - 2.99 / 2.98 mV
   * - clock-pin slew at typical, port skew in ``shift`` at slow
     - 74.3 ps, 0.730 ns
     - 74.3 ps, 0.728 ns
   * - cell area
     - 783,345 um2
     - 783,376 um2
   * - DRC, LVS, antenna
     - 0 markers, 26 of 26, pass
     - 0 markers, 26 of 26, pass
   * - mutants
     - 25 of 30 (control 19 of 20)
     - 25 of 30 (control 18 of 20)
   * - logic cells, synthesis cells (``files.synth``)
     - 31,095, 40,006
     - 31,081, 39,914

The last row differs because ``files.synth`` of the ECO level is a new flat
synthesis of the RTL with both patches; the command's ``equiv`` proves the ECO
netlist equal to it: 20 of 20 outputs, 5,827 of 5,827 registers' next states,
clocks and resets, and 2,152 of 2,152 macro inputs.

The one slack that moved is ``shift`` hold at slow, on the same path in both
(``port2_data[5]`` into ``u_link_frontend.u_port_capture2.captured_data[5]``):
its data arrival is equal, and its capture clock arrives 11 ps later on the
ECO database (``runs/release_1_3/eco2_timing.txt``). The clock path's net
``net18495``, the output of ``clock_repeater_318496`` on the link clock path,
carries 79.6 fF instead of 70.7 fF, and a wire query on the ECO database finds
the rerouted ``net16720``, one of ``bist_finished``'s buffered nets, running
318.6 um within 1 um of it on the same layers. The flow's timing tables of
the start and the ECO database (``make eco2-timing-start eco2-timing``, one
mode and corner a session) read the same +0.049 and +0.038 ns; every other
entry of the tables is equal.

The changed area
----------------

.. image:: eco2_layout.png
   :width: 600

``make runs/eco2_layout.png`` (``scripts/eco_picture.py``) draws a square
around the added cells from the ECO's final DEF of this run: added cells in
yellow, the rerouted nets by layer (Metal2 red, Metal3 green, Metal4 purple,
Metal5 orange), other wires and cells in grey. The window is 49.0 um square at
(1029.6, 1886.3); 9 of the 17 rerouted nets have wire in it, and their wires
span 872.4 by 529.0 um, so the longer ones leave the picture at its edges.
The reset nets and ``entries[247]`` have no wire in the window.

What failed or went unchecked
-----------------------------

* The ECO level is open on the same two items as the frozen design: the
  bond pads' board-pin slew, which the command refuses to list (``tool:``,
  own check ``make backend-board-check`` passing on the ECO build), and the
  mutants, 25 of 30 against a bar of 26 (``signoff/pending``). The new runs
  catch no further mutant of the draw.
* No run shows the ``hold_load`` change, because the simulation does not
  model a reset inside a flop's setup window; the link reset check shows it
  structurally, and it is not a timing proof.
* The rerouted ``net16720`` runs beside a link clock net for 318.6 um and
  takes 11 ps of ``shift`` hold margin at slow (+0.038 ns left); the stage
  does not keep rerouted signal nets away from held clock nets.
* Three held nets had to be routed with the patch (``ECO2_RELEASE``), found in
  the trials; the stage stops and names such a net rather than route it
  silently.
* Before the rectangle patches of held wires were held too, the router had
  left Metal2 spacing misses beside them without a marker; since then no
  attempt has been checked with a second router.
* The stage repairs only paths through the patch, in ``func`` mode at slow
  and fast; none missed. Every mode and corner on the ECO's own parasitics is
  judged afterwards (the command's ``slack``, ``eco2-patch-paths``,
  ``eco2-timing``), not inside the stage.
* The command was not run at level ``hodonin_roc_eco1`` in this run.
* Not checked: the ECO's changed area against the kit's stricter antenna
  deck; the hand-off views of the ECO layout with a reader other than
  OpenROAD's timer.
