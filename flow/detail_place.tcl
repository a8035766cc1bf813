source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/global_place.odb
read_timing func
routing_layers
set_dont_use $kit(DONT_USE_CELLS)
set block [ord::get_db_block]

# port nets
# The nets between the pads and the bond pads carry the board load, which only the pad may drive.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

# synchronizers
# Each first stage is moved beside the flop that it feeds, so that the pair resolves in one short hop.
set sync_pairs 0
foreach {first second} [synchronizer_stages [ord::get_db_block]] {
  $first setLocation {*}[$second getLocation]
  incr sync_pairs
}
puts "synchronizer pairs: $sync_pairs"

# electrical repair
# Case analysis hides the mode pins' nets from repair, although their slew and fanout limits hold in
# every mode, so repair runs with them free and the functional values are restored after it.
set mode_ports [get_ports {test_mode scan_en}]
unset_case_analysis $mode_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $mode_ports

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# With the stages side by side their nets are free again, since scan stitching joins them.
foreach {first second} [synchronizer_stages $block] {
  [[$first findITerm Q] getNet] setDoNotTouch 0
}

global_connect
write_db $build_dir/detail_place.odb

# reports
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER" && ![string match *decap* [$master getName]]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set summary [open $report_dir/detail_place_summary.txt w]
puts $summary [format "cells          %d" $cell_count]
puts $summary [format "cell area      %.0f um2" $cell_area]
puts $summary [format "macro area     %.0f um2" $macro_area]
puts $summary [format "core area      %.0f um2" $core_area]
puts $summary [format "utilization    %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
  > $report_dir/detail_place_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $report_dir/detail_place_hold_fast.txt
report_worst_slack -max > $report_dir/detail_place_slack.txt
report_tns -max >> $report_dir/detail_place_slack.txt
report_worst_slack -min >> $report_dir/detail_place_slack.txt
report_tns -min >> $report_dir/detail_place_slack.txt
report_checks -path_delay max -scenes slow -format end -group_path_count 1 > $report_dir/detail_place_groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/detail_place_electrical.txt
check_power_grid -net VDD
check_power_grid -net VSS

# congestion
# A global route is run for its overflow figures only, and is not saved.
global_route -allow_congestion -congestion_report_file $report_dir/detail_place_congestion.rpt -verbose
