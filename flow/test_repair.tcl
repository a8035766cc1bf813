source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

# In test mode the link and SPI domains are clocked from clk, so scan shift and scan capture time
# paths that normal operation does not have: the scan inputs, the chains, spi_miso against the tester,
# and the paths between the former clock domains. Each mode is repaired in a session of its own with
# its own constraints at both corners.
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
read_db $backend(build)/$stage.odb
set ::clock_tree_built 1
read_timing $mode
set_propagated_clock [all_clocks]
routing_layers
set_dont_use $kit(DONT_USE_CELLS)
estimate_parasitics -placement
set block [ord::get_db_block]
if {$stage eq "cts" && $mode eq "shift"} {
  source $flow_dir/spi_test_clock.tcl
}

set_false_path -to [get_ports $backend(forwarded_outputs)]
if {$mode eq "shift"} {
  repair_timing -setup -setup_margin $backend(setup_margin) -max_buffer_percent 2
}
repair_timing -hold -hold_margin $backend(test_hold_margin) -max_buffer_percent 5
unset_path_exceptions -to [get_ports $backend(forwarded_outputs)]

# port inputs
# The capture registers of the tester's inputs sit behind the whole tree while the tester holds its
# data for only 0.5 ns, and routing took up to 0.2 ns of hold from them. They get more margin from
# delay cells in front of each capture register. Scan inputs are left to the repair above, since in
# func mode the same delay would sit on their timed path to the first flop of the chain.
set tester_inputs [get_ports {port*_data[*] port*_frame trigger spi_cs_n spi_mosi}]
set port_delays 0
for {set round 0} {$round < 3} {incr round} {
  set endpoints [dict create]
  foreach path_end [find_timing_paths -path_delay min -from $tester_inputs -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $backend(test_port_hold_margin)] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin lib_pin_name] ne "SCD"} {
      dict set endpoints [get_full_name $pin] $pin
    }
  }
  if {[dict size $endpoints] == 0} {
    break
  }
  dict for {name pin} $endpoints {
    lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_hold_$port_delays
    incr port_delays
  }
  estimate_parasitics -placement
}
puts "port input delay cells: $port_delays"
detailed_placement
check_placement -verbose

global_connect
write_db $backend(build)/$stage.odb
report_stage_timing ${stage}_$mode
