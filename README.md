# hodonin-roc

hodonin-roc is a 32-strip triggered readout chip for micro-pattern gaseous
detectors in IHP SG13G2. Four digitizer ports write 10-bit strip samples into
eight SRAM latency buffers that hold 81.9 us of history. A trigger selects a
window of 4 to 32 bins, 32 peak-finder lanes measure every strip, and the kept
strips leave as packed events through a two-SRAM derandomizer on a 16-bit
output with a forwarded clock. Configuration and a March C- memory BIST are
reached over SPI. The chip has 93 pads around a digital core with ten SRAM
macros on a 3008 um die, and runs at 100 MHz.

<img src="runs/layout.png" width="360" alt="final hodonin-roc layout">

## Release runs

The layout is built by one `make signoff SIGNOFF_ARGS=--record` in a fresh
clone with an empty `build/`. Three such runs were made on the frozen outline.

**The third release run** (`runs/third_release.rst`) is the one that the
current commits rebuild; its figures are below. It ran from commit 456e655
without a restart. Later commits change only documents, records and
`signoff/pending`. It carries the fixes for the two design misses of the
second release run, both at the tree stage: delay cells in front of the SPI
clock mux's test input, which put the SPI registers' test-mode clock at the
mean of the core tree (worst port-register offset in shift mode 0.871 ns at
slow against 1.2; it was 1.366), and pin-edge repeaters for SRAM write-data
nets whose driver is over 100 um away (the two derandomizer pins that read
0.70 ns of slew now read 0.074 and 0.077 ns; worst SRAM input 0.438 ns against
0.60).

**The design is not signed off.** The release run itself ended SIGNOFF FAIL
on one item: the pending row for the port skew, which no longer matched a
miss. The row was removed in commit 352d476, and the command was run again in
full on the run's databases, in a clone of that commit with `build/` linked to
the run's: SIGNOFF OPEN, 26 checks passed, open only the two pending items
below (`runs/third_release/signoff_final_commit.txt`). Every own check passes in the
release run, each fault case fails as it must, and LVS, DRC (0 counted),
routing, antenna, setup and hold in both modes at every corner, clocks,
gate-level simulation, equivalence, crossings, power, IR drop and the goals
pass. Open, each with its figure, cause and attempts in `signoff/pending`:

* electrical, a limit of the command (`tool:`): the 20 board-side pins of the
  output bond pads read 1.696 ns of slew at slow under the 8 pF board load
  against the SDC's 1.0 ns design limit. The command accepts the pad cells'
  pins on the same nets under `[[timing.macro_pin]]` but refuses the bond
  pads' pins, whatever views are given (four attempts, the last on signoff
  1.6d, `runs/board_pins.rst`). The project's own check
  `make backend-board-check` stands in for these items and passes in every
  mode and corner.
* mutants: 25 of 30 caught against a bar of 26, after three rounds of bench
  work; each of the five survivors has a reason checked against the RTL.

**The second release run** (`runs/second_release.rst`) ended SIGNOFF FAIL on
the shift-mode port skew (1.366 ns), with the two SRAM write-data pins over
their slew limit; it fixed release 1.0's lockup latch clock slew and the
`Pad.fR` markers. **Release 1.0** (`runs/closure.rst`), the first run on the
frozen outline, ended SIGNOFF FAIL on the bond pads' board pins, with the
lockup latch's clock slew and the mutants open.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock at slow, 5% OCV, 0.3 ns uncertainty | 10 ns | func setup slack +0.597 ns at slow (+2.495 typical, +3.530 fast) | third release |
| hold at slow, typical and fast, 50 ps uncertainty | no negative slack | func +0.164, +0.130, +0.073 ns; shift +0.092, +0.117, +0.046 ns | third release |
| scan shift at 25 MHz | no negative slack | setup +0.265 ns at slow (`spi_miso` to the tester) | third release |
| die and core, frozen outline | 9.00 to 9.05 mm2 | 3008 um die (9.048 mm2), 2268 um core | third release |
| utilization, cells and macros over the core | 52% | 52.2% (784,759 um2 of cells) | third release |
| cells | about 31,000 | 31,095 logic cells at 32 lanes | first sign-off synthesis (`runs/first_signoff.rst`); 40,006 cells with buffers in the third release run's synthesis |
| static IR drop at 1.25 times peak power | 2% a rail (1.6% at the workload) | 0.28% VDD at 90.85 mW | third release |
| current density at 1.25 times peak power | 60% of the LEF's DC limit | no item over 60% | third release, `make power-em` |
| clock-path slew, every tree pin, all corners and modes | 0.5 ns | worst 0.411 ns at slow | third release, `make backend-clock-check` |
| clock-pin slew at typical (sign-off) | 150 ps | worst 91.7 ps | third release |
| port-register skew (sign-off) | 1.2 ns in shift, 0.5 ns on `clk` and `link_clk` in func | shift 0.871 ns at slow; func 0.230 (`clk`), 0.200 (`link_clk`) | third release |
| data slew | 1.0 ns and each pin's Liberty limit | no core or SRAM pin over (worst SRAM input 0.438 ns against 0.60 at slow); 20 bond-pad board pins at 1.696 ns, within the pad's tables | third release, `make backend-board-check` |
| sustained trigger spacing | 100 cycles at 32 lanes | 100 | bench `workload` |
| trigger pad to first word, empty queue | 64 cycles | 13 | bench `workload` |
| peak-finder lanes | 16 to 32 | 32 | bench `workload` |
| BIST and scan shift on the final netlist | pass | BIST and workload pass in gate simulation; shift passes through all eight chains | third release, `make backend-scan-shift` |
| DRC and LVS | clean | 0 markers counted, no `Pad.fR` note; LVS 26 of 26 | third release |
| mutants | 26 of 30 | 25 of 30 | third release |
| sign-off | SIGNOFF PASS | not reached | third release |

"third release" is the run of `runs/third_release.rst`; `runs/signoff.csv`
is recorded from the command's second full run on its databases at commit
352d476 (verdict SIGNOFF OPEN; the figures equal the release run's). `LANES` is 32, the lane count whose synthesis comes
nearest the planned 31,000 cells.

## Open items

The rows of `signoff/pending` stand for the items above, with their figures,
causes and the attempts made. Other weaknesses found and not fixed:

* The SPI test clock's delay cells leave the least margin of the test modes:
  `spi_miso` setup in shift mode +0.265 ns at slow, and hold from the core to
  the SPI registers +0.046 ns at fast in shift and capture mode
  (`runs/third_release.rst`). The delay is aimed with placement parasitics,
  which put the SPI registers about 0.4 ns later than aimed on the routed
  layout.
* The IOVDD and IOVSS rails' drop and current density are analysed neither
  by the command nor by an own check.
* A core reset during a BIST stops the derandomizer's read capture for 16
  cycles and can report a good memory as failing; the integration notes say
  not to issue one while a BIST runs.
* A read frame cut after its 8th and before its 16th clock edge makes the next
  SPI read return 0 (Interface, Registers).
* The power figures average the whole bench workload run, of which the
  sustained phase is 64%; at the sustained phase alone the output pads draw
  about 1.5 times more (Power report).
* The `out_clk` arcs of the Liberty views are not usable.
* The ECO routes every signal net again, so its margins cover the change that
  the second routing brings (`runs/eco_margins.rst`).

## Hand-off

`make views` builds the hand-off views of the final layout into `build/views/`,
and `make signoff` builds them too. None of them is committed.

| View | File | Use |
|---|---|---|
| layout | `hodonin_roc.gds` | sealed, filled GDS for tape-out and package design |
| abstract | `hodonin_roc.lef` | die outline and obstructions, signal pins on the bond pads' Metal5 and supply pins on TopMetal2, for package and board assembly |
| netlist | `hodonin_roc.v`, `hodonin_roc.power.v` | final gate-level netlist without and with supply pins, for gate-level simulation and LVS |
| parasitics | `hodonin_roc.{slow,typ,fast}.spef` | extracted RC as sign-off extracts it, capacitance scaled by 1.12, 1 and 0.88, resistance unscaled |
| timing models | `hodonin_roc.{slow,typ,fast}.lib` | Liberty of the chip in `func` mode for board and system timing, written without board drivers; the `out_clk` arcs are not usable (see Open items) |
| constraints | `hodonin_roc.{func,shift,capture}.sdc` | the constraints of each mode |

The documents in `doc/` go with them: the specification, the interface with
its register map, the integration notes, the pinout (generated from the final
database by `make pinout`), the power report (generated from a sign-off run by
`make power-report`) and the design review.

## Tools

The project needs these tools as installed on the build machine:

* `signoff`, the sign-off command, which judges every result;
* OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`;
* Verilator, Icarus Verilog, SBY with ABC;
* KLayout, for the layout picture, the GDS and the metal fill;
* the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, with its SRAM and I/O
  libraries;
* Python 3 with pytest, for the reference model's tests.

## Test

    bash .ci/run

This installs what it needs and runs `make ci`: the model's tests and its
replay case, the SBY proof, `signoff run --only lock,design,bench,coverage,mutants`,
the flow from synthesis to scan stitching, the floorplan check on the
stitched database (and twice on broken copies, where it must fail), the scan
shift and four-state simulations with their fault cases, and
`signoff run --early` on the stitched database. It takes about ten minutes.

## Sign-off

    make signoff SIGNOFF_ARGS=--record

This builds every result from the committed files, from synthesis to the
final database and GDS (in the third release run, on 6 threads, 6 minutes
to the clock tree and 111 from global route to the GDS), runs
`signoff run signoff/hodonin_roc.toml` on them (91 minutes there, most of it
in the DRC decks), and then the project's own checks (20 minutes):
the floorplan check on the placed and on the final database with its fault
cases, the scan shift on the stitched and on the final netlist, the
four-state simulation, the clock trunk and clock slew check, the board-net
slew check (which stands in for the command's slew items that its `tool:`
row holds open), the power run with the electromigration check, the
scan-capture hold check and the pinout's supply-pad rule, and it builds the
hand-off views. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface and register map, integration notes, pinout, power report, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and its bus models |
| `tests/cases/` | command files of the bench and the model's replay case |
| `model/` | the Python reference model and its tests |
| `formal/` | the SBY proof of the trigger FIFO |
| `constraints/` | one SDC for each mode |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages |
| `scripts/` | the floorplan, clock and board-net slew checks, scan shift, four-state and capture timing, electromigration, layout picture |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs, run records, report excerpts, pictures |
