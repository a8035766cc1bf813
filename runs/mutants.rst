Mutants
=======

``signoff run signoff/hodonin_roc.toml --only design,bench,coverage,mutants -j 4``
was run before and after the bench's test-mode check and its SPI reset cases
(``tests/cases/test_mode.cmd``, ``tests/cases/spi_races.cmd``). The draw is the
command's default one.

Cause
-----

Mutant 29 holds scan output 6 at 1 in the pad multiplexer
(``rtl/hodonin_roc.sv:72``, ``test_mode_in ? scan_out : out_data_core[7:0]``).
No bench run set ``test_mode``, so nothing looked at ``out_data[7:0]`` in test
mode, and the earlier pending row wrongly said that no survivor was visible at
the pads.

Fix
---

The ``test_mode`` run shifts zeros into every chain for over 1024 cycles with
the digitizer stopped and then requires ``out_data[7:0]`` at 0, checks that
``out_data[15:8]``, ``out_valid``, ``busy`` and ``spi_miso`` keep their
function in capture, that every output but ``out_data[7:0]`` is low during
``rst_n`` in test mode, and the ``out_clk`` period in every mode. A copy of the
design with ``out_data[6]`` forced high in test mode failed it with
``BENCH FAIL 273 errors``, and one with ``out_data[15:8]`` forced to 0 with
``BENCH FAIL 1 errors``. The ``spi_races`` run applies ``rst_n`` at five
points of an SPI write frame and reads back every writable register, then
sweeps a pedestal write over eight points of a first pass. It catches no
mutant.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench runs
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - before
     - 15 of 15 pass
     - 24 of 30 (80%)
     - pass
   * - after
     - 17 of 17 pass
     - 25 of 30 (83%)
     - pass

::

    OPEN  mutants      1 of 2 items passed, 204 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    29,all,caught,test=test_mode,"rtl/hodonin_roc.sv:72: scan_out[6] stuck at 1 ..."

The two new runs also pass in the command's gate simulation on the synthesized
and on the final netlist of the second layout (``--only gatesim``, 24 of 24
items). The five survivors (5, 8, 15, 21, 25) and the reason why each changes
nothing at the pads stand in ``signoff/pending``. Control survivor 101
(``stream_valid`` of the read arbiter without reset) stays within that draw's
bar.
