ECO 2 trials
============

ECO 2 mends two faults of release 1.2 (``eco/eco2_rtl.patch``): a trigger
accepted in the cycle in which a BIST ends was not flagged ``unwritten`` and
carried the test's background, and a link reset whose request met the
word-ready strobe wrote zeros at address 0 of every latency macro. It also
resets the bin count's load register with the count. These trials ran the
ECO stage (``flow/eco2.mk``, ``flow/eco_patch.tcl``) on release 1.2's
database, rebuilt on this machine from commit ea3b376 onwards in the working
folder: the frozen flow and ECO 1's stage, which gave release 1.2's figures
again (frozen slack unchanged, ECO 1 with 2 cells added, 1 removed, 8 nets
rerouted and -19.65 um of wire). None of them is a release.

Bench
-----

Both new runs are chained behind short runs, because the bench takes twelve
runs at most. Through ``signoff run --only design,bench``:

.. list-table::
   :header-rows: 1

   * - Sources
     - Run
     - Result
   * - release 1.2's RTL (``rtl/`` and ``eco/rtl.patch``), ECO 2 bench
     - ``test_mode`` then ``bist_end_triggers`` (108,780 cycles)
     - ``BENCH FAIL 4 errors``: ``event 13: window start 103 was never
       written since reset or BIST (first 0), no unwritten flag``, and its
       samples 0 where 24 words were expected; the same at the third BIST
   * - release 1.2's RTL, ECO 2 bench
     - ``overlap_busy`` then ``link_reset_bin0`` (78,443 cycles)
     - ``BENCH FAIL 6 errors``, all in the repetition whose request meets
       the strobe: six events over bin 0 with zero sample words, four of
       them with wrong summaries
   * - both patches
     - all twelve runs
     - ``PASS bench 17 of 17 items passed``

``bist_end_triggers`` sends a trigger every second ``link_clk`` cycle across
the end of three BISTs taken on a buffer written for more than 330 bins, at
``link_clk`` periods of 9.97 ns (twice, one cycle apart) and 9.90 ns. On the
released RTL the first and the third hit the cycle in which ``bist_active``
falls. ``link_reset_bin0`` queues seven events, the last over bins 1006 to
13, and writes ``LINK_RESET`` with its 24th ``spi_sclk`` edge one ``clk``
period later in each of eight laps of the bin count, so the request meets
each cycle of a bin.

No run fails without the ``timebin_counter`` hunk: a count split between
``bin`` and ``bin + 1`` needs a reset inside a flop's setup window, which the
simulation does not model. ``scripts/check_link_reset.py`` shows that hunk
instead. On release 1.2's RTL it names seven registers, among them the bin
count, which samples ``hold_load``, and the write capture, which samples the
held words and bin while its enable comes from a reset released two edges
after the request. It passes the patched RTL with none.

Cones
-----

A flat resynthesis of both patches differs from the frozen synthesis at 14
endpoints: ECO 1's register, the three reset pins and the ten next-state
inputs of the written-bin count. Copying the ten cones, as for ECO 1, placed
39 new cells. ``scripts/eco_cones.py --rectify`` instead looks for one
register output of the frozen cones that a two-input gate of it and another
register output can replace inside the changed cones only, and simulates
every endpoint that the change reaches. It found ``bist_finished`` replaced
by ``bist_finished | bist_active`` on ten pins and its complement on one: 2
cells, and no other endpoint changed. The reset pins move to existing nets.

Stage
-----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - gates fed by the registers ``bist_finished`` and ``bist_active``
     - the gates landed between the registers and their loads, 500 um apart;
       ``bist_finished`` was routed again over 1,113 um and needed an
       antenna diode, so 3 cells were added
   * - a nand2 and an and2 fed by the inverters of both registers beside the
       loads
     - 2 router markers, Metal2 shorts between the held
       ``u_readout_core.u_trigger_queue.entries[247]`` and an input net of
       the and2
   * - the same with that net routed with the patch (``ECO2_RELEASE``)
     - 0 router markers, no antenna violation, 2 cells added, 0 removed, 14
       nets rerouted, 171 s at 3 threads
   * - the nand2 twice, five loads each, and a check of every rerouted net's
       area with the router's own checker after the route
     - 2 more held nets at the new pins (``net17519``, ``_21769_``, Metal2
       shorts, after 64 router passes); with them released, 0 router
       markers, 0 checker markers, 3 cells added, 0 removed, 17 nets
       rerouted, 8 minutes at 3 threads

The paths through the patch met their margins on the start parasitics, so
the stage repaired nothing. On the ECO's own parasitics, one mode and corner
a session (``make eco2-patch-paths``), the worst paths through the patch of
the third attempt read:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``func`` slow
     - +6.657
     - +0.957
   * - ``func`` fast
     - +8.571
     - +0.326
   * - ``shift`` slow
     - +7.831
     - +1.499
   * - ``shift`` fast
     - +9.205
     - +0.545

The patch adds no flop, so the scan chains are unchanged.

Command on the third attempt
----------------------------

``make signoff-eco2`` ran the command on the third attempt's layout:
``SIGNOFF FAIL``, 26 checks passed, among them frozen (8 of 8, with the
registers of the patch under ``except``), goals (11 of 11), equiv, rtl,
gatesim (24 of 24 on both netlists), bench (17 of 17), crossings (10 of 10),
slack (39 of 39), lvs (26 of 26), power, ir and antenna. It failed:

* electrical: the nand2 ``eco2_1`` drove 10 pins against the kit's fanout
  limit of 8, in both modes at every corner, besides the bond pads' board
  pins of the ``tool:`` row;
* routing and drc: one Metal2 spacing miss (M2.b, 0.21 um) between the
  rerouted ``_04028_`` and the held ``net15981`` at (1053.18, 1902.78) um,
  which the router had not marked;
* record: no row of this level in ``runs/signoff.csv``, since the run was
  not recorded.

The own checks of ``make signoff-eco2`` ran on the same layout, after the
command, and every one passed, each fault case failing as it must: floorplan,
scan shift through the 8 chains, clock tree and clock slew, board-net slew,
power with electromigration and the I/O supply, the views at slow, typical
and fast with their check, the pinout against release 1.2's database, both
new runs failing on release 1.2's RTL, the link reset check on both RTLs, and
the timing tables of the start and the ECO database. The scan-capture hold
check was not run.

Mutants stayed open at 25 of 30. Slack equalled release 1.2's at every mode
and corner but one: ``shift`` hold at the slow corner read +0.038 ns (port
``port2_data[5]`` into its capture register), against +0.049 ns in release
1.2; the flow's own timing of the start database, one mode and corner a
session, read +0.049 ns there and of the ECO database +0.038 ns, so the
change comes with the ECO's rerouted nets. The path was not read further.

Routing after the third attempt
-------------------------------

The fourth attempt (the nand2 twice) ran the command as well, stopped during
DRC: electrical was open on the ``tool:`` items alone, so the fanout limit
held, and frozen (8 of 8), equiv, gatesim (24 of 24), slack (39 of 39), lvs
(26 of 26) and the rest passed, but routing found two Metal2 spacing misses,
``_21769_`` to ``_21772_`` and ``eco2_net_3`` to ``net15980``, again without
a router marker. A check in a session of its own on the written database
(``flow/eco_check.tcl``, the router's checker over every rerouted net's
area) finds both, and it now runs after each ECO stage; on ECO 1's database
it finds none on the 8 rerouted nets.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - fourth attempt with ``net15980`` and ``_21772_`` released as well
     - 2 router markers after 64 passes, Metal2 spacing of the released
       ``net15980`` to ``net17984`` and of ``_21772_`` to
       ``u_readout_core.u_read_arbiter.write_bin[9]``
   * - no named nets, every signal net within 1 um of a new cell released
       (``ECO_WINDOW``, 17 nets)
     - 3 Metal2 spacing violations left by the router after 20 passes
       (outcome below)

Each net released to clear a marker was routed anew and met another held
wire.

Cause and the sixth attempt
---------------------------

No existing buffer of ``bist_finished`` feeds only mended pins: each of the
three buffered nets that carry the mended pins also feeds pins that keep
``bist_finished`` (``_54754_``, ``_64483_``, ``_64485_``, ``_64487_`` and a
further buffer), so moving the gates' outputs up the buffer tree would move as
many pins back. That way was left.

The third attempt's miss reads, in the DEF that the command wrote, between the
rerouted ``_04028_`` (Metal2 ending at y 1902.70 um) and a rectangle patch of
the held ``net15981``, ``Metal2 ( 1053120 1903440 ) RECT ( -100 -570 100 0 )``,
a minimum-area fill that the router had added under its via to
``place15982``. The stage copies each held wire into special wiring for the
route by walking the wire's paths, and that walk returns segments and vias
but no rectangle patches: the router and its checker never saw them. The
stage now adds each patch from the wire's raw entries (offsets) and its
decoder (point and layer), and stops if the two counts differ.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - sixth: the fourth attempt's gates (nand2 twice and an and2), with only
       the three nets that the router names at new pins released
       (``entries[247]``, ``net17519``, ``_21769_``) and the patches held
     - 0 router markers; ``flow/eco_check.tcl``: 17 rerouted nets, 0 markers
       on them (25 among held nets alone); 3 cells added, 0 removed; 265 s
       at 3 threads (``build/eco2d``, 2026-12-27)
   * - ECO 1 rebuilt with the same change (``build/eco1r``)
     - the same DEF as before, but for its date: 8 nets rerouted, 0 markers

On the sixth attempt's layout the command ran ``--only
routing,frozen,goals,electrical`` at 4 jobs (``build/eco2d/signoff_part``):
routing passed (6 of 6), frozen passed (8 of 8), electrical was open on the
bond pads' board pins of the ``tool:`` row alone (15 of 19, fanout met), and
the five goals of the patch passed, while the four goals that rest on figures
of checks outside the run (bench, die area) could not be judged and made
``goals`` an error, as a partial run must.
Then ``--only drc,antenna`` on the sixth attempt's sealed and filled GDS
(``build/eco2d/signoff_drc``, 4 jobs beside other runs): drc passed (3 of 3,
4,177 s) and antenna passed (1 of 1). The stage of this attempt is the one
that release 1.3's run repeats from a clean checkout.

Picture and excerpts
--------------------

``runs/eco2_layout.png`` is now drawn from release 1.3's run
(``runs/eco2.rst``); the third attempt's picture, a 61 um window around its
two new cells, is in the history at commit 8361b36. Excerpts in ``runs/eco2_trials/``:
the third attempt's command summary, its paths through the patch, the cone
report of the fourth, the markers of the fourth and fifth, the link reset
check on release 1.2's RTL, and the sixth attempt's two partial command runs
(``command_sixth_attempt.txt``).
