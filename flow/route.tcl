source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

read_db $backend(build)/global_route.odb
set ::clock_tree_built 1
read_timing func
set_propagated_clock [all_clocks]
routing_layers
set block [ord::get_db_block]
set stage_start [clock seconds]

keep_sram_repeaters 0

# detailed route
detailed_route \
  -output_drc $backend(reports)/route_drc.rpt \
  -output_maze $backend(build)/route_maze.log \
  -droute_end_iter 64 \
  -verbose 1

# antennas
# Each repair round reruns the router's first passes, so at most three are tried.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route \
    -output_drc $backend(reports)/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
check_antennas -report_file $backend(reports)/route_antennas.txt

keep_sram_repeaters 1
global_connect
write_db $backend(build)/route.odb

# Extraction drops the router's patches from the database in memory, so it follows the write.
extract_corners $backend(build) route
report_stage_timing route

# reports
set drc_count 0
if {[file exists $backend(reports)/route_drc.rpt]} {
  set stream [open $backend(reports)/route_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
set out [open $backend(reports)/route_summary.txt w]
puts $out "router violations $drc_count"
puts $out "antenna violations [check_antennas]"
puts $out "runtime [expr {[clock seconds] - $stage_start}] s"
close $out
puts [read [open $backend(reports)/route_summary.txt]]
