Second release run on the frozen outline
========================================

The second release run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone with an empty ``build/``, on 6 threads for the back end and 12 jobs for
the command, like the closure run of ``runs/closure.rst``. It carries three
changes made after the closure run:

* the tree stage's distant-sink groups (``runs/lockup_clock.rst``, commit
  ffb61e9), for the lockup latch's clock slew;
* the bond pad exit bars and the row fill (``runs/pad_fr.rst``, commit
  90f54e1), for the ``Pad.fR`` markers;
* the board-net slew check in ``make signoff`` with the electrical item's
  ``tool:`` row (``runs/board_pins.rst``, commit 1d04073).

How it ran
----------

The clone was taken at commit 1d04073 and the target started at 23:16. The
global route stage stopped at 00:09 with ``GRT-0116`` (global routing finished
with congestion) in the incremental route after its timing repair, although
its first full route had no overflow. Commit 2301305 changed only
``flow/global_route.tcl``: on that error the stage now routes every net again
from scratch and stops only if that route overflows too. The commit was pulled
into the clone and the same target started again at 00:23. The stamps, which
hash their inputs, left synthesis to the clock tree as built with 1d04073's
scripts, which 2301305 does not touch, and every stage from global route on
ran once with 2301305's. A clean checkout of that commit or any later one
therefore rebuilds this layout; commits after 2301305 change only files in
``doc/``, ``runs/``, ``signoff/pending`` and the README.

In the stage's log the incremental route reported ``GRT-0116`` and the full
route that followed ended with no overflow::

    incremental route after repair: GRT-0116
    ...
    full route after repair: no overflow

After the restart the back end took from 00:23 to 02:22: global route 43
minutes (its hold repair inserted 37 buffers; in the closure run the stage took 62
minutes, most of it in hold repair), detailed route 29, the ECO 29 and the
finish, stream, seal ring and fill 17. The command started at 02:22.

Verdict
-------

The command's summary is in ``runs/second_release/signoff_summary.txt`` (the
lock check had nothing to compare in the clone and read N/A; that line is
left out). It reads in part::

    OPEN  electrical   13 of 19 items passed, 79 s
            fail slew/func/slow_1p08V_125C: 22 pins over; worst IO_BOND_pad_out_data[10].u_pad.u_cell/pad 1.696 ns (at most 1) ...
            fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_readout_core.u_derandomizer.u_memory_high.u_macro/A_DIN[5] 0.421 ns (at most 0.38), u_readout_core.u_derandomizer.u_memory_high.u_macro/A_DIN[9] 0.4007 ns (at most 0.38)
    PASS  slack        39 of 39 items passed, 81 s
    FAIL  clocks       15 of 16 items passed, 119 s
            fail port_skew/shift/slow_1p08V_125C/clk: 1.366 ns (at most 1.2), u_spi_slave.address[0]$_DFFE_PN0P_/CLK at 1.661, mean 3.027; 4 of 71 port registers over
    OPEN  mutants      1 of 2 items passed, 668 s
    PASS  lvs          26 of 26 items passed, 1198 s

What the changes gave:

* **Lockup latch clock slew: fixed.** Every clock-pin slew item passes at
  the typical corner; the closure run had 298 ps on ``scan_chain7_lockup7``.
* **Pad.fR: see DRC below.**
* **Bond pad board pins:** the command still judges them and the ``tool:``
  row holds them open; the own board-net check stands in.

Two misses are new in this run, and neither was attempted in it:

* **Port-register skew in shift mode, 1.366 ns against 1.2.** Four SPI
  registers take their test-mode clock from the ``clk`` pad through a chain
  of repeaters and the SPI clock mux, past the core tree. Their clock arrives
  at 1.661 ns against a mean of 3.027 ns (closure run: 1.857 against 3.040,
  1.182 ns of skew; closure trial 1.211 ns). The buffers on that path are the
  same cells at the same places in both layouts (traced in both final
  databases). The clock path to ``u_spi_slave.address[0]``, read with each
  layout's extracted slow parasitics, differs in one net: the last repeater
  net before the mux's test input carries 0.30 pF in the closure run and 0.16 pF
  here, and the mux takes 0.44 ns there against 0.29 ns here. The closure run met
  the limit through that longer route alone. The fix is a delay on the mux's
  test input, built at the tree stage against the core tree's latency.
* **Two SRAM write-data pins over their slew limit, at every corner.**
  ``A_DIN[5]`` and ``A_DIN[9]`` of the derandomizer's upper macro read 0.70
  and 0.63 ns at slow (limit 0.60), 0.53 and 0.50 at typical (0.48), 0.421 and
  0.401 at fast (0.38). Each is driven by a repair buffer (``wire16915`` and
  ``wire19842``) below the macro, 557 and 721 um from the pin on its top edge,
  and the routed nets carry 0.42 and 0.32 pF of wire. The ECO's repair left
  them (its log: ``open after the ECO: setup 0 hold 0 electrical 23``). The
  pin-edge repeaters of the tree stage serve only the address and BIST control
  pins; the write data needs them too. They fall in the electrical items that
  the ``tool:`` row holds open, so the command reads OPEN there; the row names
  them, and the own board-net check fails on them.

The pending rows for these two misses were added after the run. With them,
``signoff run --only electrical,clocks`` on the same database (in a clone of
the commit that adds them, with ``build/`` linked to this run's) gave::

    OPEN  electrical   13 of 19 items passed, 80 s
    OPEN  clocks       15 of 16 items passed, 122 s

Figures
-------

.. list-table:: Slack (ns), closure run and this run
   :header-rows: 1

   * - Mode, corner
     - Setup, closure run
     - Setup, this run
     - Hold, closure run
     - Hold, this run
   * - func, slow
     - +0.641
     - +0.517
     - +0.181
     - +0.144
   * - func, typical
     - +2.516
     - +2.454
     - +0.094
     - +0.123
   * - func, fast
     - +3.517
     - +3.532
     - +0.044
     - +0.065
   * - shift, slow
     - +1.052
     - +1.403
     - +0.181
     - +0.057
   * - shift, typical
     - +4.330
     - +4.554
     - +0.094
     - +0.123
   * - shift, fast
     - +6.039
     - +6.198
     - +0.044
     - +0.065

The worst setup path at the slow corner is again the scan input
``port1_data[1]`` to the derandomizer's BIST capture under its 10 ns
``set_max_delay`` (``runs/second_release/func_setup_slow_worst.txt``), and the
worst hold path at the fast corner runs inside the trigger queue, from
``intake_number[10]`` to ``entries[162]``
(``runs/second_release/func_hold_fast_worst.txt``).

Own checks
----------

``make signoff`` ran the own checks after the command
(``runs/second_release/own_checks.txt`` holds their result lines; a fault
case is the second run of each check and must fail). The target ended at
03:41 with status 2, from the command's verdict and from the board-net check.
Passed: the floorplan check on the stitched and on the routed database
(utilization 52.3% against 52.0 +- 1.0), the TopMetal2 spacing, the scan shift
through all eight chains of the stitched and of the final netlist, the
four-state simulation, the clock trunk rule and the clock slew at every tree
pin in both modes at every corner (worst 0.391 ns at slow against 0.5), the
capture-mode hold (worst +0.121 ns at fast), the current density at 1.25
times the workload (no item over 60% of the DC limit), and the pinout's
supply-pad rule. Failed: the board-net slew check, on the two SRAM pins above
at every mode and corner; it passed all 20 board nets. Each fault case failed
as it must.

The layout picture of this run's final database was ``runs/layout.png`` until
the third release run replaced it.

Both misses found here were fixed at the tree stage and rebuilt in the third
release run (``runs/third_release.rst``), which also holds the README's
figures, ``runs/layout.png`` and ``runs/signoff.csv`` now.
