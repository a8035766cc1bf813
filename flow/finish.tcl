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

# bond pad exit
# Each bond pad moves 4 um out from its pad cell, and a bar of its net on Metal2 to TopMetal2 closes the
# gap. With the 3 um pad strip of the cell that gives the 7 um of exit metal that Pad.fR asks for. The
# database holds the bar up to Metal5 only, since no signal wire may run above it, and the fill step
# draws the TopMetal1 and TopMetal2 parts into the layout from the list of bars.
set exit_step [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
set exit_layers [lmap name {Metal2 Metal3 Metal4 Metal5} {[ord::get_db_tech] findLayer $name}]
set exit_bars {}
foreach bond [$block getInsts] {
  if {[[$bond getMaster] getName] ne "bondpad_70x70"} {
    continue
  }
  set cell [[$block findInst [regsub {^IO_BOND_} [$bond getName] {}]] getBBox]
  set pad [$bond getBBox]
  lassign [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]] left bottom right top
  set dx 0
  set dy 0
  if {$top == [$cell yMin]} {
    set dy [expr {-$exit_step}]
    set bar [list $left [expr {$top - $exit_step}] $right $top]
  } elseif {$bottom == [$cell yMax]} {
    set dy $exit_step
    set bar [list $left $bottom $right [expr {$bottom + $exit_step}]]
  } elseif {$right == [$cell xMin]} {
    set dx [expr {-$exit_step}]
    set bar [list [expr {$right - $exit_step}] $bottom $right $top]
  } elseif {$left == [$cell xMax]} {
    set dx $exit_step
    set bar [list $left $bottom [expr {$left + $exit_step}] $top]
  } else {
    error "[$bond getName] does not abut its pad cell"
  }
  lassign [$bond getLocation] x y
  $bond setPlacementStatus PLACED
  $bond setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $bond setPlacementStatus FIRM

  # port pins follow the pad
  set net [[$bond findITerm pad] getNet]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] >= $left && [$box yMin] >= $bottom && [$box xMax] <= $right && [$box yMax] <= $top} {
          set layer [$box getTechLayer]
          set moved [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] \
            [expr {[$box yMax] + $dy}]]
          odb::dbBox_destroy $box
          odb::dbBox_create $bpin $layer {*}$moved
        }
      }
    }
  }

  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  foreach layer $exit_layers {
    odb::dbSBox_create $wire $layer {*}$bar STRIPE
  }
  lappend exit_bars "\[[join [lmap value $bar {ord::dbu_to_microns $value}] {, }]\]"
}

# fill blockages for the layout: the keep-out and the SRAMs, and the bond pad exits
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
puts $stream "{\"keepout\": \[[join $keepout {, }]\], \"macros\": \[[join $macros {, }]\],\
  \"exit_bars\": \[[join $exit_bars {, }]\]}"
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
