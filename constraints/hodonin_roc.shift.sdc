set shift_period 40.0

# clk
# In shift mode the link and SPI domains are clocked from clk through the clock muxes.
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# out_clk, forwarded from clk
# The output link is source synchronous, so its data is timed against the clock as it leaves the out_clk pad.
create_generated_clock -name out_clk -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup 0.3 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# shift mode
# Test mode on selects clk at both clock muxes, and scan enable on holds the clock gates open and the scan flops in shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board drivers
# Every input is driven as if by a drive-8 buffer on the board, the strongest that the limits admit.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# board loads, in the Liberty unit of pF
set_load 8.0 [get_ports {out_data[*] out_valid busy out_clk spi_miso}]

# design limits
# Both are derived in the specification (Constraints). The Liberty limits of the output pads' board-side
# pins are replaced by their tables' range at sign-off, not here.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# tester inputs and outputs
# The tester samples and drives a quarter period away from clk, so ten of the 40 ns go to the board.
set tester_inputs [get_ports {port*_data[*] port*_frame trigger spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 0.5 $tester_inputs
set link_outputs [get_ports {out_data[*] out_valid busy}]
set_output_delay -clock out_clk -max 10.0 $link_outputs
set_output_delay -clock out_clk -min 0.0 $link_outputs
set_output_delay -clock clk -max 10.0 [get_ports spi_miso]
set_output_delay -clock clk -min 0.0 [get_ports spi_miso]

# reset
# In test mode rst_n bypasses the reset synchronizers and has no clock at the board, so it is bounded to one
# functional period like the functional reset.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# Hold is meaningless for a port with no launching clock.
set_false_path -hold -from [get_ports rst_n]
