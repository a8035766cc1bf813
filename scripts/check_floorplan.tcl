set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/settings.tcl

set odb_file build/flow/detail_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}

set failures 0
proc item {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

if {![file exists $odb_file]} {
  item 0 database "$odb_file is missing"
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# utilization, without fill and decap
# Accepted only within the tolerance, or below it when the core is already at its row floor.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER" && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set row_floor 0.0
foreach row $macro_rows {
  set width [expr {2 * $macro_margin + $macro_channel * ([llength $row] - 4)}]
  foreach slot [lrange $row 3 end] {
    set master [[$tech getDb] findMaster [dict get $macro_masters [lindex $slot 0],[lindex $slot 2]]]
    set width [expr {$width + [$master getWidth] / double($dbu)}]
  }
  set row_floor [expr {max($row_floor, $width)}]
}
set core_width [expr {[$core dx] / double($dbu)}]
set at_floor [expr {$core_width < $row_floor + 1.0}]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set target [expr {$routed ? $utilization_target : $utilization_target - $utilization_growth}]
set ok [expr {abs($utilization - $target) <= $utilization_tolerance || ($at_floor && $utilization < $target)}]
item $ok utilization [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, target %.1f +- %.1f %s, core %.1f um, row floor %.1f um)" \
  $utilization $cell_area $macro_area $core_area $target $utilization_tolerance \
  [expr {$routed ? "routed" : "placed"}] $core_width $row_floor]

# keep-out
set kx0 [expr {[$core xMax] - round($keepout_side * $dbu)}]
set ky0 [expr {[$core yMax] - round($keepout_side * $dbu)}]
set kx1 [$core xMax]
set ky1 [$core yMax]
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend intruders [$inst getName]
  }
}
item [expr {[llength $intruders] == 0}] keepout_instances "[llength $intruders] instances inside [lrange $intruders 0 4]"

set signal_shapes 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape xMin] < $kx1 && [$shape xMax] > $kx0 && [$shape yMin] < $ky1 && [$shape yMax] > $ky0} {
        incr signal_shapes
      }
    }
  }
}
item [expr {$signal_shapes == 0}] keepout_signal_wires "$signal_shapes signal shapes inside"

set top_layers {TopMetal1 TopMetal2}
set supply_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set lowest [[$via getBottomLayer] getName]
      } else {
        set lowest [[$box getTechLayer] getName]
      }
      if {$lowest ni $top_layers} {
        incr supply_shapes
      }
    }
  }
}
item [expr {$supply_shapes == 0}] keepout_supply_shapes "$supply_shapes supply shapes below TopMetal1 inside"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    set placement_blocked 1
  }
}
set routing_blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    lappend routing_blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer $keepout_layers {
  if {$layer ni $routing_blocked} {
    lappend missing $layer
  }
}
item [expr {$placement_blocked && [llength $missing] == 0}] keepout_blockages \
  "placement blockage [expr {$placement_blocked ? {present} : {missing}}], layers without a routing blockage: [expr {[llength $missing] ? $missing : {none}}]"

# pad ring
proc find_pads {block token} {
  set found {}
  if {[string match u_pad_* $token]} {
    foreach inst [$block getInsts] {
      if {[regexp "(^|\[./\])${token}(\[./\]|\$)" [$inst getName]] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
  } else {
    set bterm [$block findBTerm $token]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
          lappend found [$iterm getInst]
        }
      }
    }
  }
  return $found
}

proc pad_side {inst die} {
  set box [$inst getBBox]
  set gaps [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}

set listed 0
set all_pads [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $pad_masters} {
    dict set all_pads [$inst getName] [pad_side $inst $die]
  }
}
foreach {side tokens} $pad_sides {
  set expected {}
  set problems {}
  foreach token $tokens {
    set found [find_pads $block $token]
    if {[llength $found] != 1} {
      lappend problems "$token has [llength $found] pads"
      continue
    }
    set inst [lindex $found 0]
    if {![dict exists $all_pads [$inst getName]]} {
      lappend problems "$token is a [[$inst getMaster] getName]"
      continue
    }
    if {[dict get $all_pads [$inst getName]] ne $side} {
      lappend problems "$token is on the [dict get $all_pads [$inst getName]] side"
    }
    dict unset all_pads [$inst getName]
    lappend expected $inst
    incr listed
  }
  set keyed {}
  foreach inst $expected {
    set box [$inst getBBox]
    set position [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
    lappend keyed [list $position $inst]
  }
  set order [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  if {$order ne $expected} {
    lappend problems "order differs from the settings"
  }
  set touching 0
  foreach left [lrange $order 0 end-1] right [lrange $order 1 end] {
    set a [$left getBBox]
    set b [$right getBBox]
    set gap [expr {$side in {west east} ? [$b yMin] - [$a yMax] : [$b xMin] - [$a xMax]}]
    if {$gap <= 0} {
      incr touching
    }
  }
  if {$touching} {
    lappend problems "$touching pairs of pads abut without a filler"
  }
  item [expr {[llength $problems] == 0}] pads_$side \
    "[llength $expected] of [llength $tokens] pads found, problems: [expr {[llength $problems] ? [join $problems {, }] : {none}}]"
}
item [expr {[dict size $all_pads] == 0}] pads_unlisted "[dict size $all_pads] pad cells not in the settings [lrange [dict keys $all_pads] 0 4]"

# macros
set bad_orient {}
set outside {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set overlapping 0
foreach a $macros {
  foreach b $macros {
    if {$a ne $b && [overlaps [$a getBBox] [[$b getBBox] xMin] [[$b getBBox] yMin] [[$b getBBox] xMax] [[$b getBBox] yMax]]} {
      incr overlapping
    }
  }
}
item [expr {[llength $macros] == 10}] macro_count "[llength $macros] macros, 10 planned"
item [expr {[llength $bad_orient] == 0}] macro_orientation "[llength $bad_orient] macros neither R0 nor MX [join $bad_orient {, }]"
item [expr {[llength $outside] == 0 && $overlapping == 0}] macro_inside_core "[llength $outside] outside the core, [expr {$overlapping / 2}] overlapping pairs"

# TopMetal2 wide-line spacing
set tm2 [$tech findLayer TopMetal2]
set wide [expr {round(5.0 * $dbu)}]
set run [expr {round(50.0 * $dbu)}]
set rects {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set close 0
foreach a $rects {
  lassign $a ax0 ay0 ax1 ay1
  if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide} {
    continue
  }
  foreach b $rects {
    lassign $b bx0 by0 bx1 by1
    set x_run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set y_run [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {($x_run > $run && $y_gap > 0 && $y_gap < $wide) || ($y_run > $run && $x_gap > 0 && $x_gap < $wide)} {
      incr close
    }
  }
}
item [expr {$close == 0}] topmetal2_spacing "$close wide TopMetal2 lines closer than 5 um to a neighbour over 50 um"

# routing layers
set layer_names {Metal1 Metal2 Metal3 Metal4 Metal5}
set db_min [$block getMinRoutingLayer]
set db_max [$block getMaxRoutingLayer]
set ok [expr {$min_routing_layer in $layer_names && $max_routing_layer eq "Metal5"
  && [[$tech findLayer $max_routing_layer] getRoutingLevel] == $db_max
  && [[$tech findLayer $min_routing_layer] getRoutingLevel] == $db_min}]
item $ok routing_layers "settings $min_routing_layer to $max_routing_layer, database levels $db_min to $db_max"

# Via4 on SRAM supply pins
set via4 [$tech findLayer Via4]
set counted 0

# Via4 cut centres of a supply net over a macro, gathered once for each macro and net
proc via4_cuts {inst net} {
  set key [$inst getName],[$net getName]
  if {[info exists ::via4_cache($key)]} {
    return $::via4_cache($key)
  }
  set macro [$inst getBBox]
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || ![overlaps $box [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[$via getBottomLayer] ne [$::tech findLayer Metal4]} {
        continue
      }
      lassign [$box getViaXY] vx vy
      foreach cut [$via getBoxes] {
        if {[$cut getTechLayer] eq $::via4} {
          lappend centres [expr {$vx + ([$cut xMin] + [$cut xMax]) / 2}] [expr {$vy + ([$cut yMin] + [$cut yMax]) / 2}]
        }
      }
    }
  }
  set ::via4_cache($key) $centres
  return $centres
}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    continue
  }
  set ox [[$inst getBBox] xMin]
  if {[$inst getOrient] eq "MX"} {
    set oy [[$inst getBBox] yMax]
    set flip -1
  } else {
    set oy [[$inst getBBox] yMin]
    set flip 1
  }
  foreach pin {VDD! VDDARRAY! VSS!} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set y0 [expr {$oy + $flip * [$box yMin]}]
        set y1 [expr {$oy + $flip * [$box yMax]}]
        lappend shapes [list [expr {$ox + [$box xMin]}] [expr {min($y0, $y1)}] [expr {$ox + [$box xMax]}] [expr {max($y0, $y1)}]]
      }
    }
    set cuts 0
    if {$net ne "NULL"} {
      foreach {cx cy} [via4_cuts $inst $net] {
        foreach shape $shapes {
          lassign $shape x0 y0 x1 y1
          if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
            incr cuts
            break
          }
        }
      }
    }
    item [expr {$cuts >= $sram_via4_minimum}] via4_[$inst getName]/$pin "$cuts cuts, at least $sram_via4_minimum"
    incr counted
  }
}
item [expr {$counted == 12}] via4_pins "$counted supply pins counted on 1024x64 macros, 12 expected"

# scan chains
# Each chain is traced in the database from its scan-in pad through SCD pins and lockup latches, across
# buffers and hold delay cells that repair may have put on the chain nets, to the pad of its scan output.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL" || [dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc reaches_pad {net pad} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL" || [dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$inst eq $pad} {
        return 1
      }
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_mux2_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return 0
}

proc port_pad {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
set lengths {}
set chain_problems {}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in port[expr {$chain / 2}]_data\[[expr {$chain % 2}]\]
  set scan_out out_data\[$chain\]
  set in_pad [port_pad $scan_in]
  set out_pad [port_pad $scan_out]
  if {$in_pad eq "NULL" || $out_pad eq "NULL"} {
    lappend chain_problems "chain $chain: pad of $scan_in or $scan_out missing"
    continue
  }
  set net [[$in_pad findITerm p2c] getNet]
  set length 0
  set last_flop {}
  set visited {}
  while 1 {
    set next [chain_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend chain_problems "chain $chain forks after $length elements"
      break
    }
    set element [lindex $next 0]
    if {[dict exists $visited [$element getName]]} {
      lappend chain_problems "chain $chain loops at [$element getName]"
      break
    }
    dict set visited [$element getName] 1
    if {[$element findITerm SCD] ne "NULL"} {
      incr length
      set last_flop [$element getName]
    }
    set net [[$element findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_problems "chain $chain: [$element getName] drives nothing"
      break
    }
  }
  if {![reaches_pad $net $out_pad]} {
    lappend chain_problems "chain $chain does not end on $scan_out"
  }
  if {$length > 0 && [string match {*u_sync*.stage*} $last_flop]} {
    lappend chain_problems "chain $chain ends on the synchronizer stage $last_flop"
  }
  lappend lengths $length
  incr chained $length
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
item [expr {[llength $chain_problems] == 0 && [llength $lengths] == 8}] scan_chains \
  "lengths {$lengths}, problems: [expr {[llength $chain_problems] ? [join $chain_problems {; }] : {none}}]"
item [expr {$chained == $scan_flops && $scan_flops > 0}] scan_flops_chained "$chained of $scan_flops scan flops on a chain"
# Chains within 1% of each other shift in the same number of cycles to within 8 cycles.
item [expr {$longest > 0 && $longest - $shortest <= $longest / 100 + 1}] scan_balance \
  "shortest $shortest, longest $longest"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures failed)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
