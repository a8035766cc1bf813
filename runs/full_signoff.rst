Full sign-off
=============

The second back-end pass was built by ``make backend-finish`` from the
committed scripts, from synthesis to the sealed and filled GDS, and signed off
by one complete ``signoff run signoff/hodonin_roc.toml -j 12 --record`` in
both modes (71 minutes, 4,265 s of it in the DRC decks). Its figures are in
``runs/signoff.csv``. The project's own checks were run by their ``make``
targets on the same database.

Changes since the first sign-off
--------------------------------

The first sign-off left hold misses on the scan inputs, 1.45 ns of port
skew in shift mode and a capture-mode hold miss between the former domains.
All three came from the clock muxes, whose test inputs hung on a leaf of the
core tree, so in test mode the link and SPI registers had a full core leaf on
top of their own tree. Both test inputs are now fed from the ``clk`` pad
through buffers every 400 um, as the functional inputs are. Hold is repaired
after the tree with the shift and the capture constraints, each in its own
session, and the capture registers of the tester's inputs get 0.3 ns of margin
by delay cells in front of them.

The other fixes:

* registers more than 200 um from the tree buffer that drives them get a
  clock buffer of their own (24 buffers), which cured the 196 ps clock slew on
  the east output registers;
* the output link's delay cells are added until 0.3 ns of hold at the
  tree stage, against 0.15 ns before;
* repair keeps a 30% slew and 20% capacitance margin, and the ECO frees the
  cells that it resizes, which had stayed locked on top of their neighbours;
* the SDCs set design limits of 15 pF and 2.5 ns, so the ``spi_miso`` pad is
  held to its tables like the output link's pads;
* the signal ports are declared on the bond pads' Metal5 instead of their
  TopMetal2, so no signal net lies above Metal5;
* the metal fill keeps 7 um from every bond pad and adds pieces between the
  wires; the density deck found the lowest 800 um window on Metal2 at 21.1%
  on the first GDS, and the fill's own count puts it at 37.9% now.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - This run
   * - setup slack, func, slow / typical / fast (ns)
     - +0.375 / +2.73 / +3.42
     - +0.762 / +2.471 / +3.325
   * - hold slack, func, slow / typical / fast (ns)
     - +0.029 / +0.131 / -0.059
     - +0.008 / -0.016 / -0.020
   * - setup slack, shift, slow (ns)
     - -0.949
     - +0.506
   * - hold slack, shift, slow / typical / fast (ns)
     - -2.72 / -1.57 / -0.93
     - -0.035 / -0.016 / -0.020
   * - output hold to ``out_clk``, func, fast (ns)
     - -0.059
     - +0.236
   * - port-register skew in shift mode (ns, at most 1.2)
     - 1.45
     - 0.92
   * - clock slew at typical (ps, at most 150)
     - 196
     - 83
   * - pins over slew or capacitance limits, slow
     - 51
     - 18 and 4
   * - nets above Metal5
     - 73
     - 0
   * - DRC markers counted
     - 1,128, one deck unfinished
     - 0, every deck finished
   * - LVS
     - passed
     - passed (26 of 26)
   * - power at the workload, IR drop VDD / VSS
     - 90.07 mW, 0.26% / 0.18%
     - 90.38 mW, 0.30% / 0.20%
   * - utilization, cell area
     - 53.0%, 755,090 um2
     - 53.3%, 767,370 um2

The 1,114 ``Pad.fR`` markers where each kit bond pad meets its I/O cell are
still drawn, and signoff notes them and does not count them; the same count
on the first GDS was not caused by the fill, as was thought then.

Failing and open checks, from the tool's own lines::

    FAIL  slack        34 of 42 items passed
        fail hold/func/fast_1p32V_m40C: -0.01987 ns (at least 0), ...u_read_arbiter.address[8]$_DFFE_PN0P_/Q to
             ...u_latency_buffer0.u_memory_low.u_macro/A_ADDR[8]; 1 of 12916 endpoints miss
        fail hold/shift/slow_1p08V_125C: -0.034743 ns (at least 0), port3_data[1] to
             ...u_write_capture.write_data[159]$_DFF_P_/SCD; 1 of 13128 endpoints miss
    OPEN  electrical   11 of 19 items passed
        fail slew/func/slow_1p08V_125C: 18 pins over; worst ...u_latency_buffer2.u_memory_high.u_macro/A_BIST_MEN
             1.196 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 4 pins over; worst scan_chain7_lockup7/Q 316 fF (at most 300)
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL hodonin_roc (not signed off): 23 passed; failed: routing, drc, slack, clocks; open: mutants, electrical

The routing, drc and clocks checks failed only on pending rows that no longer
matched a miss (the TopMetal2 nets, the fill markers, the clock slew and the
shift port skew). Those rows are removed, and rows for the two new hold misses
are added. ``signoff run --only slack,clocks,electrical`` on the same database
with the new list then gave::

    OPEN  electrical   11 of 19 items passed, 58 s
    OPEN  slack        34 of 39 items passed, 58 s
    PASS  clocks       16 of 16 items passed, 100 s

Routing and DRC were not run again with the new list; their rows were removed
because the full run reported nothing under them.

Diagnosis
---------

The three remaining hold misses are each one endpoint of 20 to 35 ps. The
SRAM address pin was repaired by the ECO with a 0.02 ns margin on its own
extraction, which the minimum RC of the fast corner takes away. The scan input
of chain 6 was repaired after the tree only, with 0.1 ns of margin, and routing
took the rest. The 18 slew misses are all SRAM inputs with a 0.6 ns or 1.0 ns
limit. The ECO buffered the two SRAM pins that failed before its repair, but
the worst net is now driven by a drive-1 buffer that the same repair put about
450 um from the two macros it feeds. All of these want one more ECO round on
the routed database, with delay cells in front of the three hold endpoints and
a buffer beside each SRAM pin after the repair rather than before it.

Own checks
----------

Each was run by its ``make`` target on the final database of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, keep-out, TopMetal2 spacing, scan chains (``backend-floorplan-check``)
     - pass: 53.3%, nothing in the keep-out, chains of 728 and 729 flops
   * - scan shift on the final netlist (``backend-scan-shift``)
     - pass: all eight chains
   * - clock trunk rule (``backend-clock-check``)
     - pass: 790 trunk nets
   * - capture-mode hold between the former domains (``capture-timing``)
     - pass: worst +0.191 ns (fast, link to core)
   * - electromigration at 1.25 times the workload (``power-em``)
     - pass: worst 43.5% of the DC limit (Metal1)

The clock check also reports the clock-pin slew, which the SDCs leave
unconstrained. The worst register or macro clock pin is 0.322 ns at typical on
``B_CLK`` of the derandomizer's low macro, against 83 ps on the registers that
signoff judges.

Files
-----

``full_signoff/`` holds the tool's summary, the worst func and shift hold
paths, the slew and capacitance lists, and the own checks' output.
``layout.png`` is the final database drawn by ``scripts/layout_picture.py``.
