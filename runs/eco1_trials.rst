ECO 1 trials
============

ECO 1 moves the read-ready reference of the SPI slave to the 8th edge of every
frame (``eco/rtl.patch``), so that a read frame cut between its 8th and 16th
edge no longer zeroes the next read. These trials built the ECO stage
(``flow/eco1.tcl``, ``flow/eco1.mk``) on routed release databases in build
folders of their own. None of them is a release, and ``make signoff`` does
not run the stage yet.

Bench
-----

The cut-frame run (``tests/cases/spi_cut_frames.cmd`` with ``eco/tb.patch``)
cuts read frames after 0 to 24 rising edges and inside the high phase of
edges 1 to 24, each followed by a read of ``ID`` and a write and read-back of
``LATENCY``. Through ``signoff run --only design,bench``:

.. list-table::
   :header-rows: 1

   * - Sources
     - Result
   * - frozen RTL, patched bench, cut-frame run
     - ``BENCH FAIL 40 errors`` (``ID reads 0000`` after cuts at 8 to 15 edges)
   * - patched RTL, all twelve runs with the cut-frame run chained behind ``resets``
     - ``PASS bench 17 of 17 items passed``

A Yosys equivalence of ``spi_slave`` (``make -f eco/eco.mk eco1-equiv``)
proved 61 of 62 next-state functions equal, and left ``ready_reference``
unproven, as the patch intends.

Incremental route
-----------------

The stage copies the changed register's cone into the database, locks every
start cell and routes only the touched nets. On release 1.0's database the
first two attempts let the detailed router see every net:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router markers
     - Sign-off routing
     - Nets changed
   * - trunk rule kept
     - 4,163, then 4,151 after two passes, at clock-buffer pins
     - FAIL, 222 Metal2 spacing violations and shorts
     - 809
   * - trunk rule lifted during the route
     - 0 after four passes (758 s)
     - FAIL, 41 clock nets open, Min_Area on clock nets
     - 823, about 796 of them clock trunk nets
   * - untouched nets held as special wiring
     - 0 after two passes (69 s)
     - PASS, 6 of 6
     - 7

The detailed router rewrites the wire of every regular net it reads, and
ignores the regular wires of a special net. The stage therefore copies every
untouched net's wire into special wiring, detaches its own wire and guides,
routes the patch, and puts the held nets back. A held net that blocks a new
pin stops the stage and is named, and ``ECO1_RELEASE`` routes it with the
patch.

On release 1.1's database
-------------------------

The stage ran on release 1.1's final database (commit 9affc8f) with the
final patch. The first route left 2 Metal2 spacing markers between the held
net ``_27290_`` and the rerouted ``_03981_``; with ``ECO1_RELEASE=_27290_``
it ended with 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, resized, moved
     - 2 (``eco1_1`` mux2, ``eco1_2`` nand2), 1 (``_61035_`` mux2), 0, 0
   * - nets rerouted
     - 8 in the stage, 9 counted by sign-off (goal at most 12)
   * - wire length
     - 3,006,681.3 to 3,006,661.6 um (-19.7 um)
   * - stage time at 3 threads
     - 184 s, then 24 min of metal fill
   * - worst slack, every mode and corner
     - unchanged within 4 ps

``signoff run signoff/hodonin_roc_eco1.toml`` without drc passed frozen
(8 of 8), equiv, placement, routing, antenna, slack (39 of 39), clocks, lvs
(26 of 26), bench (17 of 17), gatesim, power, ir and goals. It failed
electrical (the same 20 bond pad pins as the release), mutants (24 of 30:
mutant 9 and control mutant 95 were caught at the release level only through
the zeroed read that the ECO removes) and record (no row for the ECO level).
DRC was not run on the ECO's GDS, and no command run at this level has been
recorded.

Before release 1.2
------------------

Two trials ran in scratch folders before release 1.2's run, on release 1.1's
final database:

* ``make signoff-eco1`` of commit cb71f40 with the command limited to
  ``--only frozen,placement,equiv,goals``: the ECO stage gave the same 2
  cells added, 1 removed and 8 nets rerouted, frozen 8 of 8, placement and
  equiv passed, and goals stopped with an error because ``--only`` left out
  the bench that measures three of its figures; every own check on the ECO
  build then passed, and the ECO's scan-capture hold check passed after it.
  ``make views`` (both layouts), ``eco1-frozen-bench-fails`` and the timing
  tables were tried on the same folder afterwards and passed.
* ``signoff run signoff/hodonin_roc_eco1.toml --only mutants`` on the patched
  sources with the reads at ``spi_sclk`` periods of 100 to 109 ns: 25 of 30
  caught (mutant 9 caught, with 15 errors in the cut-frame run), against 24
  of 30 without those reads. A sweep of the frame start by 1 to 3 ns at the
  100 ns period caught mutant 9 only where ``spi_sclk`` edges met ``clk``
  edges, and not in the chained run, so it was not kept.

