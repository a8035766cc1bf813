Runs
====

Each row is a run of the flow on the full design. Timing is at the slow corner
(setup) and the fast corner (hold) in ``func`` mode, from the flow's own
reports. Figures before the clock tree use ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial placement
     - detailed placement
     - +0.32
     - 0
     - -0.73
     - 0
     - not run
     - 647,922
     - ``trial_placement.rst``
   * - first sign-off
     - GDS, sealed and filled
     - +0.375 (func), -0.949 (shift)
     - 0 (func), -0.949 (shift)
     - -0.059 (func), -2.72 (shift)
     - 0
     - 1,128 (one deck unfinished)
     - 755,090
     - ``first_signoff.rst``
   * - full sign-off
     - GDS, sealed and filled
     - +0.762 (func), +0.506 (shift)
     - 0
     - -0.020 (func, fast), -0.035 (shift, slow)
     - 0
     - 0 counted
     - 767,370
     - ``full_signoff.rst``
