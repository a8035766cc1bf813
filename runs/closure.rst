Closure on the frozen outline
=============================

The frozen outline (2268 um core, 3008 um die) was built twice. A closure
trial ran the back end from synthesis in a build folder of its own while the
scripts were finished, and the release run then ran ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone with an empty ``build/``, on 6
threads for the back end and 12 jobs for the command. This record covers
both. The release run here is the closure run, which was not released. The README's figures now come
from the third release run (``runs/third_release.rst``), and
``runs/layout.png`` and ``runs/signoff.csv`` are that run's; the excerpts in
``runs/closure/`` are the closure run's.

Changes since the full sign-off
-------------------------------

Each finding of the review of the second layout was fixed where it arose:

* parasitics: every stage after routing extracts as sign-off does, with the
  capacitance scaled by corner (``runs/parasitics_correlation.rst``), and the
  shift mode is repaired on the routed wires in a session of its own ahead of
  the ECO; the ECO margins come from the measured change between the routed
  and repaired databases (``runs/eco_margins.rst``);
* SRAM input slew: repeaters at each macro's pin edge, built before the tree
  and kept by every repair (``runs/sram_repeaters.rst``);
* capacitance: the lockup latches are placed beside the flop they feed, and
  the ECO estimates the nets that its repair creates (below);
* design limits: a 1.0 ns data and a 0.5 ns clock-path transition limit,
  derived in the specification, a buffer beside each clock pad, and a clock
  check that reads every clock-tree pin and fails without a limit;
* mutants: the bench checks the pad multiplexing in test mode
  (``runs/mutants.rst``);
* Pad.fR: ``runs/pad_fr.rst``;
* derandomizer position: ``runs/derandomizer_position.rst``.

The trial found two more faults, both fixed before the release run reached
the stage concerned:

* The tree builder clustered SRAM clock pins of macros up to 800 um apart on
  one leaf, and a derandomizer clock pin read 0.69 ns of slew at global route.
  Each macro's clock pins more than 200 um from their driver now get a buffer
  beside that macro. The release run was restarted with this change 40
  minutes in, before its tree stage.
* The ECO timed the nets that its own repair created with no wire at all,
  because reading the SPEF leaves no source of estimates: a drive-1 buffer
  900 um from a derandomizer data pin read 0.074 ns of slew and routed to
  2.37 ns. With ``est::set_parasitics_src placement`` the same buffer reads
  1.567 ns before routing, and the trial's repeated ECO left no slew or
  capacitance miss. This change reached the release clone (as a pull of the
  commit that makes it) while the release run was in detailed routing, so its
  shift-mode ECO and ECO ran with it. No stage before the ECO uses the two
  changed scripts.

Release run
-----------

The back end took from 18:42 to 21:27 on 6 threads (global route 62 minutes,
most of it in hold repair of the SRAM address pins; detailed route 42; ECO
35; fill 23), and the command 68 minutes with 12 jobs, 59 of them in the DRC
decks. Its layout picture was ``runs/layout.png`` until the second release run
replaced it with that run's. Its
summary is in ``runs/closure/signoff_summary.txt`` (the lock check had nothing
to compare in the clone and read N/A; that line is left out), and reads in
part::

    FAIL  electrical   15 of 19 items passed, 76 s
            fail slew/func/slow_1p08V_125C: 20 pins over; worst IO_BOND_pad_out_data[10].u_pad.u_cell/pad 1.696 ns (at most 1)
    PASS  slack        39 of 39 items passed, 78 s
    OPEN  clocks       14 of 16 items passed, 114 s
            fail slew/func/typ_1p20V_25C: 298.08 ps (at most 150), scan_chain7_lockup7/GATE_N; 1 of 6086 pins over
    OPEN  mutants      1 of 2 items passed, 667 s
    PASS  lvs          26 of 26 items passed, 1197 s
    PASS  drc          3 of 3 items passed, 3558 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL hodonin_roc (not signed off): 25 passed; failed: electrical; open: mutants, clocks

The pending list of the run held rows for mutants and clocks. The electrical
miss was not expected: the closure trial showed the same 20 pins, but they were
taken for an effect of its pad-exit bars until the release run failed on them
without bars. They are the board-side pins of the output bond pads, on the
board net of each pad, where the SDC's design-wide 1.0 ns data limit applies
and the sign-off configuration cannot list them (the command takes only macro
and pad pins under ``[[timing.macro_pin]]``). No core, SRAM or clock pin is
over any limit. The row was added after the run, and
``signoff run --only electrical,clocks`` on the same database then gave::

    OPEN  electrical   15 of 19 items passed, 66 s
    OPEN  clocks       14 of 16 items passed, 104 s

.. list-table:: Slack (ns), second layout (full sign-off) and release run
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - +0.762
     - +0.641
     - +0.008
     - +0.181
   * - func, typical
     - +2.471
     - +2.516
     - -0.016
     - +0.094
   * - func, fast
     - +3.325
     - +3.517
     - -0.020
     - +0.044
   * - shift, slow
     - +0.506
     - +1.052
     - -0.035
     - +0.181
   * - shift, typical
     - not recorded
     - +4.330
     - -0.016
     - +0.094
   * - shift, fast
     - not recorded
     - +6.039
     - -0.020
     - +0.044

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Second layout
     - Release run
   * - SRAM and core pins over their slew limit, slow
     - 18
     - 0
   * - pins over their capacitance limit, slow
     - 4 (worst 316 fF)
     - 0
   * - bond-pad board pins over the 1.0 ns data limit
     - not limited
     - 20 (1.696 ns)
   * - clock pins over 150 ps at typical
     - 0
     - 1 (298 ps, a lockup latch)
   * - port-register skew, worst
     - 0.92 ns
     - 1.182 ns (limit 1.2 in shift)
   * - die, core, utilization
     - 2980 um, 2240 um, 53.3%
     - 3008 um, 2268 um, 52.3%
   * - cell area, placed cells
     - 767,370 um2
     - 785,111 um2, 47,885 cells
   * - power, IR drop VDD
     - 90.38 mW, 0.30%
     - 90.87 mW, 0.28%

The worst setup path at the slow corner is the scan input ``port1_data[1]``
to the derandomizer's BIST capture under its 10 ns ``set_max_delay``
(``runs/closure/func_setup_slow_worst.txt``), and the worst hold path at the
fast corner runs inside the trigger queue, from ``intake_number[9]`` to
``entries[161]`` (``runs/closure/func_hold_fast_worst.txt``).

The own checks (``runs/closure/own_checks.txt``) ran on the same database
while the command ran, and ``make signoff`` ran them again after it, with the
same results; the whole target took 237 minutes and ended with status 1 from
the command's verdict alone. All pass: the floorplan check on the stitched and on the routed database
(utilization 52.3% against 52.0 +- 1.0), the TopMetal2 spacing, the scan
shift through all eight chains of the stitched and of the final netlist, the
four-state simulation, the clock trunk rule and the clock slew at every tree
pin in both modes at every corner (worst 0.483 ns at slow against 0.5), the
capture-mode hold (worst +0.110 ns at fast), the IR run and the current
density at 1.25 times the workload (no item over 60% of the DC limit), and the
pinout's supply-pad rule. Each fault case failed as it must.

Left open
---------

The next run on the frozen outline is ``runs/second_release.rst``, which
took up the first two items below and records what they gave; the one after
it, ``runs/third_release.rst``, fixed the two design misses that the second
found.


* electrical, the bond pads' board pins: the data limit has to stop at the
  board nets. Not attempted in this run.
* clocks, one lockup latch: it was moved beside the flop that it feeds to take
  the 316 fF off its output, which put it on another clock branch than its
  own clock. A buffer on its output, with the latch beside the flop ahead, or
  a clock buffer beside it, is the next step. Not attempted.
* mutants: three rounds of bench work, 25 of 30.
* the timing models of ``make views`` give the ``out_clk`` arcs a falling-edge
  arc with a negative delay and a rising-edge fall delay that matches no path,
  so the forwarded clock's timing cannot be taken from them.
