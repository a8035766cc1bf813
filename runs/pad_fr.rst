Bond pad exit metal (Pad.fR)
============================

Every ``bondpad_70x70`` is placed by ``place_bondpad`` against the outer edge
of its ``sg13g2_IOPad*`` cell, and the DRC of the full sign-off run marks each
of those joints with ``Pad.fR``. Signoff notes the 1,114 markers and does not
count them. This record explains the markers and tries a layout that clears
them.

The rule
--------

``Pad.fR`` is a recommended rule of the Pad section (6.9) of the kit's layout
rules: metal that leaves a pad must run on for at least 7 um beyond the pad
edge. The kit's deck checks it on Metal1 to TopMetal2 and only with the
recommended rules on, which is how signoff runs the back-end deck
(``no_recommended=false``). For each metal it takes the metal that touches a
pad opening (Passiv and dfpad and TopMetal2) but lies outside dfpad, takes the
edges of that metal on dfpad, extends them 7 um into the metal and marks every
part of that 7 um band that the metal does not cover.

The bond pad carries plates of Metal2 to TopMetal2 over its 70 x 70 um dfpad
and has no Metal1, so Metal1 is never marked. The I/O cell meets the plates
with a 3 um strip on Metal3 to TopMetal2 across the full 70 um of the pad, and
its next metal starts 4 um further in (5.5 um on TopMetal2). The cell's
Metal2 has the same strip and a few narrow lines that cross the band. Each pad
therefore has one 70 x 4 um marker on Metal3, Metal4, Metal5 and TopMetal1,
one to four on TopMetal2 (the supply cells have some TopMetal2 in the band),
and several pieces on Metal2 between those lines.

At the ``trigger`` input, for example, the bond pad spans x 331 to 401 um and y
70 to 140 um, and its ``sg13g2_IOPadIn`` starts at y 140 um. The strip covers y
140 to 143 um, and the deck reports ``Pad.fR_M3`` (and the same box on Metal4,
Metal5 and TopMetal1) at ``(331,143;401,147)``.

.. list-table:: Markers of the full sign-off run
   :header-rows: 1

   * - Rule
     - Markers
     - Area (um2)
   * - ``Pad.fR_M2``
     - 619
     - 22,346
   * - ``Pad.fR_M3``, ``Pad.fR_M4``, ``Pad.fR_M5``, ``Pad.fR_TM1``
     - 93 each
     - 26,040 each
   * - ``Pad.fR_TM2``
     - 123
     - 23,840
   * - total
     - 1,114
     - 150,346

Every marker lies in the 4 um band between 3 and 7 um from a bond pad edge,
inside the outline of a kit I/O cell, at all 93 pads. The sign-off tool's
description of its decks states that the kit's bond pad against its I/O cell
breaks ``Pad.fR`` and that those markers are noted and not counted. Its
summary of the full sign-off run reads::

    note: not counted: 1114 markers inside black boxes, where a bond pad meets
    its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

A bond pad drawn by the project would need its own 7 um of exit metal.

Exit bars and Activ fill
------------------------

The missing 4 um can only be added outside the I/O cell, whose metal beyond
the strip belongs to its own buses. Each bond pad is therefore moved 4 um
outward from its cell after ``place_bondpad`` (it keeps 29.6 um to the seal
ring, more than the 25 um that ``Pad.dR`` recommends), and a
70 x 4 um bar of the pad's net on Metal2 to TopMetal2 closes the gap. The
bar and the cell's strip give 7 um of exit metal on every layer. The database
holds the bar up to Metal5, because no signal wire may run above Metal5 there,
and the fill step draws its TopMetal1 and TopMetal2 parts into the layout from
the list of bars that the finish step writes.

The move costs Activ density. The Activ and GatPoly fill goes only where no
cell stands, and much of that ground is the band between the bond pads and
the seal ring. The former fill placed whole 10 x 7 um units with two 3.4 um
Activ squares and a 5 x 1.4 um GatPoly bar, and the narrower band lost one row
of units, which left Activ at 35.00% against its 35% floor. The fill now lays
5 um Activ squares and 4.62 x 2.8 um GatPoly bars in rows on a 5.42 x 10 um
grid and places every shape that fits on its own. The grid keeps the fill
spaces (0.42 um for Activ, 0.8 um for GatPoly) and 1.1 um between the two
layers, so single shapes need no unit around them.

Results
-------

The change was built from the database of the full sign-off run: the finish
step with the exit bars, the stream, the kit's seal ring and the fill, each as
the back-end makefile runs them. The decks ran on a copy assembled from
separate front-end and metal runs of the fill script, which matches the
layout of the complete run on every layer. The kit's density deck
and the ``pad`` table of its main deck gave:

.. list-table::
   :header-rows: 1

   * - Figure (floor to ceiling)
     - Full sign-off run
     - Pads moved, former fill
     - Pads moved, row fill
   * - ``Pad.fR`` markers
     - 1,114
     - 0
     - 0
   * - Activ (35 to 55%)
     - 35.16%
     - 35.00%
     - 37.05%
   * - Activ, 800 um windows (25 to 65%)
     - 28.5 to 41.2%
     - not measured
     - 30.5 to 43.1%
   * - GatPoly (at least 15%)
     - 15.16%
     - 15.11%
     - 16.97%
   * - Metal1 to Metal5 (35 to 60%)
     - 41.98% to 52.18%
     - 41.95% to 52.38%
     - 41.95% to 52.38%
   * - Metal1 to Metal5, 800 um windows (25 to 75%)
     - 37.7 to 59.2%
     - not measured
     - 37.7 to 59.5%
   * - TopMetal1, TopMetal2 (25 to 70%)
     - 39.84%, 34.75%
     - 40.14%, 35.04%
     - 40.14%, 35.04%
   * - Activ and GatPoly fill shapes
     - 31,748 and 15,874
     - 30,498 and 15,249
     - 21,392 and 21,038

The middle column is an earlier trial of the same bars with the former fill.
The density deck found no marker on the new layout, and its report reads::

    Activ      Density % = 37.05%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 16.97%  [Min = 15.00%]

The window figures are counted on the filled layouts, seal ring included, over
the deck's 800 um windows on a 400 um step. The deck itself prints no window
figure, only windows outside the limits, and found none. The ``pad`` table ran
on the streamed layout of the full sign-off run as a control and gave the
same 1,114 markers as signoff, and none on the new layout.

Checks run on the filled layout: the kit's density deck, the ``pad``,
``activfiller`` and ``gatpolyfiller`` tables of the kit's main deck with the
recommended rules on, and the extra rules on fill and pad spacing (``AFil.a``
to ``AFil.i``, ``GFil.a`` to ``GFil.j``, ``Pad.d``, ``Pad.dR``, ``Pad.d1R``)
taken from the signoff deck. That subset was first run on a small layout
with an oversized Activ square and fill shapes too narrow or too close, and
marked each of them. All found nothing on the new layout.

Not checked: the rest of the main deck and the extra rules, LVS (the bars and
the moved port pins), the router's checker and the trace for opens and shorts,
and antennas. These need a full signoff run on a layout built by the flow.
A first version kept the whole bar in the database, which put 146 signal
wire boxes above Metal5 on the 73 signal pads. The database now has none.

Closure trial
-------------

The change was then run through the flow on the closure trial of the frozen
outline (``runs/closure.rst``): its finish step, stream, seal ring and fill,
followed by ``signoff run --only drc,lvs,routing,antenna`` and
``--only slack,clocks,electrical`` on that layout. The fill reported Activ
36.9% and GatPoly 17.3%. The command gave::

    PASS  antenna      1 of 1 items passed, 60 s
    PASS  routing      6 of 6 items passed, 900 s
    PASS  lvs          26 of 26 items passed, 1561 s
    PASS  drc          3 of 3 items passed, 4316 s

with no ``Pad.fR`` note, so no marker was left to be noted. The electrical
check judged the 20 board-side pins of the bond pads
(``IO_BOND_pad_out_data[10].u_pad.u_cell/pad`` and the rest, 1.696 ns at the
slow corner against the 1.0 ns data limit). The release layout, which has no
bars, fails on the same 20 pins with the same figures, so this comes from the
data limit and the sign-off configuration, which lists the pad cells' own
board-side pins but not the bond pads' (see the closure record), and not from
the bars.

The change passed every check that it can touch on the trial, but it is not
in the closure run (``runs/closure.rst``): that run had already passed its finish step when these
results came in, and a release layout has to stay the one that its commit
rebuilds. It was adopted for the next release run (commit 90f54e1); its
results on that layout are in ``runs/closure.rst``.
