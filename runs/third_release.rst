Third release run on the frozen outline
=======================================

The third release run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of commit 456e655 with an empty ``build/``, on 6 threads for the back
end and 12 jobs for the command, as in the two runs before it. It carries the
fixes for the two design misses that the second release run found
(``runs/second_release.rst``); both are in commit 456e655 and both act at the
tree stage.

Class: clocks, port-register skew in shift mode
-----------------------------------------------

The command's own line in the second release run::

    fail port_skew/shift/slow_1p08V_125C/clk: 1.366 ns (at most 1.2), u_spi_slave.address[0]$_DFFE_PN0P_/CLK at 1.661, mean 3.027; 4 of 71 port registers over

Cause: in test mode the SPI registers take ``clk`` from its pad through a
chain of repeaters into the SPI clock mux's test input, past the core tree,
so their clock arrived about 1.4 ns before the mean of all ``clk`` sinks.
The closure run met the limit only through a longer route on the last repeater net
(``runs/second_release.rst``).

Fix (``flow/spi_test_clock.tcl``, sourced by the shift-mode repair of the tree
stage): delay cells (``sg13g2_dlygate4sd3_1``) are put in front of the mux's
test input one at a time, while each brings the centre of the SPI registers'
arrivals nearer the mean arrival of all ``clk`` sinks, read in shift mode at
the slow corner with placement parasitics. A cell that would leave the centre
farther from the mean is taken out again. The stage's log in this run::

    SPI test clock: 6110 sinks, mean 3.438 ns; 54 SPI sinks 1.850 to 2.603 ns, centre 2.226
    SPI test clock: 6110 sinks, mean 3.444 ns; 54 SPI sinks 2.457 to 3.247 ns, centre 2.852
    SPI test clock: 6110 sinks, mean 3.449 ns; 54 SPI sinks 3.048 to 3.872 ns, centre 3.460
    SPI test clock: 2 delay cells, centre of the SPI registers 0.011 ns from the mean

On the routed database (``route.odb`` with its slow extraction, read by a
scratch script with the stage's own procedures) the mean was 3.165 ns and the
SPI registers 3.180 to 4.011 ns: placement parasitics overstate the core
tree's latency more than the delay cells', so the SPI registers end about
0.4 ns later than aimed.

.. list-table:: Worst port-register offset from the mean, shift mode (ns; limit 1.2)
   :header-rows: 1

   * - Corner
     - Second release run
     - This run
   * - slow
     - 1.366 (``u_spi_slave.address[0]``, early)
     - 0.871 (``u_write_capture.write_bin[8]``, late)
   * - typical
     - 0.880 (``u_spi_slave.address[0]``)
     - 0.551 (``u_write_capture.write_bin[8]``)
   * - fast
     - 0.598 (``u_spi_slave.address[0]``)
     - 0.375 (``u_write_capture.write_bin[8]``)

The SPI port registers now lie from -0.01 to +0.78 ns of the mean at slow
(second release run: -1.37 to -0.65). The figures are read from the command's
per-corner sink arrivals and port-register lists of each run. In ``func``
mode nothing changed: the mux's test input is not selected there.

What it cost: the SPI registers' later clock moved three test-mode paths.

* ``spi_miso`` in shift mode, launched on the falling edge against the
  tester's 10 ns output budget: setup +0.265 ns at slow, which is now the
  worst shift setup slack (second release run: +1.403 ns on another path).
  The path is ``runs/third_release/shift_setup_slow_worst.txt``.
* core to SPI registers, shift mode at fast: hold +0.046 ns from
  ``u_spi_bridge.read_holding[13]`` to ``u_spi_slave.shift_out[13]``, the
  worst hold slack of the run (``runs/third_release/shift_hold_fast_worst.txt``).
* the same path in capture mode (own check ``make capture-timing``): core to
  SPI hold +0.046 ns at fast, against +0.652 ns in the second release run.

All three are met. They are the least margin left in the test modes, and a
later layout can lose them: aiming the delay from the routed figures, or
aiming the centre somewhat early, would give them back part of the margin.
Not tried.

Class: electrical, SRAM input slew
----------------------------------

The command's own line in the second release run::

    fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_readout_core.u_derandomizer.u_memory_high.u_macro/A_DIN[5] 0.421 ns (at most 0.38), u_readout_core.u_derandomizer.u_memory_high.u_macro/A_DIN[9] 0.4007 ns (at most 0.38)

Cause: two write-data pins of the derandomizer's upper macro were driven by
repair buffers 557 and 721 um away; the tree stage's pin-edge repeaters served
only the address and BIST control pins.

Fix (``flow/macro_repeaters.tcl``): a write-data net (``A_DIN``, ``B_DIN``
and their BIST inputs) gets a repeater at the macro's pin edge where its
driver is placed more than 100 um from the pin. The stage's log::

    sram input repeaters: 387, of them on write data: 100

.. list-table:: Slew at the two pins and the worst SRAM input (ns)
   :header-rows: 1

   * - Corner
     - ``A_DIN[5]``, ``A_DIN[9]``, second release run
     - Same pins, this run
     - Worst SRAM input, this run
     - Macro limit
   * - slow
     - 0.70, 0.63
     - 0.074, 0.077
     - 0.438 (``u_derandomizer.u_memory_high`` ``A_BIST_DIN[0]``)
     - 0.60
   * - fast
     - 0.421, 0.401
     - 0.033, 0.034
     - 0.156 (same pin)
     - 0.38

This run's figures are from a scratch script on the final database with the
final extraction of each corner (``final.slow.spef``, ``final.fast.spef``), one
corner loaded at a time; the second release run's are the command's and the
own board-net check's. The typical corner was not read by the script; the
command's typical slew items list only the bond pad pins. In this run the
command's electrical items at slow and typical fail on the 20 bond pad pins
alone (the ``tool:`` row), the fast items pass, and the own board-net check
passes in every mode and corner.

Verdict
-------

The command's summary is ``runs/third_release/signoff_summary.txt`` (the lock
line left out). It reads in part::

    OPEN  electrical   15 of 19 items passed, 139 s
            fail slew/func/slow_1p08V_125C: 20 pins over; worst IO_BOND_pad_out_data[10].u_pad.u_cell/pad 1.696 ns (at most 1) ...
    PASS  slack        39 of 39 items passed, 143 s
    FAIL  clocks       16 of 17 items passed, 209 s
            fail pending/port_skew/shift/*: nothing fails under the pending row hodonin_roc:clocks:port_skew/shift/*: remove the row
    OPEN  mutants      1 of 2 items passed, 857 s
    PASS  drc          3 of 3 items passed, 5477 s
    SIGNOFF FAIL hodonin_roc (not signed off): 25 passed; failed: clocks; open: mutants, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The one failure is the pending row for the port skew, which no longer matched
a miss. The row was removed (commit 352d476, which changes only
``signoff/pending``, and also drops the write-data pins from the electrical
row's text), and the command was run again in full on this run's databases;
see "Verdict at the final commit" below.

Figures
-------

.. list-table:: Slack (ns), second release run and this run
   :header-rows: 1

   * - Mode, corner
     - Setup, second release
     - Setup, this run
     - Hold, second release
     - Hold, this run
   * - func, slow
     - +0.517
     - +0.597
     - +0.144
     - +0.164
   * - func, typical
     - +2.454
     - +2.495
     - +0.123
     - +0.130
   * - func, fast
     - +3.532
     - +3.530
     - +0.065
     - +0.073
   * - shift, slow
     - +1.403
     - +0.265
     - +0.057
     - +0.092
   * - shift, typical
     - +4.554
     - +3.776
     - +0.123
     - +0.117
   * - shift, fast
     - +6.198
     - +5.612
     - +0.065
     - +0.046

The worst setup path at the slow corner in ``func`` mode is again the scan
input ``port1_data[1]`` into the derandomizer's BIST capture under its 10 ns
``set_max_delay`` (``runs/third_release/func_setup_slow_worst.txt``); over both
modes it is ``spi_miso`` in shift mode, above. The worst hold path at the fast
corner in ``func`` mode runs inside the trigger queue, from ``intake_bin[5]``
(``runs/third_release/func_hold_fast_worst.txt``, +0.073 ns); over both modes
it is the core-to-SPI path in shift mode, above.

Other figures of this run: 784,759 um2 of cells (52.2% utilization against
52.0 +- 1.0), wire 2.991 m, power 90.85 mW at the workload, static drop 0.28%
of VDD, worst clock-pin slew 91.7 ps at typical, DRC 0 counted, LVS 26 of 26.

Verdict at the final commit
---------------------------

After commit 352d476 took the stale row out of ``signoff/pending``, the
command ran again in full, in a clone of that commit whose ``build/`` linked
the release run's ``backend``, ``flow`` and ``scan`` folders, with a
``build/signoff`` of its own: ``signoff run signoff/hodonin_roc.toml -j 12
--record``, from 07:48 to 09:19. Its summary is
``runs/third_release/signoff_final_commit.txt``; it reads in part::

    OPEN  electrical   15 of 19 items passed, 125 s
    PASS  clocks       16 of 16 items passed, 184 s
    OPEN  mutants      1 of 2 items passed, 860 s
    PASS  drc          3 of 3 items passed, 5453 s
    SIGNOFF OPEN hodonin_roc (not signed off): 26 passed; open: mutants, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is recorded from this run; its figures equal the release
run's. The two open items are the ``tool:`` row of the bond pads' board pins
and the mutants row. The design is not signed off.

Own checks
----------

``make signoff`` ran the own checks after the command
(``runs/third_release/own_checks.txt`` holds their result lines; a fault case
is the second run of each check and must fail). The target ended at 08:08
with status 2, from the command's verdict alone. Every own check passed: the
floorplan check on the stitched and on the routed database, the TopMetal2
spacing, the scan shift through all eight chains of the stitched and of the
final netlist, the four-state simulation, the clock trunk rule and the clock
slew at every tree pin in both modes at every corner (worst 0.411 ns at slow
against 0.5), the board-net check in every mode and corner, the capture-mode
hold (worst +0.046 ns at fast, core to SPI), the current density at 1.25
times the workload, and the pinout's supply-pad rule. Each fault case failed
as it must.

The layout picture of this run's final database is ``runs/layout.png``.
