ECO 1: a cut read frame no longer spoils the next read
======================================================

ECO 1 is a functional change made on the routed database of the frozen
design, as a block owner makes one after hand-off: the frozen RTL, constraints
and flow scripts stay as they are, and ``make`` still rebuilds the frozen
design from them. Every figure below is from release 1.2's run
(``runs/release_1_2.rst``) unless another run is named.

The bug
-------

The SPI slave asks the core for a read at the 8th rising edge of
``spi_sclk`` (``read_toggle``), the core copies the register and flips
``read_ready_toggle``, and at the 16th edge the slave loads the copy into its
shift register if the synchronized toggle differs from its reference
(``read_load``). In the frozen RTL the reference was updated only at
``read_load``. A read frame that ends after its 8th and before its 16th edge
still makes the core answer, but the reference stays behind, so at the next
read frame the toggle has flipped twice, reads as unchanged, and the frame
returns 0. The frames after it are correct again. Software that aborts a read
therefore reads a wrong value without any sign of it.

Specification and test first
----------------------------

The Interface (SPI) now has a table of frames by number of rising edges and
says what each length does and what the later frames return; the changed
statements and the last row of its Requests that meet table are marked
"changed by ECO 1". The reference model models the readout path and no SPI
frames, so it has nothing to change.

The cut-frame run (``tests/cases/spi_cut_frames.cmd``, chained behind the
``resets`` run by ``eco/tb.patch``) cuts read frames after 0 to 24 rising
edges 50 ns after the last falling edge, and after 1 to 24 edges in the
middle of the last high phase, each followed by a read of ``ID`` and a write
and read-back of ``LATENCY``; then a write or a second cut frame between a
cut frame and the next read, and a cut write frame after a cut read; and last
pairs of whole reads at ``spi_sclk`` periods of 100 to 109 ns.

.. list-table:: The cut-frame run in release 1.2's run
   :header-rows: 1

   * - Sources
     - Result
   * - frozen RTL under the patched bench (``eco1-frozen-bench-fails``, which passes only if this run fails)
     - ``BENCH FAIL 40 errors`` in 70,933 ``clk`` cycles (``ID reads 0000`` after the cuts at 8 to 15 edges)
   * - patched RTL, every run of the bench (the command's ``bench`` at ``hodonin_roc_eco1``)
     - ``PASS bench 17 of 17 items passed``, the cut-frame run included
   * - ECO netlist in gate simulation (the command's ``gatesim`` at ``hodonin_roc_eco1``: every run of the bench on ``files.synth`` and on the ECO's final netlist, from three random starts and from all ones)
     - ``PASS gatesim 24 of 24 items passed``; ``final/test=resets,then=spi_cut_frames`` passes from seed1, seed2, seed3 and ones

``eco1-frozen-bench-fails`` was also run once on the patched RTL, where the
cut-frame run passes; it failed there at its first step, as it must.

The last section of the run came from the mutants: on the patched RTL, a
bridge whose ``read_reference`` is stuck at 0 (it flips its ready toggle on
every cycle while a read is outstanding) returned correct data at the 100 ns
period in simulation and 0 at other periods. The released design showed that
mutant only through the zeroed read that the ECO removes.

The patch
---------

``eco/rtl.patch`` changes one enable in ``rtl/spi_slave.sv``: the reference
is taken at ``command_done`` (the 8th edge) of every frame instead of at
``read_load``, before the core can answer that frame. A copy for a frame that
ended early is then absorbed by the next frame's reference instead of
cancelling that frame's answer. A Yosys comparison of the two ``spi_slave``
sources (``make -f eco/eco.mk eco1-equiv``, 2026-12-26) proves 61 of 62
next-state functions equal and leaves ``ready_reference`` unproven, as
intended.

The ECO stage
-------------

``make`` applies the patches to a copy of the sources (``build/eco1/src``;
a hunk that needs fuzz or an offset stops it) and runs the stage
(``flow/eco1.mk``, ``flow/eco1.tcl``) on ``build/backend/final.odb``:

1. Synthesis of the patched RTL with the flow's own settings.
2. ``scripts/eco1_cones.py`` compares the frozen and the patched synthesis
   by the registers' next-state cones (register names match; gate and net
   names do not) and writes the patch: the changed register, the gates of its
   new cone, and the existing nets that feed them.
3. In the database: every placed cell is locked, fillers are removed, the
   new gates are created and connected, the gates that no longer drive
   anything are removed, and the new gates are placed in free sites beside
   their logic by the detailed placer (only they can move).
4. Timing of the new paths at slow and fast in ``func`` mode, with repair
   if a new path misses; the start cells stay locked.
5. Supplies are connected (``global_connect``), and only the touched nets are
   routed: every untouched net's wire is held as special wiring, so that the
   detailed router neither reads nor rewrites it, and is put back afterwards.
6. Antenna check and repair on the rerouted nets, filler cells again,
   extraction.
7. The flow's own stream, seal ring and metal fill write the GDS.

No flop is added, so no scan chain changes: ``u_spi_slave.ready_reference``
keeps its scan flop and its place in its chain, and only the net on its
functional data pin changes.

Goals
-----

``scripts/eco1_cones.py`` reported for the patched synthesis (its report in
``runs/release_1_2/eco1_stage.txt``): of 20,106 register and output
endpoints, 18,048 have the same cone structure, 2,057 another structure with
the same response, and 1 differs, the D pin of
``u_spi_slave.ready_reference``; its new cone adds an ``sg13g2_mux2_1`` and an
``sg13g2_nand2_1`` and reuses 4 existing nets as inputs, and the multiplexer
``_61035_`` that drove the pin before then drives nothing. From that
difference, ``signoff/hodonin_roc_eco1.toml`` sets the goals: at most 2
cells added, 1 removed, 0 resized and 0 moved, and at most 12 nets rerouted
(two new nets, five with changed pins, and room for a few neighbours that the
router must move to reach a new pin).

What the stage changed
----------------------

From ``build/eco1/backend/logs/eco1.log`` and the command's ``frozen`` and
``goals`` items at ``hodonin_roc_eco1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 2: ``eco1_1`` (``sg13g2_mux2_1``) at 978.482, 1363.096 and ``eco1_2``
       (``sg13g2_nand2_1``) at 984.510, 1357.307 before legalization, 11.0 um
       of total displacement
   * - cells removed, resized, moved
     - 1 (``_61035_``, ``sg13g2_mux2_1``), 0, 0
   * - repair
     - none needed: the new paths read +98.100 ns setup and +0.253 ns hold
       (the stage's own session, ``func``, slow and fast)
   * - nets rerouted
     - 8 in the stage: the two new nets, five with changed pins
       (``u_spi_slave.ready_synced``, ``u_spi_slave.ready_reference``,
       ``_27318_``, ``_03981_``, ``net13327``) and the neighbour
       ``_27290_`` released with ``ECO1_RELEASE``; the command counts 9 (goal
       at most 12). The stage's list leaves out the removed net ``_03292_``,
       the old D net of ``u_spi_slave.ready_reference``
   * - nets held while the patch routed
     - 45,611, with 0 router markers at the end
   * - antenna, fill
     - ``check_antennas`` found 0 net and 0 pin violations after the route,
       so no diode was added; filler cells again
   * - wire length
     - 3,006,681.3 to 3,006,661.6 um (-19.65 um): Metal2 -21.3, Metal3 +76.2,
       Metal4 +11.8, Metal5 -86.4 um
   * - vias
     - 328,299 to 328,312
   * - stage time, 3 threads
     - 220 s, then 28 minutes for stream, seal ring and metal fill

Gate and net names of the new cells are the stage's own (``eco1_N``,
``eco1_net_N``). The frozen layout's placement, pins, port order, outline,
clock tree and logic were compared by the command: 0 changes outside the two
names listed under ``except``.

Before and after
----------------

The frozen design of this run rebuilt to the same figures as release 1.1
(``runs/release_1_1.rst``), so the "before" column is both.

.. list-table:: Figures of the two command runs of release 1.2 (``runs/release_1_2/``)
   :header-rows: 1

   * - Figure
     - ``hodonin_roc`` (frozen)
     - ``hodonin_roc_eco1``
   * - verdict
     - SIGNOFF OPEN, 27 passed, open electrical and mutants
     - SIGNOFF OPEN, 28 passed (``frozen`` included), open electrical and mutants
   * - ``func`` setup slack, slow / typ / fast (ns)
     - +0.554 / +2.470 / +3.541
     - +0.554 / +2.470 / +3.541
   * - ``func`` hold slack, slow / typ / fast (ns)
     - +0.145 / +0.135 / +0.065
     - +0.145 / +0.135 / +0.065
   * - ``shift`` setup slack, slow / typ / fast (ns)
     - +0.524397 / +3.953094 / +5.745
     - +0.524395 / +3.953090 / +5.745
   * - ``shift`` hold slack, slow / typ / fast (ns)
     - +0.049 / +0.136 / +0.065
     - +0.049 / +0.136 / +0.065
   * - scan-capture hold, core to SPI, fast (own check)
     - +0.080 ns
     - +0.080 ns
   * - power at the sustained workload
     - 125.836 mW
     - 125.836 mW
   * - static drop, VDD / VSS at the workload
     - 0.383% / 0.270%
     - 0.383% / 0.270%
   * - current density, worst (own check, 1.25 times)
     - Metal1 56.4% of the allowance
     - Metal1 56.4% of the allowance
   * - I/O supply drop, IOVDD / IOVSS (own check)
     - 2.99 / 2.98 mV
     - 2.99 / 2.98 mV
   * - clock-pin slew at typical, port skew
     - 74.3 ps, 0.730 ns
     - 74.3 ps, 0.730 ns
   * - cell area, utilization
     - 783,345 um2, 52.22%
     - 783,353 um2, 52.22%
   * - DRC, LVS, antenna
     - 0 markers, 26 of 26, pass
     - 0 markers, 26 of 26, pass
   * - mutants
     - 25 of 30 (control 19 of 20)
     - 25 of 30 (control 18 of 20)
   * - logic cells, synthesis cells (files.synth)
     - 31,095, 40,006
     - 30,966, 39,905

The last row differs because ``files.synth`` of the ECO level is a new flat
synthesis of the patched RTL, which maps the whole chip again (the layout
keeps the frozen gates). The command's ``equiv`` proves the ECO netlist equal
to it: 20 of 20 outputs, 5,827 of 5,827 registers' next states, clocks and
resets, and 2,152 of 2,152 macro inputs.

``make eco1-timing-frozen eco1-timing`` times both databases in each mode at
the slow and fast corners, one mode and corner a session, each from its own
extracted parasitics; the two tables are equal to the ns digit shown
(``runs/release_1_2/eco1_timing.txt``). The typical corner is judged by the
command only.

The changed area
----------------

.. image:: eco1_layout.png
   :width: 600

``make runs/eco1_layout.png`` (``scripts/eco1_picture.py``) draws a square
around the added and removed cells from the ECO's final DEF: added cells in
yellow, the removed cell's outline from the frozen DEF in black, the rerouted
nets by layer (Metal2 red, Metal3 green, Metal4 purple), other wires and
cells in grey. The window is 40.3 um square at (965.3, 1342.6); the
rerouted nets' wires span 179.2 by 27.1 um, so the longer ones leave the
picture at its edges.

What failed or went unchecked
-----------------------------

* The ECO level is open on the same two items as the frozen design: the
  bond pads' board-pin slew, which the command refuses to list (``tool:``,
  own check ``make backend-board-check`` passing on the ECO build), and the
  mutants, 25 of 30 against a bar of 26 (``signoff/pending``). The pending
  row of the release commit still gave the trial's 24 of 30 for the ECO
  level, before the reads at other ``spi_sclk`` periods caught mutant 9; a
  later commit corrects the text.
* The stage repairs only paths through the patch, in ``func`` mode at slow
  and fast, on the frozen parasitics with estimated wires for the new nets;
  none missed, so no repair ran. Every mode and corner on the ECO's own
  extracted parasitics is judged afterwards (the command's ``slack``, and
  ``eco1-timing``), not inside the stage.
* One held neighbour net (``_27290_``) had to be routed with the patch
  (``ECO1_RELEASE``), found on the trial; the stage stops and names such a net
  rather than route it silently.
* The stage's own timing report, with both corners loaded in one session,
  reads -2.237 ns setup at slow (a recovery path through the reset tree) and
  -3.616 ns hold at fast, before and after the patch alike, and the flow's
  own report on the frozen database (``build/backend/reports/eco_slack.txt``)
  reads the same. These are not sign-off figures; the one-corner sessions
  and the command read the slack in the table above. The hold figure's path
  was not read in this work.
* The cone comparison matches registers by name. A change that renames a
  register or adds one would need a scan-chain edit, which the stage does not
  have; this patch adds no flop.
* Not checked: the ECO's changed area against the kit's stricter antenna
  deck; the hand-off views of the ECO layout with a reader other than
  OpenROAD's timer.
