source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/synth.odb
read_timing func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# synthesis buffers
# Removing them also joins each output pad to its port again, which the pad search below relies on.
if {$kit(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# die and core
set core_margin [expr {$seal_ring_offset + $bond_pad_size + $pad_row_height + $ring_space}]
set die_side [expr {2 * $core_margin + $core_side}]
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
initialize_floorplan -site $kit(PLACE_SITE) \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_x_end [expr {[$core xMax] / double($dbu)}]
set core_y_end [expr {[$core yMax] / double($dbu)}]

# tracks
# Metal1 to Metal5 follow the cells' own grid (0.48 um across, 0.42 um up) instead of the layers' pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad supplies
# Only the pads are connected here, because scan_replace crashes on cells whose supply pins are connected.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
proc find_pad {block token} {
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
  if {[llength $found] != 1} {
    error "pad $token: [llength $found] pad cells found"
  }
  return [lindex $found 0]
}

make_fake_io_site -name IOLibSite -width 1 -height $pad_row_height
make_fake_io_site -name IOLibCSite -width $pad_row_height -height $pad_row_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$seal_ring_offset + $bond_pad_size}]

foreach {side tokens} $pad_sides {
  set names {}
  foreach token $tokens {
    lappend names [[find_pad $block $token] getName]
  }
  place_pads -row IO_[string toupper $side] $names
}
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] \
  -offset [list 5.0 [expr {-$bond_pad_size}]]
remove_io_rows

# macros
proc macro_slot {inst} {
  set name [$inst getName]
  if {![regexp {u_memory_(low|high)} $name -> half]} {
    return ""
  }
  if {[regexp {u_latency_buffer(\d)} $name -> port]} {
    return [list latency $port $half]
  }
  if {[string match *u_derandomizer* $name]} {
    return [list derandomizer - $half]
  }
  return ""
}

set slots [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set slot [macro_slot $inst]
  set master [[$inst getMaster] getName]
  if {$slot eq "" || [dict get $macro_masters [lindex $slot 0],[lindex $slot 2]] ne $master} {
    error "macro [$inst getName] ($master) has no slot in the floorplan"
  }
  if {[dict exists $slots $slot]} {
    error "macro slot $slot is taken twice"
  }
  dict set slots $slot $inst
}

foreach row $macro_rows {
  set slot_list [lassign $row row_y row_x orient]
  set x [expr {$core_x + $row_x}]
  set y [expr {$core_y + round($row_y / $row_height) * $row_height}]
  foreach slot $slot_list {
    if {![dict exists $slots $slot]} {
      error "macro slot $slot is empty"
    }
    set inst [dict get $slots $slot]
    set x [expr {$core_x + ceil(($x - $core_x) / $site_width) * $site_width}]
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    $inst setOrient $orient
    $inst setLocation $x_dbu $y_dbu
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x_dbu - [$box xMin]}] [expr {2 * $y_dbu - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set x [expr {[[$inst getBBox] xMax] / double($dbu) + $macro_channel}]
    dict unset slots $slot
  }
}
if {[dict size $slots]} {
  error "macros left without a row: [dict keys $slots]"
}

# rows
# The gaps between the macros of a row get no rows, since no supply strap is sure to reach them.
cut_rows -halo_width_x [expr {$macro_channel / 2}] -halo_width_y $macro_halo

# keep-out
# Only the top supply straps may cross the keep-out, so cells, macros, signal wires and lower supply
# shapes are all barred from it, and its rows are removed to keep the Metal1 rails out.
set keepout [list [expr {$core_x_end - $keepout_side}] [expr {$core_y_end - $keepout_side}] $core_x_end $core_y_end]
create_blockage -region $keepout
set tech [ord::get_db_tech]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] $kx0 $ky0 $kx1 $ky1
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1 || [$box xMax] <= $kx0 || [$box xMin] >= $kx1} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set pitch [$row getSpacing]
  set sites [expr {($kx0 - [lindex $origin 0]) / $pitch}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $pitch
  }
}

# ties
# Ties are split once the macros are placed, so that each lands beside its load.
set tie_separation 5
foreach {cell port} [list {*}$kit(TIELO_CELL_AND_PORT) {*}$kit(TIEHI_CELL_AND_PORT)] {
  set lib [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $lib/$cell/$port
}

# report
report_design_area
write_db $build_dir/floorplan.odb
