Parasitics correlation
======================

This run decided how every stage after routing reads its parasitics. It was
made on the database of the full sign-off (the second layout, first outline),
with ``extract_corners`` from ``flow/common.tcl`` and one ``corner_timing``
session a corner, and compared with that sign-off run's own extraction and
timing.

Cause
-----

The ECO of the second layout extracted with the platform's rules and read the
same nominal SPEF into the slow and the fast corner. Sign-off sets the kit's cut
resistances, extracts once, and scales the capacitance for each corner. Its
SPEF headers show the scale::

    slow_1p08V_125C.spef   *C_UNIT 1.12 PF   *R_UNIT 1 OHM
    typ_1p20V_25C.spef     *C_UNIT 1 PF      *R_UNIT 1 OHM
    fast_1p32V_m40C.spef   *C_UNIT 0.88 PF   *R_UNIT 1 OHM

At the fast corner the minimum capacitance took the 20 ps hold margin that the
ECO had left at ``A_ADDR[8]`` of latency buffer 0, and at the slow corner the
ECO read less slew than sign-off on every long net.

Fix
---

``extract_corners`` sets the cut resistances that sign-off sets (Cont 22 ohm,
Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm), extracts with the kit's
rules, writes the nominal SPEF and one copy a corner with the scaled
``*C_UNIT`` line, and reads the slow and fast copies into their corners. The
routing stage, the shift-mode ECO, the ECO, the corner timing, the capture
check and the clock check all use it. Estimates before routing take the same
capacitance scale and cut resistances on the platform's layer figures.

Result
------

The slow copy differs from sign-off's own file only in its ``*DATE`` line
(``cmp`` stops at byte 54 of line 3, and a ``diff`` of the first 3 MB shows
that line alone). The slacks agree exactly:

.. list-table:: ``func`` mode, second layout
   :header-rows: 1

   * - Corner
     - Check
     - Flow, ``extract_corners``
     - Sign-off
   * - slow
     - setup
     - +0.762 ns
     - +0.762 ns
   * - slow
     - hold
     - +0.008 ns
     - +0.008 ns
   * - fast
     - setup
     - +3.325 ns
     - +3.325 ns
   * - fast
     - hold
     - -0.020 ns
     - -0.020 ns

With the nominal SPEF in both corners the same ECO had repaired that hold
endpoint to its 0.02 ns margin.

::

    final func fast setup wns 3.325 tns 0.000 hold wns -0.020 tns -0.020
    final func slow setup wns 0.762 tns 0.000 hold wns 0.008 tns 0.000

The typical corner was not timed by the flow. The worst paths are those of
the full sign-off record.
