# hodonin-roc

hodonin-roc is a 32-strip triggered readout chip for micro-pattern gaseous
detectors in IHP SG13G2. Four digitizer ports write 10-bit strip samples into
eight SRAM latency buffers that hold 81.9 us of history. A trigger selects a
window of 4 to 32 bins, 32 peak-finder lanes measure every strip, and the kept
strips leave as packed events through a two-SRAM derandomizer on a 16-bit
output with a forwarded clock. Configuration and a March C- memory BIST are
reached over SPI. The chip has 93 pads around a digital core with ten SRAM
macros, and runs at 100 MHz.

<img src="runs/layout.png" width="360" alt="final hodonin-roc layout">

The design is not signed off. It has been taken from RTL to a sealed and
filled GDS twice, and the second layout has been through one complete
sign-off run in both modes. What that run still finds stands in
`signoff/pending`: three hold misses of one endpoint each (20 to 35 ps), slew
on 18 SRAM input pins and capacitance on 4 pins, and the mutant bar.

## RTL freeze

The RTL is frozen as of the full sign-off run. Later RTL changes need a reason
from a report, a review or a failing test. The core side derived from that
run's measured cell area (0.767 mm2 of standard cells and 1.903 mm2 of
macros, at 52% utilization) is 2268 um, above the macro rows' floor of 2203
um, so the die is 3008 um square (9.048 mm2). The derivation is in the
specification's Floorplan section. The layout of the sign-off run still has
the first outline, a 2240 um core in a 2980 um die, at 53.3%.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock at slow, 5% OCV, 0.3 ns uncertainty | 10 ns | func setup slack +0.762 ns at slow | full sign-off |
| hold at slow, typical and fast, 50 ps uncertainty | no negative slack | func: +0.008, -0.016, -0.020 ns (one SRAM address pin); shift: -0.035 ns at slow (one scan input) | full sign-off |
| output to forwarded clock, 8 pF | 4.0 ns | output setup at least +1.25 ns at slow (the worst output is `spi_miso`), output hold +0.236 ns at fast | full sign-off |
| utilization, cells and macros over the core | 52% | 53.3% on the 2240 um core; 51.9% on the frozen 2268 um core | full sign-off |
| cells | about 31,000 | 31,095 logic cells at 32 lanes (30,448 at 16) | full sign-off, trial placement |
| static IR drop at 1.25 times peak power | 2% a rail (1.6% at peak) | 0.30% VDD, 0.20% VSS at 90.38 mW | full sign-off |
| current density at 1.25 times peak power | 60% of the LEF's DC limit | worst 43.5% of the limit (Metal1) | `make power-em` on the full sign-off |
| sustained trigger spacing | 100 cycles at 32 lanes | 100 | bench `workload` |
| trigger pad to first word, empty queue | 64 cycles | 13 | bench `workload` |
| peak-finder lanes | 16 to 32 | 32 | bench `workload` |
| BIST and scan shift on the final netlist | pass | BIST and workload pass in gate simulation; the shift passes through all eight chains of the final netlist | full sign-off, `make backend-scan-shift` |
| DRC and LVS | clean | 0 markers counted, LVS 26 of 26 | full sign-off |
| sign-off | SIGNOFF PASS | not reached: slack and electrical open on the pending list, mutants open | full sign-off |

The figures come from `runs/full_signoff.rst`, `runs/trial_placement.rst`
and the bench runs of `signoff run`; `runs/signoff.csv` holds the recorded
figures. `LANES` is 32, the lane count whose synthesis comes nearest the
planned 31,000 cells.

## Closed and open

Closed: the specification and interface, the reference model, the full RTL,
the self-checking bench (ten runs, all passing), coverage of lines and
branches (99.5% and 97.5%), the SBY proof that the core never pops more
triggers than were pushed, and the back end from synthesis to a sealed and
filled GDS (floorplan, scan stitching, power grid, placement, clock trees,
test-mode repair, routing, ECO, fill). In the full sign-off run LVS, DRC,
routing, gate-level simulation (the BIST and the sustained workload),
equivalence, the RTL match, crossings, structure, antenna, clocks, grid, IR
drop and power pass. The project's own checks pass on the final database: the
floorplan and keep-out check with the scan chains traced in the layout, the
scan shift on the final netlist, the clock trunk rule, scan-capture hold
between the former clock domains (the design review's case S3) and
electromigration; the four-state simulation passes on the synthesized
netlist. Each own check has a fault case that it is seen to fail on.

Open, each with its figure in `signoff/pending`:

* slack: hold of -0.020 ns at one SRAM address pin (func and shift, typical
  and fast) and -0.035 ns at the scan input of chain 6 (shift, slow);
* electrical: slew on 18 SRAM input pins (worst 1.196 ns against 0.595 ns)
  and capacitance on 4 pins (worst 316 fF against 300 fF), at the slow corner;
* mutants: 24 of 30 caught against a bar of 26; the six survivors change
  nothing that the pads show.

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

    make signoff

This builds every result from the committed files, from synthesis to the
final database and GDS (about 100 minutes on 6 to 8 threads), runs `signoff run
signoff/hodonin_roc.toml` on them (about 70 minutes, most of it in the DRC
decks), and then the project's own checks: the floorplan check on the placed
and on the final database with its fault cases, the scan shift on the
stitched and on the final netlist, the four-state simulation, the clock trunk
check, the power run with the electromigration check, and the scan-capture
hold check. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and its bus models |
| `tests/cases/` | command files of the bench and the model's replay case |
| `model/` | the Python reference model and its tests |
| `formal/` | the SBY proof of the trigger FIFO |
| `constraints/` | one SDC for each mode |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages |
| `scripts/` | the floorplan and clock checks, scan shift, four-state and capture timing, electromigration, layout picture |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs, run records, report excerpts, pictures |
