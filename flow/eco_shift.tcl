source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

# Shift mode is repaired on the routed wires ahead of the main ECO, with its own constraints, since
# the tree stage could only estimate the scan inputs' hold. Its changes get guides here and are routed
# with the rest of the ECO.
read_db $backend(build)/route.odb
set ::clock_tree_built 1
read_timing shift
set_propagated_clock [all_clocks]
routing_layers
set_dont_use $kit(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $backend(build)/route.$corner.spef
}

# Nets that the repair creates or changes have no extracted parasitics. Without a source of estimates
# they were timed with no wire at all: a drive-1 buffer 900 um from an SRAM data pin read 0.07 ns of slew
# and routed to 2.37 ns. They are estimated from placement instead.
est::set_parasitics_src placement
report_stage_timing eco_shift_before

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
repair_timing -setup -setup_margin $backend(eco_setup_margin) -max_buffer_percent 2
repair_timing -hold -hold_margin $backend(eco_hold_margin) -max_buffer_percent 2
unset_path_exceptions -to [get_ports $backend(forwarded_outputs)]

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
global_route -end_incremental -congestion_report_file $backend(reports)/eco_shift_congestion.rpt

global_connect
write_db $backend(build)/eco_shift.odb
report_stage_timing eco_shift
