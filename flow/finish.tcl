source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

read_db $backend(build)/eco.odb
set stage_start [clock seconds]

# filler cells
# Decap cells are left out, since they break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# port pins
# Each signal port is declared on its bond pad's Metal5, where the signal layers end, in place of the
# TopMetal2 shape that place_bondpad gives it. The bond pad is drawn through to TopMetal2 either way.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  foreach box $boxes {
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    odb::dbBox_create $bpin $metal5 {*}$box
  }
}

# fill blockages for the layout: the keep-out and the SRAMs
set core [$block getCoreArea]
set keepout [lmap value [list [expr {[$core xMax] - round($keepout_side * [$block getDbUnitsPerMicron])}] \
  [expr {[$core yMax] - round($keepout_side * [$block getDbUnitsPerMicron])}] [$core xMax] [$core yMax]] {
  ord::dbu_to_microns $value
}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros "\[[join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] {, }]\]"
  }
}
set stream [open $backend(build)/fill_blockages.json w]
puts $stream "{\"keepout\": \[[join $keepout {, }]\], \"macros\": \[[join $macros {, }]\]}"
close $stream
set die [$block getDieArea]
set stream [open $backend(build)/die_size.txt w]
puts $stream "[ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
close $stream

write_db $backend(build)/final.odb
write_def $backend(build)/final.def
write_verilog $backend(build)/final.v
write_verilog -include_pwr_gnd $backend(build)/final_power.v
puts "finish runtime: [expr {[clock seconds] - $stage_start}] s"
