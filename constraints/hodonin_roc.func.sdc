set func_period 10.0
set link_period 10.0
set spi_period 100.0

# clk
create_clock -name clk -period $func_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# link_clk
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 0.3 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# spi_sclk
create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]
set_clock_uncertainty -setup 0.3 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# out_clk, forwarded from clk
# The output link is source synchronous, so its data is timed against the clock as it leaves the out_clk pad.
create_generated_clock -name out_clk -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup 0.3 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# functional mode
# Test mode off selects link_clk and spi_sclk at the clock muxes, and scan enable off opens the clock gates to their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# digitizer ports and trigger
set digitizer_inputs [get_ports {port*_data[*] port*_frame trigger}]
set_input_delay -clock link_clk -max 4.5 $digitizer_inputs
set_input_delay -clock link_clk -min 0.5 $digitizer_inputs

# output link
set link_outputs [get_ports {out_data[*] out_valid busy}]
set_output_delay -clock out_clk -max 4.0 $link_outputs
set_output_delay -clock out_clk -min 0.0 $link_outputs

# spi
# The master launches spi_cs_n and spi_mosi on the falling edge of spi_sclk (mode 0), half a period before the
# rising edge that samples them.
set_input_delay -clock spi_sclk -clock_fall -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# reset
# rst_n has no clock at the board, so it is bounded to one functional period and its release is left to the
# reset synchronizers.
set_max_delay $func_period -ignore_clock_latency -from [get_ports rst_n]
# Hold is meaningless for a port with no launching clock.
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# link_clk and spi_sclk are asynchronous to clk, and each crossing with clk goes through a synchronizer or
# a handshake, so both directions are bounded to the 10 ns period to keep a crossing within one cycle.
# The link and SPI domains never meet directly.
foreach {from to} {clk link_clk link_clk clk clk spi_sclk spi_sclk clk} {
  set_max_delay $func_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  # Hold between asynchronous clocks has no fixed edge relation, so it is not checked.
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
