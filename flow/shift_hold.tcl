source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

# Shift mode clocks the link and SPI domains from clk through their own trees, so the scan inputs,
# the chains and the synchronizer paths between the domains get hold checks that normal operation
# does not have. They are repaired here with the shift constraints at both corners.
set stage $::env(TIMING_STAGE)
read_db $backend(build)/$stage.odb
set ::clock_tree_built 1
read_timing shift
set_propagated_clock [all_clocks]
routing_layers
set_dont_use $kit(DONT_USE_CELLS)
estimate_parasitics -placement

set_false_path -to [get_ports $backend(forwarded_outputs)]
repair_timing -hold -hold_margin $backend(hold_margin) -max_buffer_percent 5
unset_path_exceptions -to [get_ports $backend(forwarded_outputs)]
detailed_placement
check_placement -verbose

global_connect
write_db $backend(build)/$stage.odb
report_stage_timing ${stage}_shift
