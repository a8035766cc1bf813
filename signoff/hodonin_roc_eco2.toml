include = "signoff/hodonin_roc.limits.toml"
design = "$eco/patched/design.json"
patience = 4

# build folders of ECO 2 and of release 1.2's layout (the frozen design with ECO 1) that it starts from
[vars]
eco = "build/eco2"
start = "build/eco1/backend"

[files]
synth = "$eco/flow/synth.v"
odb = "$eco/backend/final.odb"
gds = "$eco/backend/final.gds"

[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["u_readout_core.u_write_capture.written_depth*", "u_clock_reset.u_link_crossing_reset.held*", "u_link_frontend.u_timebin_counter.hold_load"]
reason = "the ECO holds u_readout_core.u_write_capture.written_depth at 0 while a BIST runs (two nand2 and an and2, eco2_*, of the inverted bist_finished and bist_active feed the eleven pins of its next-state logic that read bist_finished or its complement; ten loads need two gates under the fanout limit of 8), asserts u_clock_reset.u_link_crossing_reset from the link reset request in the same cycle (both flops' reset pins move to the net that resets the link side), and resets u_link_frontend.u_timebin_counter.hold_load with the bin count (its reset pin moves to that net); no cell is removed and the tree gains no flop"

# Goals from the patch's synthesized difference (scripts/eco_cones.py on the frozen and the patched
# synthesis; derivation in runs/eco2.rst): the ten next-state cones of the written-bin count are mended by
# one gate and its complement on existing nets, the gate twice because it has ten loads and the kit allows
# eight, the three reset pins move to existing nets, no cell loses its last load, and no cell other than
# the new ones is placed anew, resized or moved.
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Three nets are new, two gain the new gates' inputs and two the moved reset pins, and the fourteen moved
# pins leave six nets in the synthesized netlist. The database's buffering and the held neighbours routed
# with the patch to clear its pins add a few, but a route that rewrites frozen wiring changes hundreds.
[[goal]]
figure = "nets_rerouted"
max = 20

# pad cells' timing views beside the core library
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# power at the sustained triggers of the workload run, without reset, configuration, drain and the isolated triggers
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/hodonin_roc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hodonin_roc.shift.sdc"]

# the 8 pF board load is inside the 30 mA pad's tables (to 15 pF) but above
# its Liberty pin limits of 2.63 pF and 1.2 ns
[[timing.macro_pin]]
name = ["pad_out_data*.u_pad.u_cell/pad", "u_pad_out_clk.u_cell/pad", "u_pad_out_valid.u_cell/pad", "u_pad_busy.u_cell/pad", "u_pad_spi_miso.u_cell/pad"]
reason = "board load of 8 pF on the forwarded output and on spi_miso; the pad's delay and slew tables reach 15 pF"

# board model: every input driven by a strong buffer, every output at 8 pF
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
load_ff = 8000

# scan shift at 25 MHz through the port and output pads
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.5, 10.0]
output_ns = [0.0, 10.0]
load_ff = 8000
driver = "sg13g2_buf_8"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan chains are stitched after placement; out_data[7:0] carry the chain outputs only in test mode"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches where a scan chain passes to another clock branch"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link_frontend.u_port_assembler*.frame_error", "u_link_frontend.u_timebin_counter.aligned", "u_link_frontend.u_timebin_counter.word_toggle", "u_readout_core.u_trigger_fifo.read_gray", "u_readout_core.u_trigger_fifo.write_count[2]", "u_readout_core.u_trigger_fifo.write_gray", "u_spi_bridge.read_ready_toggle", "u_spi_slave.read_toggle", "u_spi_slave.write_toggle"]
reason = "word-ready, SPI request and read-ready toggles, Gray FIFO pointers (synthesis merges the top bit of the binary write count with its Gray bit), and static link status bits, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link_frontend.u_port_assembler*.held_word", "u_link_frontend.u_timebin_counter.held_bin"]
reason = "held for eight link cycles after the word-ready toggle and captured only after that toggle has passed its synchronizer; a link reset clears them only while the capturing side is held in reset, which the same request asserts in the same cycle"

[[crossing]]
scheme = "qualified"
from = ["u_readout_core.u_trigger_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_spi_slave.address", "u_spi_slave.write_data"]
reason = "held in the SPI domain until the next frame and captured after the write or read toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spi_bridge.read_holding"]
reason = "written one cycle before the read-ready toggle and loaded into the SPI shift register only after that toggle has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_register_file.link_reset_request"]
modes = ["func"]
reason = "the link reset request asserts the link domain's reset asynchronously, because link_clk may be stopped, and is released through a reset synchronizer on link_clk; on the clk side it asserts the reset of the link crossings in the same cycle, released through that side's own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.*"]
modes = ["func"]
reason = "rst_n asserts every reset synchronizer asynchronously and is released through them"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_slave.*"]
modes = ["func"]
reason = "the SPI flops take rst_n with no synchronizer, because spi_sclk runs only inside a frame; rst_n is released at least 100 ns before the first frame, while spi_sclk is stopped"
