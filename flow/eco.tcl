source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

read_db $backend(build)/eco_shift.odb
set ::clock_tree_built 1
read_timing func
set_propagated_clock [all_clocks]
routing_layers
set_dont_use $kit(DONT_USE_CELLS)
set stage_start [clock seconds]

# The output pads' own pins carry the board load, which passes on their tables, so they are not counted.
proc electrical_violations {} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::backend(build)/electrical.tmp
  set stream [open $::backend(build)/electrical.tmp]
  set found [lsearch -all -inline -regexp [split [read $stream] "\n"] {VIOLATED}]
  close $stream
  file delete $::backend(build)/electrical.tmp
  return [lsearch -all -inline -not -regexp $found {u_cell/pad\s}]
}

# The forwarded outputs are judged one corner at a time, so they are left out of this count and of
# the repairs below.
proc open_items {} {
  set_false_path -to [get_ports $::backend(forwarded_outputs)]
  set items [dict create \
    setup [expr {[sta::worst_slack_cmd max] < 0}] \
    hold [expr {[sta::worst_slack_cmd min] < 0}] \
    electrical [llength [electrical_violations]] \
    antenna [expr {[check_antennas] > 0}]]
  unset_path_exceptions -to [get_ports $::backend(forwarded_outputs)]
  return $items
}

foreach corner {slow fast} {
  read_spef -corner $corner $backend(build)/route.$corner.spef
}

# Nets that the repair creates or changes have no extracted parasitics. Without a source of estimates
# they were timed with no wire at all: a drive-1 buffer 900 um from an SRAM data pin read 0.07 ns of slew
# and routed to 2.37 ns. They are estimated from placement instead.
est::set_parasitics_src placement
report_stage_timing eco_before
set items [open_items]
puts "open before the ECO: $items"

# repair round
# Cells move only where repair adds or resizes them. The round always runs, because it also routes
# the cells of the shift-mode repair.
set block [ord::get_db_block]
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set fixed [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental

set_false_path -to [get_ports $backend(forwarded_outputs)]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $backend(eco_slew_margin) -cap_margin $backend(eco_cap_margin)
repair_timing -setup -setup_margin $backend(eco_setup_margin) -max_buffer_percent 2
repair_timing -hold -hold_margin $backend(eco_hold_margin) -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -to [get_ports $backend(forwarded_outputs)]

# Resized cells are freed again, or the larger ones would stay on top of their neighbours.
dict for {name master} $fixed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
dict for {name master} $fixed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

global_route -end_incremental -congestion_report_file $backend(reports)/eco_congestion.rpt

# Every signal wire is removed and the nets are routed again on their guides. Routing only the
# touched nets stopped on wires and pins that the repair had not touched (DRT-1010, DRT-1231),
# again on other nets after each retry.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
keep_sram_repeaters 0
repair_antennas sg13g2_antennanp -iterations 3
detailed_route -output_drc $backend(reports)/eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $backend(reports)/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $backend(reports)/eco_antennas.txt
keep_sram_repeaters 1

global_connect
write_db $backend(build)/eco.odb

# Extraction drops the router's patches from the database in memory, so it follows the write.
extract_corners $backend(build) eco
puts "open after the ECO: [open_items]"

# reports
report_stage_timing eco
puts "eco runtime: [expr {[clock seconds] - $stage_start}] s"
