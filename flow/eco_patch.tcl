source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

# ECO_NAME prefixes the log lines, reports, and new cells and nets
set eco $::env(ECO_NAME)
read_db $::env(FROZEN_ODB)
set ::clock_tree_built 1
read_timing func
set_propagated_clock [all_clocks]
routing_layers
set_dont_use $kit(DONT_USE_CELLS)
set block [ord::get_db_block]
set stage_start [clock seconds]
set step_start $stage_start

proc step_time {name} {
  set now [clock seconds]
  puts "$::eco step $name: [expr {$now - $::step_start}] s"
  set ::step_start $now
}

foreach corner {slow fast} {
  read_spef -corner $corner $::env(FROZEN_SPEF).$corner.spef
}
est::set_parasitics_src placement
report_stage_timing ${eco}_before
report_wire_length -net * -detailed_route -summary
step_time read

# Every placed cell is held while the patch goes in, so only the cells that it adds can move. Filler
# cells go first, since remove_fillers leaves held ones in place.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}
global_route -start_incremental
step_time incremental_start

# patch
source $backend(build)/patch.tcl
set touched [dict create]

proc patch_net {reference} {
  global block touched eco
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "patch names $name, which the database does not hold"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${eco}_net_[string map {/ _ . _} $name]_$pin]
        $iterm connect $net
      }
    }
    const {
      set master [dict get {0 sg13g2_tielo 1 sg13g2_tiehi} $name]
      set inst [$block findInst ${eco}_tie$name]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${eco}_tie$name]
        set net [odb::dbNet_create $block ${eco}_net_tie$name]
        [$inst findITerm [dict get {0 L_LO 1 L_HI} $name]] connect $net
      }
      set net [[$inst findITerm [dict get {0 L_LO 1 L_HI} $name]] getNet]
    }
  }
  dict set touched [$net getName] 1
  return $net
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master
  lappend added [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
}
foreach pin $eco_pins {
  lassign $pin name mterm reference
  [[$block findInst $name] findITerm $mterm] connect [patch_net $reference]
}
set released {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name mterm reference
  set iterm [[$block findInst $name] findITerm $mterm]
  if {[$iterm getNet] ne "NULL"} {
    lappend released [$iterm getNet]
  }
  $iterm disconnect
  $iterm connect [patch_net $reference]
  dict set touched [[$iterm getNet] getName] 1
}
foreach inst [$block getInsts] {
  if {[string match ${eco}_tie* [$inst getName]]} {
    lappend added $inst
  }
}

# dead logic
# A gate whose outputs no longer reach a pin goes, and so do the antenna diodes left on its nets.
# Registers, clock gates, macros and pads stay whatever they drive.
proc is_load {iterm} {
  return [expr {[$iterm isInputSignal] && ![string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]}]
}
set removed {}
set removed_nets {}
set queue $released
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[lsearch -exact $removed_nets [$net getName]] >= 0} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[is_load $iterm] ? $iterm : [continue]}}]
  if {[llength $loads]} {
    dict set touched [$net getName] 1
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  set sweepable 1
  foreach inst $drivers {
    set master [$inst getMaster]
    if {![$master isCore] || [is_register $master] || [regexp {^sg13g2_s?lgcp} [$master getName]]} {
      set sweepable 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set sweepable 0
      }
    }
  }
  if {!$sweepable} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend removed "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  lappend removed_nets [$net getName]
  odb::dbNet_destroy $net
}
foreach line $removed {
  puts "$eco removed: $line"
}
step_time patch

# placement
# Each new cell starts at the centre of the cells that it connects to, and the legalizer finds it
# free sites from there.
for {set round 0} {$round < 3} {incr round} {
  foreach inst $added {
    if {[$inst getPlacementStatus] ne "NONE" && $round == 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] connects to no placed cell"
  }
  puts "$eco start [$inst getName] at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]"
}
global_connect
detailed_placement
check_placement -verbose
step_time placement

# repair of the new paths
# Repair runs only where a path through the patch misses its margin, because it would otherwise also
# work on frozen paths that sign-off has passed.
# Paths through the new cells and into the rewired pins count, so a patch that only moves pins is
# judged too.
set new_pins [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]]]
proc endpoint_option {name} {
  expr {[is_register [[[ord::get_db_block] findInst $name] getMaster]] ? "to" : "through"}
}
set patch_paths {}
if {[llength $added]} {
  lappend patch_paths -through $new_pins
}
foreach endpoint $eco_endpoints {
  lassign $endpoint name mterm
  set pin [sta::find_pin $name/$mterm]
  if {$pin eq "NULL"} {
    error "the timer does not find $name/$mterm"
  }
  lappend patch_paths -[endpoint_option $name] $pin
}
# The timer frees the paths of one search at the next, so each is read before the next starts.
set missed {}
foreach check {max min} {
  set margin [dict get [list max $backend(eco_setup_margin) min $backend(eco_hold_margin)] $check]
  foreach {option pins} $patch_paths {
    foreach path [find_timing_paths $option $pins -path_delay $check -sort_by_slack -group_path_count 3] {
      set slack [get_property $path slack]
      puts [format "$eco new path %s slack %.3f ns to %s" [dict get {max setup min hold} $check] $slack \
        [get_full_name [get_property $path endpoint]]]
      if {$slack < $margin && $check ni $missed} {
        lappend missed $check
      }
    }
  }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
if {"max" in $missed} {
  repair_timing -setup -setup_margin $backend(eco_setup_margin) -max_buffer_percent 1
}
if {"min" in $missed} {
  repair_timing -hold -hold_margin $backend(eco_hold_margin) -max_buffer_percent 1
}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend added $inst
    foreach net [output_nets $inst] {
      dict set touched [$net getName] 1
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
detailed_placement
check_placement -verbose
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
step_time repair

# incremental route
# The wires of every net whose pins changed are removed, and the router rebuilds them from new guides.
# ECO_RELEASE names more nets to route with them, for a held wire that blocks a new pin.
foreach name [expr {[info exists ::env(ECO_RELEASE)] ? $::env(ECO_RELEASE) : {}}] {
  dict set touched $name 1
}

# ECO_WINDOW (um) releases every net whose wire passes that close to a new cell, so that the router
# meets no held wire at the new pins. Supply and clock nets stay held.
set window [expr {[info exists ::env(ECO_WINDOW)] ? round($::env(ECO_WINDOW) * [$block getDbUnitsPerMicron]) : 0}]
if {$window > 0} {
  set areas [lmap inst $added {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]
  }]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set walk [odb::dbWirePathItr]
  set windowed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set near 0
    $walk begin $wire
    while {!$near && [$walk getNextPath $path]} {
      while {!$near && [$walk getNextShape $shape]} {
        set box [$shape cget -shape]
        foreach area $areas {
          lassign $area x1 y1 x2 y2
          if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      dict set touched [$net getName] 1
      incr windowed
    }
  }
  puts "$eco window releases $windowed nets"
}
report_wire_length -net [lmap name [dict keys $touched] {
  set net [$block findNet $name]
  expr {$net ne "NULL" && [$net getWire] ne "NULL" ? $name : [continue]}
}] -detailed_route -file $backend(reports)/${eco}_wire_before.csv
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "$eco rerouted: $name"
  incr rerouted
}
global_route -end_incremental -congestion_report_file $backend(reports)/${eco}_congestion.rpt
step_time global_route

# held wiring
# The detailed router destroys and rewrites the wire of every regular net that it reads, trunks
# included, whose tapered ends then come back at full width. Every net outside the patch is therefore
# made special for the route, with copies of its shapes as special wires, and its own wire is detached
# until the route ends. Special nets must have no guides (DRT-0218), so theirs are set aside.
set held_guides [dict create]
set held_wires [dict create]

proc hold_net {net} {
  global held_guides held_wires
  dict set held_guides [$net getName] [lmap guide [$net getGuides] {
    list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]
  }]
  $net clearGuides
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set point [$shape cget -point]
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    # Rectangle patches (the router's minimum-area fills) are not shapes of the wire's paths, so the
    # path walk above leaves them out. Without them the router spaced new wires from held wires by less
    # than the Metal2 rule where a patch stood, and marked nothing. Each patch is an offset from the
    # point before it; the raw entries give the offsets, and the decoder the point and layer, in order.
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 31) == 14} {
        lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
      }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    set patches 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        lassign $point x y
        lassign [lindex $offsets $patches] x1 y1 x2 y2
        odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
          [expr {$x + $x2}] [expr {$y + $y2}] NONE
        incr patches
      }
    }
    if {$patches != [llength $offsets]} {
      error "[$net getName]: [llength $offsets] rectangle patches in the wire, $patches decoded"
    }
    $wire detach
    dict set held_wires [$net getName] $wire
  }
  $net setSpecial
}

proc release_net {net} {
  global held_guides held_wires
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[dict exists $held_wires [$net getName]]} {
    [dict get $held_wires [$net getName]] attach $net
    dict unset held_wires [$net getName]
  }
  foreach guide [dict get $held_guides [$net getName]] {
    lassign $guide layer via_layer box congested on_term jumper
    set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $copy setIsConnectedToTerm $on_term
    $copy setIsJumper $jumper
  }
  dict unset held_guides [$net getName]
}

proc route_patch {} {
  global block backend touched held_guides eco
  set start [clock seconds]
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
      hold_net $net
    }
  }
  puts "$eco held [dict size $held_guides] nets in [expr {[clock seconds] - $start}] s"

  # With the frozen access points left in the database, the router crashed while writing its own
  # back (signal 11 in dbITerm::setAccessPoint). It computes them again, so they are removed first.
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }

  set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 64}]
  set report $backend(reports)/${eco}_drc.rpt
  file delete $report
  detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  set neighbours {}
  set markers 0
  if {[file exists $report]} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    set markers [regexp -all -line {^violation type} $text]
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
      if {[dict exists $held_guides $name] && $name ni $neighbours} {
        lappend neighbours $name
      }
    }
  }
  foreach name [dict keys $held_guides] {
    release_net [$block findNet $name]
  }
  puts "$eco router markers $markers"

  # A held wire that a new pin cannot avoid leaves a marker that the router cannot clear. Such a net
  # must join the patch from the start, because its frozen guides failed in a second route (DRT-0218).
  if {[llength $neighbours]} {
    error "router markers on held nets, to be routed with the patch by ECO_RELEASE: $neighbours"
  }
}

keep_sram_repeaters 0
route_patch
step_time detailed_route

# antennas
# Nets of new diodes join the patch, so that the router may reach them.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  set before_repair [dict create]
  foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
  }
  repair_antennas sg13g2_antennanp -iterations 1
  foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
      lappend added $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  route_patch
}
check_antennas -report_file $backend(reports)/${eco}_antennas.txt
keep_sram_repeaters 1
step_time antennas

# filler cells as the finish step places them
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
step_time fill

puts "$eco cells added [llength $added], removed [llength $removed]"
puts "$eco nets rerouted $rerouted"
report_wire_length -net * -detailed_route -summary
report_wire_length -net [lmap name [dict keys $touched] {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}] \
  -detailed_route -file $backend(reports)/${eco}_wire_after.csv
set stream [open $backend(build)/patch_pins.txt w]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      puts $stream "through [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach endpoint $eco_endpoints {
  lassign $endpoint name mterm
  puts $stream "[endpoint_option $name] $name/$mterm"
}
close $stream
set stream [open $backend(build)/rerouted.txt w]
puts $stream [join [lsort [dict keys $touched]] "\n"]
close $stream
write_db $backend(build)/final.odb
write_def $backend(build)/final.def
write_verilog $backend(build)/final.v
write_verilog -include_pwr_gnd $backend(build)/final_power.v

# Extraction drops the router's patches from the database in memory, so it follows the write.
extract_corners $backend(build) final
report_stage_timing $eco
step_time extraction
puts "$eco runtime: [expr {[clock seconds] - $stage_start}] s"
