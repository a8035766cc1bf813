Release 1.2
===========

Release 1.2 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 7e1ae3a with an empty ``build/``, on 2026-12-26 from 18:58 to 00:12
the next day, with no restart and no commit taken in. It rebuilt the frozen
design and ran ECO 1 (``runs/eco1.rst``) on its final database. The clone lay
beside the project's lock, so the command's ``lock`` item compared it (PASS at
both levels).

A first start of the same target, at commit cb71f40, was stopped after 12
minutes during scan stitching, before any result: that commit lacked the ECO
level's goals from the patch's difference and the reads at other
``spi_sclk`` periods. Nothing of it was reused.

.. list-table:: Times
   :header-rows: 1

   * - Step
     - Threads or jobs
     - From, to
   * - frozen design, synthesis to the sealed and filled GDS
     - 6 in the back end
     - 18:58 to 21:45 (167 minutes; the ECO trial checks and a CI run shared the machine until 19:50)
   * - frozen design, ``signoff run signoff/hodonin_roc.toml``
     - 8 jobs
     - 21:45 to 23:22 (97 minutes, 5,805 s of it in the DRC decks)
   * - frozen design, own checks and views
     - up to 4
     - 23:22 to 23:46
   * - ECO 1: patched sources, synthesis, stage
     - 3
     - 21:45 to 21:51 (stage 220 s)
   * - ECO 1: stream, seal ring, metal fill
     - 3
     - 21:51 to 22:19
   * - ECO 1: ``signoff run signoff/hodonin_roc_eco1.toml``, own ``--out``
     - 6 jobs
     - 22:19 to 23:55 (5,568 s in the DRC decks)
   * - ECO 1: own checks, views, timing tables, then the ECO's scan-capture hold
     - up to 4
     - 23:55 to 00:12

``make signoff`` ended with status 0: both command runs ended SIGNOFF OPEN,
every own check passed, and every fault case failed as it must.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Open
   * - ``hodonin_roc``
     - SIGNOFF OPEN, 27 passed (``lock`` now compared)
     - electrical (``tool:``), mutants 25 of 30
   * - ``hodonin_roc_eco1``
     - SIGNOFF OPEN, 28 passed (``frozen`` 8 of 8 and 11 goals included)
     - electrical (``tool:``), mutants 25 of 30

The summaries are ``runs/release_1_2/signoff_summary.txt`` and
``runs/release_1_2/eco1_signoff_summary.txt``; the own checks' summary lines
are in ``runs/release_1_2/own_checks.txt``; ``runs/signoff.csv`` holds both
levels' recorded figures.

The frozen design
-----------------

The frozen design rebuilt to release 1.1's figures in every recorded item
(``runs/release_1_1.rst``): the same slack in every mode and corner, 783,345
um2 of cells, 3,006,681 um of wire, 328,299 vias, 125.836 mW, 0 DRC markers,
LVS 26 of 26, clock-pin slew 74.3 ps and port skew 0.730 ns. Its commits since
release 1.1 touch no input of the layout.

ECO 1
-----

The stage added 2 cells, removed 1, resized and moved none, and rerouted 8
nets (9 by the command's count), for -19.65 um of wire; every slack, power,
drop and density figure is within the last digit of the frozen design's.
The cut-frame run fails on the frozen RTL (40 errors) and passes on the
patched RTL and bench (17 of 17), every run of the bench, BIST, the
workload and the cut-frame run included, passes on the ECO netlist in gate
simulation (24 of 24), the command proves the ECO netlist
equal to the resynthesized patched RTL, all eight scan chains shift through
the ECO netlist (5,827 flops), and the pinout check reads the ECO database's
pinout as the frozen one's. Details, the picture of the changed area and what
went unchecked are in ``runs/eco1.rst``.

Hand-off views
--------------

``make signoff`` built the views of both layouts (``build/views`` and
``build/eco1/views``), and ``make views-check`` passed on each at slow,
typical and fast. ``make views`` now builds both sets.

Not done in this run
--------------------

* The ECO level's pending row in the release commit still named 24 of 30
  mutants, the trial's figure; the command measured 25 of 30, and a later
  commit corrects the row's text. The item is open either way.
* The power report (``doc/power_figures.rst``) and the pinout
  (``doc/pinout.rst``) were not regenerated from this run; the frozen
  design's figures are those of release 1.1, from which they were made.
