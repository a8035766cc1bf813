First sign-off
==============

The placed, scan-stitched database was taken through the back-end stages
(clock trees, global and detailed routing with antenna repair, an ECO round,
filler cells, metal fill, seal ring and GDS) and then through signoff in two
invocations on the same final database and GDS: ``--only
timing,logic,layout,function`` (``build/signoff/full_a``) and ``--only
decks,project`` (``build/signoff/full_b``). Together they cover every group.
The run decided the closure work that follows: hold repair in shift mode,
the output-pad hold, a few slew and capacitance repairs, and the bond-pad
connections above Metal5.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - +0.375 / +2.73 / +3.42 ns (worst: ``spi_miso``; clk group +0.99 ns)
   * - hold slack, func, slow / typical / fast
     - +0.029 / +0.131 / -0.059 ns
   * - setup slack, shift, slow
     - -0.949 ns (``spi_miso``)
   * - hold slack, shift, slow / typical / fast
     - -2.72 / -1.57 / -0.93 ns (scan inputs)
   * - clock latency, skew at port registers, clock slew
     - 3.10 ns, 1.45 ns (shift), 196 ps
   * - power at the workload, IR drop
     - 90.07 mW (pads 48.95 mW), 0.26% VDD, 0.18% VSS
   * - utilization, placed cells, logic cells at synthesis
     - 53.0%, 45,521, 31,095
   * - router violations, antenna violations
     - 0, 0
   * - coverage, lines and branches
     - 99.5%, 97.5%
   * - gate-level simulation, equivalence, RTL match, crossings
     - all passed
   * - mutants
     - 24 of 30 (bar 26), control 19 of 20

LVS passed (26 of 26 items, 1,187 s). KLayout's DRC found 1,114 markers in
the metal deck, every one ``Pad.fR`` (metal fill within the ring that must stay
clear around each bond pad: 619 on Metal2, 93 to 123 on each of Metal3 to
TopMetal2), and 14 ``MxFil.h`` markers in the density deck. The front-end,
well and four of the five extra decks were clean; the fifth had run for over
35 minutes on one core and had not finished when this record was written.
These markers are of the GDS streamed at 10:24; the fill was rerun afterwards
with a 0.42 um clearance, which the kit's density deck alone took from 14 to
3 local-window misses (Metal2 at 22.8% and 21.1%, Metal3 at 23.9%, over the
middle macro row). That GDS has not been through signoff.

Failing checks, from the tool's own lines::

    FAIL  slack        33 of 39 items passed, 66 s
        fail output_hold/func/fast_1p32V_m40C: -0.059386 ns (at least 0), ... out_data[8]; 4 of 19 endpoints miss
        fail output_setup/shift/slow_1p08V_125C: -0.94914 ns (at least 0), u_spi_slave.spi_miso$_DFF_NN0_/Q to spi_miso
        fail hold/shift/slow_1p08V_125C: -2.7207 ns (at least 0), port3_data[1] to ...write_data[157]$_DFF_P_/SCD; 54 of 13128 endpoints miss
    FAIL  clocks       13 of 16 items passed, 127 s
        fail slew/func/typ_1p20V_25C: 195.86 ps (at most 150), u_readout_core.u_output_link.out_data[8]$_DFFE_PN0P_/CLK
        fail port_skew/shift/slow_1p08V_125C/clk: 1.4542 ns (at most 1.2)
    FAIL  electrical   9 of 19 items passed, 66 s
        fail slew/func/slow_1p08V_125C: 51 pins over; worst _60295_/A1 5.555 ns (at most 2.507)
    FAIL  routing      5 of 6 items passed, 195 s
        fail top_layer: 73 nets above Metal5: busy on TopMetal2 at 2875.000 1489.000 um, ...

Diagnosis
---------

The shift-mode hold misses are all on the scan inputs. The first flop of each
chain sits behind a gated branch of the clk tree with 3.9 ns of insertion,
while the tester's minimum input delay is 0.5 ns. The ECO repaired hold in
``func`` mode only, so these paths were never repaired; the next ECO loads the
shift SDC as a second scene. The output hold miss of 59 ps is the forwarded
clock against the data flops at the fast corner. The DRC markers come from the tiled fill, which keeps out of the
core's keep-out and the macros but not out of the ring around each bond pad.
The 73 nets above Metal5 are
the TopMetal2 connections between signal pads and their bond pads, which the
bond-pad placement draws. The same scan capture check that the design review
asked for (``make capture-timing``) misses hold by 0.77 ns on the core-to-link
crossing, so capture mode also needs its own hold repair.

Each miss stands in ``signoff/pending`` with its figure. The design is not
signed off.

Files
-----

``first_signoff/`` holds the summary of the first invocation, the worst
func setup path and the worst shift hold path. ``layout.png`` is the final
database drawn by ``scripts/layout_picture.py``.

Correction
----------

The ``Pad.fR`` markers above were not caused by the fill. The same 1,114
markers are found on the streamed layout before fill, all where a kit bond pad
meets its I/O cell, and signoff notes them there without counting them. See
``full_signoff.rst``.
