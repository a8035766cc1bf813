# hodonin-roc

hodonin-roc is a 32-strip triggered readout chip for micro-pattern gaseous
detectors in IHP SG13G2. Four digitizer ports write 10-bit strip samples into
eight SRAM latency buffers that hold 81.9 us of history. A trigger selects a
window of 4 to 32 bins, 32 peak-finder lanes measure every strip, and the kept
strips leave as packed events through a two-SRAM derandomizer on a 16-bit
output with a forwarded clock. Configuration and a March C- memory BIST are
reached over SPI. The chip has 93 pads around a digital core with ten SRAM
macros on a 3008 um die, and runs at 100 MHz.

<img src="runs/layout.png" width="360" alt="hodonin-roc floorplan from the release 1.1 database, which release 1.2 rebuilt unchanged: macros, logic cells, pad ring, keep-out and top straps">

## Releases

Each release is one `make signoff SIGNOFF_ARGS=--record` in a fresh clone of
its commit with an empty `build/`, on 6 threads for the back end, with no
restart (the command on 12 jobs up to release 1.1; 8 for the frozen design and
6 for the ECO level, side by side, in release 1.2; 6 and 8 in release 1.3).

| Release | Commit | Run | Verdict | Open |
|---|---|---|---|---|
| 1.3 | 10c2f8b | `runs/release_1_3.rst`, `runs/eco2.rst` | `hodonin_roc` and `hodonin_roc_eco2`: SIGNOFF OPEN, 27 and 28 checks passed, every own check passing | at both levels the bond pads' board-pin slew (`tool:`), mutants 25 of 30 |
| 1.2 | 7e1ae3a | `runs/release_1_2.rst`, `runs/eco1.rst` | `hodonin_roc` and `hodonin_roc_eco1`: SIGNOFF OPEN, 27 and 28 checks passed, every own check passing | at both levels the bond pads' board-pin slew (`tool:`), mutants 25 of 30 |
| 1.1 | 9affc8f | `runs/release_1_1.rst` | SIGNOFF OPEN, 26 checks passed, every own check passing | the bond pads' board-pin slew (`tool:`), mutants 25 of 30 |
| 1.0 | eba0fc3 (layout built at 456e655) | `runs/third_release.rst` | SIGNOFF OPEN, 26 checks passed, every own check passing | the same two items, and the four that release 1.1 closed |

**Release 1.3** is the current release. It is functional ECO 2 on release
1.2's routed database (Interface and Specification, the rows marked "changed
by ECO 2"): a trigger accepted in the cycle in which a BIST ends is flagged
`unwritten`, and the core side of the link-side crossings is held in reset
from the cycle of a link reset request, so a link reset no longer writes a bin
of zeros at address 0; the bin count's load register is reset with the count.
The frozen design and ECO 1 rebuild release 1.2's layout in the same run; the
patch (`eco/eco2_rtl.patch`) adds 3 cells, removes, resizes and moves none
and reroutes 17 nets, and level `hodonin_roc_eco2` is signed off as far as
the frozen design, with the same two items open. Both new runs fail on
release 1.2's RTL and pass on the patched RTL and, in gate simulation, on the
ECO netlist, and the link reset check fails on release 1.2's RTL and passes
on the patched RTL. Commits after 10c2f8b change only records, the README and
the trial record.

**Release 1.2** is functional ECO 1 on the
routed database of the frozen design: a read frame cut after its 8th and
before its 16th `spi_sclk` edge no longer makes the next read return 0
(Interface, SPI, the rows marked "changed by ECO 1"). The frozen RTL,
constraints and flow are unchanged and rebuild release 1.1's layout in the
same run; the patch (`eco/`) adds 2 cells, removes 1, moves none and
reroutes 9 nets, and level `hodonin_roc_eco1` is signed off as far as the
frozen design, with the same two items open. The cut-frame run fails on the
frozen RTL and passes on the patched RTL and, in gate simulation, on the ECO
netlist, with BIST, the workload and every other run of the bench.

**Release 1.1** closes four items of release 1.0 on the same outline, RTL and flow: the power,
static drop and current density now rest on the sustained phase of the
workload instead of the whole bench run; the IOVDD and IOVSS rings are
analysed by an own check (`make power-io`); `spi_cs_n` and `spi_mosi` are
timed from the falling edge of `spi_sclk` that launches them; and the Liberty
views' `out_clk` arcs are usable and checked against the database
(`make views-check`).

**The design is not signed off.** Every release ends SIGNOFF OPEN with two
items open, each with its figure, cause and attempts in `signoff/pending`:

* electrical, a limit of the command (`tool:`): the 20 board-side pins of the
  output bond pads read 1.696 ns of slew at slow under the 8 pF board load
  against the SDC's 1.0 ns design limit. The command accepts the pad cells'
  pins on the same nets under `[[timing.macro_pin]]` but refuses the bond
  pads' pins, whatever views are given (six attempts, `runs/board_pins.rst`;
the sixth on release 1.1's database).
  The project's own check `make backend-board-check` stands in for these items
  and passes in every mode and corner.
* mutants: 25 of 30 caught against a bar of 26 at both levels, after four
  rounds of bench work (and, at the ECO level, reads at `spi_sclk` periods of
  100 to 109 ns that catch a mutant which the ECO had hidden). Each of the five survivors has a reason checked against the RTL;
  mutant 15 is caught only with `clk` at 12 ns, outside the interface.

Runs on the frozen outline that were not released are named by their
records: the closure run (`runs/closure.rst`), which ended SIGNOFF FAIL on the
bond pads' board pins with the lockup latch's clock slew and the mutants
open, and the second release run (`runs/second_release.rst`), which ended
SIGNOFF FAIL on the shift-mode port skew. `runs/runs.rst` lists every run.

## Targets and results

All figures are from release 1.3 (`runs/release_1_3.rst`, commit 10c2f8b), in
which the frozen design rebuilt to release 1.2's figures and the ECO 2 level
read the same figures to the digits shown but one, `shift` hold at slow,
+0.038 ns against +0.049 ns (`runs/eco2.rst`); `runs/signoff.csv` is the
record of both levels.

| Target | Required | Measured |
|---|---|---|
| core clock at slow, 5% OCV, 0.3 ns uncertainty | 10 ns | func setup slack +0.554 ns at slow (+2.470 typical, +3.541 fast) |
| hold at slow, typical and fast, 50 ps uncertainty | no negative slack | func +0.145, +0.135, +0.065 ns; shift +0.049, +0.136, +0.065 ns (+0.038 ns at slow with ECO 2) |
| scan shift at 25 MHz | no negative slack | setup +0.524 ns at slow (`spi_miso` to the tester) |
| SPI inputs, 40 ns after the falling edge | no negative slack | setup +7.502 ns, recovery +6.809 ns at slow; removal +0.265 ns at fast |
| die and core, frozen outline | 9.00 to 9.05 mm2 | 3008 um die (9.048 mm2), 2268 um core |
| utilization, cells and macros over the core | 52% | 52.2% (783,345 um2 of cells) |
| cells | about 31,000 | 31,095 logic cells at 32 lanes (40,006 with buffers after synthesis) |
| power at the sustained workload | reported | 125.84 mW (VDD 59.70, IOVDD 66.13) |
| static drop at 1.25 times peak power | 2% a rail (1.6% at the workload) | VDD 0.48%, VSS 0.34%, IOVDD and IOVSS 0.09% |
| current density at 1.25 times peak power | 60% of the LEF's DC limit | worst 56% of the allowance (Metal1 at a clock buffer's pin); I/O supply pad connections 26% |
| clock-path slew, every tree pin, all corners and modes | 0.5 ns | worst 0.379 ns at slow (`make backend-clock-check`) |
| clock-pin slew at typical (sign-off) | 150 ps | worst 74.3 ps |
| port-register skew (sign-off) | 1.2 ns in shift, 0.5 ns on `clk` and `link_clk` in func | worst 0.730 ns |
| data slew | 1.0 ns and each pin's Liberty limit | only the 20 bond-pad board pins over (1.696 ns at slow), within the pad's tables (`make backend-board-check`) |
| sustained trigger spacing | 100 cycles at 32 lanes | 100 (bench `workload`) |
| trigger pad to first word, empty queue | 64 cycles | 13 (bench `workload`) |
| peak-finder lanes | 16 to 32 | 32 |
| BIST and scan shift on the final netlist | pass | BIST and workload pass in gate simulation; shift passes through all eight chains |
| DRC and LVS | clean | 0 markers counted; LVS 26 of 26 |
| output link from the Liberty views | within 50 ps of the database's range | pass at slow, typical and fast |
| mutants | 26 of 30 | 25 of 30 |
| sign-off | SIGNOFF PASS | not reached |

`LANES` is 32, the lane count whose synthesis comes nearest the planned
31,000 cells.

## Open items

The rows of `signoff/pending` stand for the items above. Other weaknesses
found and not fixed:

* In the frozen design (release 1.1's layout), a read frame cut after its 8th
  and before its 16th clock edge makes the next SPI read return 0. ECO 1 fixes
  it on the routed database (`eco/`, `flow/eco1.mk`,
  `signoff/hodonin_roc_eco1.toml`, trials in `runs/eco1_trials.rst`), and
  `make signoff` runs it; the Interface marks the changed rows.
* In the frozen design and release 1.2, a trigger accepted in the cycle in
  which a BIST ends is not flagged `unwritten` and carries the test's
  background, and a link reset whose request meets the word-ready strobe
  writes zeros over bin 0 of every latency macro. ECO 2 (`eco/`,
  `flow/eco2.mk`, `signoff/hodonin_roc_eco2.toml`, trials in
  `runs/eco2_trials.rst`) fixes both in release 1.3, with the bin count's
  load register reset with the count; the Interface and Specification mark
  the changed rows. The trigger FIFO's proof assumes that one source asserts
  both ends of the crossing, which holds only with ECO 2. No simulation shows
  the load register's change; the link reset check shows it by structure.
* In release 1.3 the ECO's rerouted `net16720` runs 318.6 um beside a link
  clock repeater net and takes 11 ps of `shift` hold margin at slow (+0.038 ns
  left, `runs/eco2.rst`); the ECO stage does not keep rerouted nets away from
  held clock nets.
* The SPI test clock's delay cells are aimed with placement parasitics, which
  put the SPI registers about 0.4 ns later than aimed on the routed layout.
* A core reset during a BIST stops the derandomizer's read capture for 16
  cycles and can report a good memory as failing; the integration notes say
  not to issue one while a BIST runs.
* The I/O supply check takes the ring from the pad cells' LEF abstract, and
  the pad cells' own connection from the pad opening to the ring as ideal.
* The Liberty views cannot carry the credit for the clock path that the
  outputs and `out_clk` share inside the die, so they read up to 0.23 ns more
  pessimistic than the sign-off; they are checked on the output link only.
* The timing ECO stage routes every signal net again, so its margins cover
  the change that the second routing brings (`runs/eco_margins.rst`).

## Hand-off

`make views` builds the hand-off views of the frozen layout into
`build/views/` and of release 1.3's layout, the ECO 2 database, into
`build/eco2/views/`, and `make signoff` builds both sets. The ECO 2 views are
the ones to hand off with release 1.3. None of them is committed.

| View | File | Use |
|---|---|---|
| layout | `hodonin_roc.gds` | sealed, filled GDS for tape-out and package design |
| abstract | `hodonin_roc.lef` | die outline and obstructions, signal pins on the bond pads' Metal5 and supply pins on TopMetal2, for package and board assembly |
| netlist | `hodonin_roc.v`, `hodonin_roc.power.v` | final gate-level netlist without and with supply pins, for gate-level simulation and LVS |
| parasitics | `hodonin_roc.{slow,typ,fast}.spef` | extracted RC as sign-off extracts it, capacitance scaled by 1.12, 1 and 0.88, resistance unscaled |
| timing models | `hodonin_roc.{slow,typ,fast}.lib` | Liberty of the chip in `func` mode at nominal delay, one corner a session, written without board drivers; `out_clk` has one arc from `clk`, and `make views-check` compares the output link's timing with the database's at every corner |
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
shift and four-state simulations with their fault cases,
`signoff run --early` on the stitched database, and the link reset check on
the RTL with ECO 2 and on release 1.2's RTL, where it must fail. It took 14
minutes with an empty `HOME` on a clean clone of commit 10c2f8b.

## Sign-off

    make signoff SIGNOFF_ARGS=--record

This builds every result from the committed files, from synthesis to the
final database and GDS (133 minutes in release 1.3, on 6 threads, with other
work on the machine until routing), runs
`signoff run signoff/hodonin_roc.toml` on them (68 minutes on 6 jobs, most of
it in the DRC decks), and then the project's own checks (14 minutes): the floorplan
check on the placed and on the final database with its fault cases, the scan
shift on the stitched and on the final netlist, the four-state simulation,
the clock trunk and clock slew check, the board-net slew check (which stands
in for the command's slew items that its `tool:` row holds open), the power
run with the electromigration check, the I/O supply check, the scan-capture
hold check and the pinout's supply-pad rule, and it builds the hand-off views
and checks their output-link timing. Each of these checks is run once more on
a broken input, where it must fail. Only `SIGNOFF PASS` from `signoff` counts
as signed off.

Once the finish step has written the final database, the same target runs
ECO 1's stage on it in `build/eco1` (Interface, SPI, the rows marked "changed
by ECO 1"; `flow/eco1.mk`) while the frozen layout is streamed and filled,
and then starts ECO 2 in the background in `build/eco2` (Interface, the rows
marked "changed by ECO 2"; `flow/eco2.mk`) on ECO 1's database: the sources
with both patches, the ECO stage, the paths through the patch at every mode
and corner from the ECO's own extracted parasitics, stream, seal ring and
fill, `signoff run signoff/hodonin_roc_eco2.toml` with its own output folder
beside the frozen design's command run, and the own checks on the ECO build
(floorplan, scan shift through every chain of the ECO netlist, clock tree,
board-net slew, power with electromigration and the I/O supply, an unchanged
pinout, and the views with their check). It also runs both new bench runs on
release 1.2's RTL, where they must fail, the link reset check on the patched
RTL and on release 1.2's RTL, where it must fail, and timing of the start and
the ECO database in every mode at the slow and fast corners. The ECO's
scan-capture hold check runs last, after both sets of own checks. ECO 1's
layout is streamed and filled too, and `make signoff-eco1` runs its command
and own checks. `make views` builds the views of the ECO 2 layout in
`build/eco2/views` as well, and `make runs/eco1_layout.png` and
`make runs/eco2_layout.png` draw the areas that the ECOs changed. The ECO log
is `build/eco2/signoff.log`, and a failure there fails the target.
`eco/README.txt` describes the patches and the ECOs' own make targets.

In release 1.3 the whole target took 3 hours 37 minutes: ECO 1's stage and
ECO 2's stage, fill and paths through the patch took 27 minutes from the
frozen final database, the first 17 of them while the frozen layout was
streamed and filled, ECO 2's command run (66 minutes on 8
jobs) and own checks ran beside the frozen design's command run and ended 8
minutes after it, and the scan-capture hold checks of both took the last 2
minutes.

After a run, `make power-report POWER_REPORT_RUN="..."` regenerates
`doc/power_figures.rst` from its output.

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
| `scripts/` | the floorplan, clock, board-net slew and link reset checks, scan shift, four-state and capture timing, electromigration, I/O supply, timing-view check, power report, ECO cones, layout pictures |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs, run records, report excerpts, pictures |
