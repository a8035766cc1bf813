Release 1.3
===========

Release 1.3 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 10c2f8b with an empty ``build/``, on 2026-12-27 from 13:31 to 17:08,
with no restart and no commit taken in. It rebuilt the frozen design, ran
ECO 1 (``runs/eco1.rst``) on its final database, and ran ECO 2
(``runs/eco2.rst``) on ECO 1's. The clone lay beside the project's lock, so
the command's ``lock`` item compared it (PASS at both levels). Until 15:05 a
CI run of the same commit (13:40 to 13:54) and partial command runs on the
ECO 2 trial layout (4 jobs, ``runs/eco2_trials.rst``) shared the machine.

.. list-table:: Times
   :header-rows: 1

   * - Step
     - Threads or jobs
     - From, to
   * - frozen design, synthesis to the sealed and filled GDS
     - 6 in the back end
     - 13:31 to 15:44 (133 minutes)
   * - frozen design, ``signoff run signoff/hodonin_roc.toml``
     - 6 jobs
     - 15:44 to 16:52 (68 minutes, 4,052 s of it in the DRC decks)
   * - frozen design, own checks and views
     - up to 4
     - 16:52 to 17:06
   * - ECO 1: patched sources, synthesis, stage
     - 3
     - 15:27 to 15:30 (stage 123 s)
   * - ECO 1: stream, seal ring, metal fill
     - 3
     - 15:30 to 16:03
   * - ECO 2: patched sources, synthesis, cones, stage and its check
     - 3
     - 15:30 to 15:36 (stage 218 s)
   * - ECO 2: stream, seal ring, metal fill, paths through the patch
     - 3
     - 15:36 to 15:54
   * - ECO 2: ``signoff run signoff/hodonin_roc_eco2.toml``, own ``--out``
     - 8 jobs
     - 15:54 to 17:00 (3,984 s in the DRC decks)
   * - ECO 2: own checks, views, timing tables, beside its command
     - up to 4
     - 15:54 to 16:11
   * - scan-capture hold of the frozen design, then of ECO 2
     - 4
     - 17:06 to 17:08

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
     - SIGNOFF OPEN, 27 passed
     - electrical (``tool:``), mutants 25 of 30
   * - ``hodonin_roc_eco2``
     - SIGNOFF OPEN, 28 passed (``frozen`` 8 of 8 and 11 goals included)
     - electrical (``tool:``), mutants 25 of 30

These are the open items of release 1.2, no more. The summaries are
``runs/release_1_3/signoff_summary.txt`` and
``runs/release_1_3/eco2_signoff_summary.txt``; the own checks' summary lines
are in ``runs/release_1_3/own_checks.txt``; ``runs/signoff.csv`` holds the
recorded figures of both levels. The ECO 1 level's command was not run: its
layout is ECO 2's start and was built and streamed, and ``make
signoff-eco1`` runs its command on its own.

The frozen design and ECO 1
---------------------------

The frozen design rebuilt to release 1.2's figures: the command rewrote its
20 rows of ``runs/signoff.csv`` with the values that they held, its command
summary reads as release 1.2's but for the order and times of the checks, and
the own checks' floorplan, scan, clock, board-net, power, current density and
I/O supply lines equal release 1.2's. Its scan-capture hold reads +0.081 ns
at fast (core to SPI); release 1.2's excerpt kept only ECO 1's figure
(+0.080 ns), which ECO 2 reads again. ECO 1's stage wrote a DEF equal to the one of
the ECO 2 trials on this machine but for its date (2 cells added, 1 removed,
8 nets rerouted, 0 router markers), so ECO 2 started from release 1.2's
database.

ECO 2
-----

The stage added 3 cells, removed none, resized and moved none, and rerouted
17 nets, with 0 router markers and 0 markers of its own check on the rerouted
nets; its DEF equals that of the sixth trial attempt (``build/eco2d`` in
``runs/eco2_trials.rst``). Both new runs fail on release 1.2's RTL and pass on
the patched RTL and, in gate simulation, on the ECO netlist from four starts;
the link reset check passes on the patched RTL and fails on release 1.2's;
the command proves the ECO netlist equal to the resynthesized RTL with both
patches. Every slack equals the frozen design's to the digit shown but
``shift`` hold at slow, +0.038 ns against +0.049 ns, which
``runs/eco2.rst`` traces to a rerouted net beside a link clock repeater net.
Details, the picture of the changed area and what went unchecked are in
``runs/eco2.rst``; excerpts of the stage and of its timing are
``runs/release_1_3/eco2_stage.txt`` and ``runs/release_1_3/eco2_timing.txt``.

Hand-off views
--------------

``make signoff`` built the views of the frozen layout (``build/views``) and of
ECO 2's (``build/eco2/views``), and ``make views-check`` passed on each at
slow, typical and fast. ``make views`` builds both sets.

Not done in this run
--------------------

* The command was not run at level ``hodonin_roc_eco1``; release 1.2 signed
  that level off as far as the frozen design, and its layout is unchanged.
* The power report (``doc/power_figures.rst``) and the pinout
  (``doc/pinout.rst``) were not regenerated from this run; the ECO changes no
  pad, and the power figure at the workload reads 125.8 mW at both levels.
* The ECO 2 level's pending row in the release commit said that control
  mutants 95 and 101 survive; in this run 95 was proved equivalent and 101
  and 109 survived (18 of 20 caught). A later commit corrects the row's text;
  the item is open either way.
