Release 1.1
===========

Release 1.1 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 9affc8f with an empty ``build/``, on 6 threads for the back end and 12
jobs for the command, with no restart and no commit taken in. It ran from
13:33 to 17:49 on 2026-12-26: 149 minutes from synthesis to the GDS (other
work shared the machine during detailed routing), 86 minutes in the command
(85 of them in the DRC decks) and 21 minutes in the own checks. The outline, the RTL and the flow are those of release 1.0 (the
third release run, ``runs/third_release.rst``). The changes are in the
constraints, the power window, the checks and the hand-off views.

SPI inputs timed from their launching edge
------------------------------------------

In SPI mode 0 the master changes ``spi_cs_n`` and ``spi_mosi`` after the
falling edge of ``spi_sclk``, and the chip samples ``spi_mosi`` on the next
rising edge. Release 1.0 timed both inputs' 40 ns from the rising edge, which
left the chip 60 ns where the interface leaves it 10. The ``func`` constraints
now give both delays with ``-clock_fall`` (the budgets stay 0 to 40 ns), and
the interface's port table says so.

The falling-edge reference also brings a removal check that release 1.0 did
not have: ``spi_cs_n``, launched at a falling edge with the budget's 0 ns
minimum, releases the reset of ``u_spi_slave.spi_miso``, a register on that
same falling edge. The flow's hold repair fixed it with a delay on the
``spi_cs_n`` path, as a trial on release 1.0's database had shown (there it
read -0.222 ns at slow without repair).

.. list-table:: SPI input slack in ``func`` mode (ns), from the command's timing tables
   :header-rows: 1

   * - Check
     - Release 1.0, slow / typ / fast
     - Release 1.1, slow / typ / fast
   * - setup from ``spi_mosi``
     - +57.340 / +58.265 / +58.802
     - +7.502 / +8.373 / +8.874
   * - recovery from ``spi_cs_n``
     - +9.334 / +9.520 / +9.599
     - +6.809 / +7.979 / +8.645
   * - removal from ``spi_cs_n``
     - +0.509 / +0.267 / +0.121
     - +1.074 / +0.528 / +0.265

The setup endpoint is ``u_spi_slave.read_frame``, and the removal endpoint is
``u_spi_slave.spi_miso`` (it was ``bit_count[0]`` in release 1.0). In shift
mode the SPI inputs are timed against ``clk`` as before.

Power at the sustained workload
-------------------------------

The ``workload`` run prints ``FIGURE sustained_start_ns`` at the 11th trigger
of its sustained phase and ``FIGURE sustained_end_ns`` at the 60th, and
``[power]`` takes them as its window. The window therefore holds 50 triggers,
one every 100 cycles, with four strips kept in every event, all ten macros
active and the output link at its sustained duty. The first ten triggers are
left out because the first events reach the output link only after them.
The command's note in this run::

    note: activity is counted from 23539 to 72392 ns of the run's 93706.6

``doc/power_figures.rst`` is regenerated from this run by ``make
power-report`` and holds the before-and-after table against release 1.0. In
short:

.. list-table:: Power at the workload (mW) and drop at 1.25 times the workload
   :header-rows: 1

   * - Item
     - Release 1.0, whole run
     - Release 1.1, sustained window
   * - core logic
     - 15.42
     - 18.79
   * - clock tree
     - 11.47
     - 13.01
   * - SRAMs
     - 15.06
     - 27.90
   * - pads
     - 48.90
     - 66.13
   * - total
     - 90.85
     - 125.84
   * - VDD drop at 1.25 times
     - 0.36%
     - 0.48%
   * - IOVDD, IOVSS drop at 1.25 times
     - not analysed
     - 0.09% (2.99 mV of 3.3 V)

The current density check (``make power-em``) judged 729,767 items of VDD and
VSS at 1.25 times the workload, 0 over 60% of the DC limit. The worst layer
is Metal1, at 0.339 mA/um against 0.6 (56% of the allowance, 40.5% in release
1.0), on the 0.26 um VDD pin of a clock-tree buffer (``clkbuf_4_7_0`` of a
trigger-queue entry clock). The largest VDD pad current at 1.25 times the workload
is 24.1 mA (16.8 in release 1.0).

The I/O supply
--------------

``make power-io`` (``scripts/check_io_supply.py``) solves the IOVDD and IOVSS
rings as resistive networks fed only at their four pad pairs, with the ring
bands taken from the pad cells' LEF abstract and the kit's sheet resistances,
and judges each ring's drop against 2% of 3.3 V and the current density of
every ring segment and of each I/O supply pad's connection to its bond pad
(the exit bar included) against 60% of the LEF's DC limit, at 1.25 times the
workload. The project draws no via on these nets. Its lines in this run::

    I/O cells: 25.1 mA at 1.25 times the workload's power and 3.3 V, 25 mA of it in the output pads, taken on both IOVDD and IOVSS
    IOVDD drop: worst 2.99 mV at pad_out_data[5].u_pad.u_cell against 66 mV (4.5%)
    IOVSS drop: worst 2.98 mV at pad_out_data[5].u_pad.u_cell against 66 mV (4.5%)
    IOVDD pad u_pad_iovdd_east0: 21.7 mA, worst Metal5 0.31 mA/um against 1.2 (25.8%) on Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    IOVSS pad u_pad_iovss_east0: 21.6 mA, worst Metal5 0.308 mA/um against 1.2 (25.7%) on Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    IO SUPPLY PASS: drop IOVDD 2.99 mV, IOVSS 2.98 mV against 66 mV, ring IOVSS Metal5 0.0436 mA/um in u_pad_iovdd_east0.u_cell (3.6%), pad u_pad_iovdd_east0 21.7 mA, Metal5 0.31 mA/um against 1.2 (25.8%), 0 over

The east supply pads beside the output link carry most of the current (21.7
of 25.1 mA), and the north pads the rest. The ring segments reach at most
3.6% of their limit, and the pad connections 25.8%.

The pad cells' own connection from their pad opening to the ring is not in
the abstract and is taken as ideal, and the corner cells' bands are taken as
L-shaped bands of the width that their abstract shows. The fault case (one
IOVDD pad feeding the ring at 25 times the workload) failed as it must.

Timing views
------------

``write_timing_model`` gives the forwarded ``out_clk`` a rising-edge and a
falling-edge arc from ``clk``, as for a register output, each with a rise and
a fall table. Only rise from rise and fall from fall are real paths. The two
crossed tables have no path behind them, and the falling-edge arc's rise
table is negative (-4.80 ns at 2 pF at typical), so a reader timed the
rising edge of ``out_clk`` from the falling edge of ``clk``: the release 1.0
view read -4.888 ns of setup slack on ``out_data[0]`` at typical, where the
database has +3.110 ns. ``flow/views.tcl`` now keeps the two real tables as
one positive-unate arc, through which a generated clock on ``out_clk`` takes
its latency. ``make views-check`` times the output link from each view and
from the final database at that corner; a view's slack must lie between the
database's slack without the common clock path's credit (which a view cannot
carry) and its signed-off slack, within 50 ps. In this run:

.. list-table:: Output link against ``out_clk`` (ns), view and final database, worst port
   :header-rows: 1

   * - Corner
     - Figure
     - View
     - Database, signed off
     - Database, no credit
   * - slow
     - setup, ``out_data[7]``
     - +1.361
     - +1.451
     - +1.311
   * - slow
     - hold, ``out_data[12]``
     - +1.616
     - +1.844
     - +1.544
   * - slow
     - ``clk`` to ``out_clk``, late / early
     - 6.870 / 6.216
     - 6.882 / 6.217
     -
   * - typical
     - setup, ``out_data[7]``
     - +3.002
     - +3.060
     - +2.970
   * - typical
     - hold, ``out_data[12]``
     - +0.785
     - +0.925
     - +0.737
   * - typical
     - ``clk`` to ``out_clk``, late / early
     - 4.291 / 3.883
     - 4.293 / 3.877
     -
   * - fast
     - setup, ``out_data[7]``
     - +3.896
     - +3.935
     - +3.874
   * - fast
     - hold, ``out_data[12]``
     - +0.360
     - +0.452
     - +0.326
   * - fast
     - ``clk`` to ``out_clk``, late / early
     - 3.028 / 2.740
     - 3.029 / 2.734
     -

Every corner printed PASS. The signed-off figures equal the command's own
output slack in this run (setup +1.451 ns at slow on ``out_data[7]``, hold
+0.452 ns at fast on ``out_data[12]``).

The fault case, the typical view as ``write_timing_model`` writes it, failed
as it must.

Mutants and the ``tool:`` row
-----------------------------

Mutant 15 (``config_strip`` reloaded every cycle) still survives. A fourth
bench round queued events that keep one strip, with a threshold write followed
at once by a read of another address. It caught the mutant only with ``clk``
at 12 ns, because at 10 ns a pending write is always accepted after one first
pass (at most 77 cycles), while the next SPI access changes the address 90
cycles after the write. The RTL leaves no way to chain first passes without
the gap that ``packer``'s ``lanes_free`` makes, and the pending row names that
cycle. The run was not added to the bench, since the interface gives ``clk``
at 10 ns only.

The bond pads' board pins were listed once more under ``[[timing.macro_pin]]``
on release 1.0's database, and the command refused them with the same message
(``runs/board_pins.rst``).

Verdict
-------

The command's summary is ``runs/release_1_1/signoff_summary.txt``. It reads in
part::

    OPEN  electrical   15 of 19 items passed, 133 s
    PASS  slack        39 of 39 items passed, 138 s
    PASS  clocks       16 of 16 items passed, 202 s
    OPEN  mutants      1 of 2 items passed, 806 s
    PASS  drc          3 of 3 items passed, 5122 s
    SIGNOFF OPEN hodonin_roc (not signed off): 26 passed; open: mutants, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The two open items are the rows of ``signoff/pending``: the bond pads' board
pins (a limit of the command, ``tool:``) and the mutants (25 of 30). The lock
line is left out of the excerpt; the clone had no lock beside it, so the
command did not compare one. The design is not signed off.

.. list-table:: Slack (ns), release 1.0 and release 1.1
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - func, slow
     - +0.597
     - +0.554
     - +0.164
     - +0.145
   * - func, typical
     - +2.495
     - +2.470
     - +0.130
     - +0.135
   * - func, fast
     - +3.530
     - +3.541
     - +0.073
     - +0.065
   * - shift, slow
     - +0.265
     - +0.524
     - +0.092
     - +0.049
   * - shift, typical
     - +3.776
     - +3.953
     - +0.117
     - +0.136
   * - shift, fast
     - +5.612
     - +5.745
     - +0.046
     - +0.065

The worst setup path at slow is again the scan input ``port1_data[1]`` into
the derandomizer's BIST capture under its 10 ns ``set_max_delay`` in ``func``
mode (``runs/release_1_1/func_setup_slow_worst.txt``), and ``spi_miso`` to the
tester in shift mode (``shift_setup_slow_worst.txt``), which gained 0.26 ns.
The worst hold path at fast runs inside the trigger queue, from
``event_header[43]`` to the packer's ``header_word[43]`` (+0.065 ns, in both
modes, ``func_hold_fast_worst.txt`` and ``shift_hold_fast_worst.txt``). The
least hold slack of the run is +0.049 ns in shift mode at slow, from the port
``port2_data[5]`` into its capture register (``shift_hold_slow_worst.txt``).

Other figures: 783,345 um2 of cells (52.2% utilization), wire 3.007 m,
clock-pin slew 74.3 ps at typical, worst port-register offset 0.730 ns,
DRC 0 counted, LVS 26 of 26, 31,095 logic cells, sustained trigger spacing 100
cycles and 13 cycles from the trigger pad to the first word.

Own checks
----------

``make signoff`` ran the own checks after the command, from 17:28 to 17:49
(``runs/release_1_1/own_checks.txt`` holds their result lines), and ended with
status 0. Every own check passed: the floorplan check on the stitched and on
the routed database, the scan shift through all eight chains of the stitched
and of the final netlist, the four-state simulation, the clock trunk rule and
the clock slew at every tree pin in both modes at every corner, the board-net
check in every mode and corner, the current density at 1.25 times the
workload, the I/O supply, the capture-mode hold (worst +0.081 ns at fast, core
to SPI, which was +0.046 in release 1.0), the pinout's supply-pad rule and the
timing views. Each fault case failed as it must.

The layout picture of this run's final database is ``runs/layout.png``. It is
drawn from the final DEF with the filler cells, the signal wires and the metal
fill left out, so it shows the macros, the logic cells, the pad ring with its
bond pads, the keep-out and the TopMetal1 and TopMetal2 straps.

What was not done
-----------------

* The SPI test clock's delay cells are still aimed with placement parasitics.
* The I/O supply check rests on the pad cells' abstract, as above.
* The views are checked on the output link only, and with OpenROAD's timer
  only.
* The mutants bar is not reached, and the bond pads' board pins stay under
  their ``tool:`` row.
