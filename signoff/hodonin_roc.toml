include = "signoff/hodonin_roc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
name = ["pad_out_data*.u_pad.u_cell/pad", "u_pad_out_clk.u_cell/pad", "u_pad_out_valid.u_cell/pad", "u_pad_busy.u_cell/pad"]
reason = "board load of 8 pF on the forwarded output; the pad's delay and slew tables reach 15 pF"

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
