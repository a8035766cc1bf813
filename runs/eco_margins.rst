ECO margins
===========

The ECO repairs the routed database and then routes every signal net again,
because routing only the touched nets stopped on untouched wires (DRT-1010,
DRT-1231). Its margins must cover what that second routing changes. They were
measured between the routed (``route``) and repaired (``eco``) databases of
the second layout, both read with sign-off's extraction and scaling
(``flow/common.tcl``, ``corner_rc`` and the scaled SPEF), one corner a session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Population
     - 99% of the population within
     - Worst
     - Margin set
   * - hold slack, fast
     - 12,146 endpoints under 1 ns in both
     - -0.040 ns
     - -0.400 ns
     - 0.05 ns
   * - setup slack, slow
     - 10 endpoints under 1 ns in both
     - (10 only)
     - -0.110 ns
     - 0.12 ns
   * - slew, slow
     - 23,640 input pins above 0.3 ns
     - +20%
     - +198%
     - 20%
   * - net capacitance, nominal
     - 17,480 nets above 5 fF with one name in both
     - +31%
     - +150%
     - 31%

The tails beyond 99% are the ECO's own changes: the worst slew ratios are
the SRAM pins that the ECO hung on its own distant buffer (``A_BIST_MEN`` of
latency buffer 2, 0.401 to 1.194 ns; ``A_ADDR[8]`` of latency buffer 0, 0.407
to 1.148 ns), and the worst hold change is at the same address pin (+0.079 to
-0.020 ns). Those pins are now driven by repeaters at the macro edge
(``flow/macro_repeaters.tcl``), which the repairs keep, so they no longer
depend on the margin. Endpoints and nets were matched by name, so a net that
the ECO split is counted on one side only.
