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
   * - frozen outline, three placements
     - global route after placement
     - -0.92 to +0.008 (ideal clocks)
     - not compared
     - not compared
     - 0
     - not run
     - 666,260 (against the keep-out)
     - ``derandomizer_position.rst``
   * - closure trial
     - GDS, sealed and filled
     - +0.629 (func)
     - 0
     - +0.061 (func, fast)
     - 0
     - 0 counted
     - not recorded
     - ``closure.rst``, ``pad_fr.rst``
   * - closure run
     - GDS, sealed and filled
     - +0.641 (func), +1.052 (shift)
     - 0
     - +0.044 (func and shift, fast)
     - 0
     - 0 counted
     - 785,111
     - ``closure.rst``
   * - second release
     - GDS, sealed and filled
     - +0.517 (func), +1.403 (shift)
     - 0
     - +0.065 (func, fast), +0.057 (shift, slow)
     - 0 (after a full reroute)
     - 0 counted, no ``Pad.fR`` note
     - 785,441
     - ``second_release.rst``, ``lockup_clock.rst``, ``board_pins.rst``
   * - third release (release 1.0)
     - GDS, sealed and filled
     - +0.597 (func), +0.265 (shift)
     - 0
     - +0.073 (func, fast), +0.046 (shift, fast)
     - 0
     - 0 counted, no ``Pad.fR`` note
     - 784,759
     - ``third_release.rst``
   * - release 1.1
     - GDS, sealed and filled
     - +0.554 (func), +0.524 (shift)
     - 0
     - +0.065 (func, fast), +0.049 (shift, slow)
     - 0
     - 0 counted
     - 783,345
     - ``release_1_1.rst``
   * - ECO 1 trial on release 1.1
     - GDS, sealed and filled (ECO level)
     - +0.554 (func), +0.524 (shift)
     - 0
     - +0.065 (func, fast), +0.049 (shift, slow)
     - 0
     - not run
     - 783,345 and 2 cells added, 1 removed
     - ``eco1_trials.rst``
   * - release 1.2 (frozen design and ECO 1)
     - GDS, sealed and filled, at both levels
     - +0.554 (func), +0.524 (shift), both levels
     - 0
     - +0.065 (func, fast), +0.049 (shift, slow), both levels
     - 0
     - 0 counted at both levels
     - 783,345 (frozen), 783,353 (ECO: 2 cells added, 1 removed)
     - ``release_1_2.rst``, ``eco1.rst``
   * - ECO 2 trials on release 1.2, rebuilt (third stage attempt)
     - GDS, sealed and filled (ECO level)
     - +0.554 (func), +0.524 (shift)
     - 0
     - +0.065 (func, fast), +0.038 (shift, slow)
     - 0
     - 1 (M2.b, Metal2 spacing to a held net)
     - 783,369 and 2 cells added, 0 removed
     - ``eco2_trials.rst``
   * - ECO 2 trials, sixth stage attempt (``build/eco2d``)
     - GDS, sealed and filled (ECO level)
     - not read in this attempt
     - not read
     - not read
     - 0
     - 0 (partial command runs: routing and drc)
     - 3 cells added, 0 removed
     - ``eco2_trials.rst``
   * - release 1.3 (frozen design, ECO 1 and ECO 2)
     - GDS, sealed and filled, at the frozen and ECO 2 levels
     - +0.554 (func), +0.524 (shift), both levels
     - 0
     - +0.065 (func, fast), +0.049 (shift, slow; +0.038 with ECO 2)
     - 0
     - 0 counted at both levels
     - 783,345 (frozen), 783,376 (ECO 2: 3 cells added on ECO 1's 783,353)
     - ``release_1_3.rst``, ``eco2.rst``
