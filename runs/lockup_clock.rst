Clock slew at a lockup latch (clocks)
=====================================

Class: clocks, the ``slew`` items of the ``func`` and ``shift`` modes at the
typical corner (sign-off's clock-pin limit of 150 ps).

The tool's lines
----------------

The closure run (``runs/closure.rst``) read::

    OPEN  clocks       14 of 16 items passed, 114 s
            fail slew/func/typ_1p20V_25C: 298.08 ps (at most 150), scan_chain7_lockup7/GATE_N; 1 of 6086 pins over
            fail slew/shift/typ_1p20V_25C: 298.08 ps (at most 150), scan_chain7_lockup7/GATE_N; 1 of 6086 pins over

Cause
-----

Stitching places each lockup latch beside the flip-flop that it feeds, which
is on another clock branch than the latch's own clock. On the closure run's
database the clock net of ``scan_chain7_lockup7`` is driven by the buffer
``clock_far_1718425`` at (1794, 1400) um and reaches five flip-flops of lane
14 at y 1306 to 1325 um and the latch at (1809, 1841) um, 458 um from the
buffer. That buffer comes from the tree stage's distant-sink step, which gave
one buffer, at their centre, to all registers of a tree net that lie more than
200 um from its driver. The five flip-flops and the latch were such registers,
530 um apart, and the centre fell between them.

Fix
---

The distant-sink step (``flow/cts.tcl``) now splits a net's distant registers
into groups linked by steps of at most 200 um (single linkage), and gives each
group its own buffer at its centre. Registers in a row along the pads, such as
the output link's, stay one group.

A first version split the distant registers into clusters of at most 100 um
radius. It put three buffers in place of one on the output link's leaf net,
which also feeds the ``out_clk`` pad, and the slew at the pad's input rose
from 0.468 to 0.532 ns at the typical corner (placement estimate), over the
0.5 ns clock-path limit; it was not kept.

Tree stage, closure run placement
---------------------------------

The tree stage was run on the stitched database of the closure run with
each version of the step, and read with placement-estimated parasitics at the
typical corner (``scripts/check_clock_tree.py`` and a timer session over the
259 lockup latches):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Distant-sink buffers
     - Worst lockup latch clock slew
     - ``out_clk`` pad input slew
   * - closure run (one buffer a net)
     - 37
     - 98 ps, ``scan_chain7_lockup7``
     - 0.468 ns
   * - clusters of 100 um radius (not kept)
     - 47
     - 70 ps, ``scan_chain4_lockup11``
     - 0.532 ns
   * - linked groups (kept)
     - 41
     - 72 ps, ``scan_chain7_lockup2``
     - 0.468 ns

The estimate reads the closure run's latch at 98 ps where sign-off read 298 ps
on the routed wires, so these figures only rank the versions.

Routed layout
-------------

The second release run (``runs/second_release.rst``) built the kept version
through to the final layout. Sign-off's clock-pin slew items pass in both
modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run
     - Second release run
   * - worst clock-pin slew at typical (sign-off, limit 150 ps)
     - 298.1 ps, ``scan_chain7_lockup7/GATE_N``
     - 90.6 ps
   * - worst clock-path slew at any tree pin, slow (own check, limit 0.5 ns)
     - 0.483 ns
     - 0.391 ns, ``clock_far_1518423/A``

The same run fails sign-off's port-register skew in shift mode (1.366 ns
against 1.2) on four SPI registers, whose test-mode clock comes through the
SPI clock mux with the same buffers as in the closure run; that miss is described
in ``runs/second_release.rst``.
