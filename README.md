# hodonin-roc

hodonin-roc is a 32-strip triggered readout chip for micro-pattern gaseous
detectors in IHP SG13G2. Four digitizer ports write 10-bit strip samples into
eight SRAM latency buffers that hold 81.9 us of history. A trigger selects a
window of 4 to 32 bins, 32 peak-finder lanes measure every strip, and the kept
strips leave as packed events through a two-SRAM derandomizer on a 16-bit
output with a forwarded clock. Configuration and a March C- memory BIST are
reached over SPI. The chip has 93 pads around a 2240 um core with ten SRAM
macros, and runs at 100 MHz.

<img src="runs/placement.png" width="360" alt="placed hodonin-roc">

The design is not signed off. It has been taken to a sealed and filled GDS and
through one sign-off run, whose misses stand in `signoff/pending` and are the
next closure work.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock at slow, 5% OCV, 0.3 ns uncertainty | 10 ns | func setup slack +0.375 ns (clk group +0.99 ns) | first sign-off |
| hold at slow and fast, 50 ps uncertainty | no negative slack | func: +0.029 ns slow, -0.059 ns fast (output pads); shift: -2.72 ns (scan inputs) | first sign-off |
| output to forwarded clock, 8 pF | 4.0 ns | setup met (out_clk group +3.16 ns); hold -0.059 ns at fast | first sign-off |
| utilization, cells and macros over the core | 52% | 50.9% placed, 53.0% final | trial placement, first sign-off |
| cells | about 31,000 | 31,095 logic cells at 32 lanes (30,448 at 16) | first sign-off, trial placement |
| static IR drop at 1.25 times peak power | 2% a rail (1.6% at peak) | 0.26% VDD, 0.18% VSS at 90.07 mW | first sign-off |
| current density at 1.25 times peak power | 60% of the LEF's DC limit | worst 74% of the limit on Metal1 (0.446 of 0.6 mA/um) | `make power-em` on the first sign-off |
| sustained trigger spacing | 100 cycles at 32 lanes | 100 | bench `workload` |
| trigger pad to first word, empty queue | 64 cycles | 13 | bench `workload` |
| peak-finder lanes | 16 to 32 | 32 | bench `workload` |
| BIST and scan shift on the final netlist | pass | BIST passes in gate simulation; shift passes on the stitched netlist | first sign-off, `make scan-shift-sim` |
| sign-off | SIGNOFF PASS | not reached: slack, clocks, electrical, routing and mutants open | first sign-off |

The figures come from `runs/first_signoff.rst` and `runs/trial_placement.rst`
and the bench runs of `signoff run`. `LANES` is 32, the lane count whose
synthesis comes nearest the planned 31,000 cells.

## Closed and open

Closed: the specification and interface, the reference model, the full RTL,
the self-checking bench (ten runs, all passing), coverage of lines and
branches, the SBY proof that the core never pops more triggers than were
pushed, the floorplan, power grid and placement stages, and the constraints of
both modes, which pass `signoff run --early` on the placed database. Eight
scan chains of 728 and 729 flops are stitched by placement with lockup
latches, and the shift simulation through all eight passes on the stitched
netlist. A four-state simulation of the synthesized netlist finds no unknown
control output after reset. signoff's crossings check passes on the stitched
netlist.

On the final database and GDS, LVS, gate-level simulation (the BIST and the sustained
workload included), equivalence, the RTL match, crossings, structure, antenna,
grid, IR drop and power pass in signoff, and the project's own
electromigration check and clock-trunk check pass.

Open, each with its figure in `signoff/pending`:

* slack: hold on the scan inputs in shift mode (-2.72 ns at slow), 59 ps of
  output hold at the fast corner, and `spi_miso` setup in shift mode;
* clocks: 196 ps clock slew at four output flops, port-register skew in shift
  mode;
* electrical: slew and capacitance on 51 pins;
* routing: the TopMetal2 connections between signal pads and bond pads;
* DRC: 1,114 `Pad.fR` markers where metal fill comes too close to the bond
  pads, and 14 fill markers in the density deck;
* mutants: 24 of 30 caught against a bar of 26; the six survivors change
  nothing that the pads show;
* the capture-mode hold of the design review's case S3 (`make
  capture-timing`, -0.77 ns);
* RTL freeze is not declared yet.

## Tools

The project needs these tools as installed on the build machine:

* `signoff`, the sign-off command, which judges every result;
* OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`;
* Verilator, Icarus Verilog, SBY with ABC;
* KLayout, for the layout picture;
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
| `scripts/` | the floorplan check, scan shift and four-state simulations, layout picture |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs, run records, report excerpts, pictures |
