Slew on the output board nets (electrical)
==========================================

Class: electrical, the ``slew`` items of the ``func`` and ``shift`` modes at
the slow and typical corners.

The tool's lines
----------------

The closure run (``runs/closure.rst``) read::

    FAIL  electrical   15 of 19 items passed, 76 s
            fail slew/func/slow_1p08V_125C: 20 pins over; worst IO_BOND_pad_out_data[10].u_pad.u_cell/pad 1.696 ns (at most 1), ...
            fail slew/func/typ_1p20V_25C: 20 pins over; worst IO_BOND_pad_out_data[10].u_pad.u_cell/pad 1.12 ns (at most 1), ...
            fail slew/shift/slow_1p08V_125C: 20 pins over; ...
            fail slew/shift/typ_1p20V_25C: 20 pins over; ...
            note: 20 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged

Cause
-----

Each output board net has three pins: the ``pad`` pin of its
``sg13g2_IOPadOut30mA`` cell, the pin of the ``bondpad_70x70`` that
``place_bondpad`` sets outside the cell, and the port. The 8 pF board load
gives the net an edge of about 1.7 ns at the slow corner. The 30 mA pad is the
strongest output pad of the kit, and the figure lies well inside its transition
tables (14.2 ns at their far end at the slow corner).

The constraints set a data transition limit of 1.0 ns on the whole design
(Specification, Design limits). The sign-off configuration lists the pad cells'
``pad`` pins under ``[[timing.macro_pin]]``, so that their slew is not judged
and their load is held to the tables' range. The bond pads' pins on the same
nets are judged against the 1.0 ns limit. The 20 failing pins are those pins,
and no core, SRAM or clock pin is over a limit.

Attempts
--------

All three ran on the closure run's database.

1. **A data-path limit on the clocks in place of the design limit.**
   ``set_max_transition 1.0 -data_path [all_clocks]`` in a copy of the
   ``func`` constraints, read in OpenROAD at the slow corner with the ECO's
   slow parasitics. ``report_check_types -max_slew -violators`` listed the same
   bond pad pins and the ports, 1.70 ns against 1.00, because the timer applies
   a clock's data limit to every pin that carries that clock's arrivals, and the
   board nets carry the launching clock. The timer's ``set_max_transition``
   takes only a design, ports or clocks (its own argument parser, read in
   OpenROAD), so no constraint can leave out the board nets.
2. **A Liberty view of the bond pad.** A view with ``pad_cell : true`` on the
   cell and ``is_pad : true`` on its pin, added to each corner's
   ``extra_lib``, and the 20 bond pad pins added to ``[[timing.macro_pin]]``.
   The command stopped the item::

       OPEN  electrical   0 of 1 items passed, 42 s
               error run: [[timing.macro_pin]] IO_BOND_pad_out_data*.u_pad.u_cell/pad matches no macro or pad pin (INSTANCE/PIN)

3. **The bond pad as a macro.** ``[[macro]]`` with the platform's LEF and
   layout of ``bondpad_70x70``, the same view and a Verilog model, and the same
   list. The command again stopped the electrical item with the same error,
   and its macro check failed on the pin's direction (the LEF pin has none, so
   it reads as an input).

The command takes a pad cell's pin in that list but not the bond pad's pin on
the same net, whatever views are given. The item is therefore open in
``signoff/pending`` with a reason that starts with ``tool:``. None of the three
trial configurations is in the repository.

The check that stands in
------------------------

``make backend-board-check`` (``scripts/check_board_pins.py``) runs one timer
session a mode and corner (``func`` and ``shift`` at slow, typical and fast)
on the final database with parasitics extracted from it as sign-off extracts
them (``flow/final_parasitics.tcl``). It reads every pin over its transition
limit from ``report_check_types -max_slew -violators``, and passes a pin only
if it is on the net of a pin listed under ``[[timing.macro_pin]]`` and its
slew is within the pad's rise and fall transition tables at that corner. Any
other pin over a limit, an unparsed report line or a session that does not end
fails it. ``make signoff`` runs it with its two fault cases, which it must
fail: the list without the ``spi_miso`` pad, and a design limit of 0.3 ns.

On the closure run's database (with the ECO's parasitics, before
``flow/final_parasitics.tcl`` existed; the first row is the timer's ``pad``
pin figure, which is higher than at the bond pad):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Pins over a limit
     - On listed board nets
     - Worst slew on them (ns)
     - Pad's tables (ns)
   * - func and shift, slow
     - 60
     - 60
     - 2.260
     - 14.166
   * - func and shift, typical
     - 60
     - 60
     - 1.490
     - 9.185
   * - func and shift, fast
     - 20
     - 20
     - 1.100
     - 6.430

The 60 pins at slow and typical are the 20 pad pins, the 20 bond pad pins and
the 20 ports; at the fast corner only the pad pins are over 1.0 ns. The fault
cases gave::

    FAIL board_pins/func/slow: 3 pins over their limit off the board nets: u_pad_spi_miso.u_cell/pad 2.260 (limit 1.000), spi_miso 1.700 (limit 1.000), IO_BOND_u_pad_spi_miso.u_cell/pad 1.700 (limit 1.000); ...
    FAIL board_pins/func/slow: 24886 pins over their limit off the board nets: _46362_/A0 0.890 (limit 0.300), ...

Not covered by this check: the capacitance and fanout items, which the
command judges itself and which passed in the closure run and in the second
release run.

Second release run
------------------

In the second release run (``runs/second_release.rst``) the command failed
the same 20 bond pad pins at slow and typical, which the ``tool:`` row holds
open, and in the same items two write-data pins of the derandomizer's upper
macro, ``A_DIN[5]`` and ``A_DIN[9]``, at every corner. The own check, run on
that run's final database with its own extraction, passed every board net and
failed on the two SRAM pins in every mode and corner, as it must::

    FAIL board_pins/func/slow: 2 pins over their limit off the board nets: u_readout_core.u_derandomizer.u_memory_high.u_macro/A_DIN[5] 0.700 (limit 0.600), u_readout_core.u_derandomizer.u_memory_high.u_macro/A_DIN[9] 0.630 (limit 0.600); ...
    FAIL board_pins/func/fast: 2 pins over their limit off the board nets: ... A_DIN[5] 0.420 (limit 0.380), ... A_DIN[9] 0.400 (limit 0.380); ...

The pending row names these two pins besides the ``tool:`` part, since the
command's verdict on those items cannot tell them apart.

Fourth attempt, on signoff 1.6d
-------------------------------

The ``[[timing.macro_pin]]`` entry was tried once more with the command as
installed on 2026-12-26 (``signoff 1.6d``, the version of the second release
run). In a clone whose ``build/`` linked to the second release run's, the
bond pads' pins ``IO_BOND_pad_out_data*.u_pad.u_cell/pad`` and
``IO_BOND_u_pad_out_clk.u_cell/pad`` were added to the entry's names, and
``signoff run signoff/hodonin_roc.toml --only electrical -j 4`` stopped with::

    ERROR electrical   0 of 1 items passed, 64 s
            error run: [[timing.macro_pin]] IO_BOND_pad_out_data*.u_pad.u_cell/pad matches no macro or pad pin (INSTANCE/PIN)

The entry was taken out again; the ``tool:`` row stands.

Fifth attempt, on release 1.0's database
----------------------------------------

With the command unchanged (``signoff 1.6d``), the entry was tried again in a
copy of the working tree whose ``build/`` linked to release 1.0's databases
(the third release run, commit 456e655). All 20 bond pad pins were added to
the entry (``IO_BOND_pad_out_data*``, ``IO_BOND_u_pad_out_clk``,
``IO_BOND_u_pad_out_valid``, ``IO_BOND_u_pad_busy`` and
``IO_BOND_u_pad_spi_miso``, each ``.u_cell/pad``), and
``signoff run signoff/hodonin_roc.toml --only electrical -j 4`` stopped with::

    ERROR electrical   0 of 1 items passed, 113 s
            error run: [[timing.macro_pin]] IO_BOND_pad_out_data*.u_pad.u_cell/pad matches no macro or pad pin (INSTANCE/PIN)

The entry is not in the repository, and the ``tool:`` row stands.
