source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/detail_place.odb
read_timing func
routing_layers
set_dont_use $kit(DONT_USE_CELLS)
set block [ord::get_db_block]
set scan_dir [file normalize [expr {[info exists env(SCAN_BUILD)] ? $env(SCAN_BUILD) : "$build_dir/../scan"}]]
file mkdir $scan_dir

set chain_count 8
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tiehi_master [[ord::get_db] findMaster [lindex $kit(TIEHI_CELL_AND_PORT) 0]]
set tiehi_pin [lindex $kit(TIEHI_CELL_AND_PORT) 1]
# Synchronizer first stages are kept directly ahead of their second stage, so that their output feeds
# that flop alone and no chain ends on one.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pad_of {port pin} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set pad_pin [[$iterm getInst] findITerm $pin]
    if {$pad_pin ne "NULL"} {
      return $pad_pin
    }
  }
  error "no pad pin $pin on port $port"
}

# clock branches
# A branch is the net that clocks a flop once buffers are stripped. In test mode every branch comes from
# clk, and a flop behind an odd number of inverters shifts on the falling edge.
proc clock_branch {net} {
  set falling 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      break
    }
    if {[string match sg13g2_inv_* [$master getName]]} {
      set falling [expr {!$falling}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list [$net getName] $falling]
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    lappend flops $name
    set flop_inst($name) $inst
    set flop_place($name) [center_of $inst]
    lassign [clock_branch [[$inst findITerm CLK] getNet]] flop_branch($name) flop_falling($name)
  }
}
puts "scan flops: [llength $flops]"

# units, a flop or a synchronizer pair
set paired {}
foreach name $flops {
  foreach pattern $first_stage_patterns {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      set loads {}
      foreach iterm [[[$flop_inst($name) findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set second [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] ne [[$second getMaster] findMTerm D]
          || ![info exists flop_inst([$second getName])]} {
        error "first stage $name does not feed exactly one flop's D"
      }
      if {$flop_branch($name) ne $flop_branch([$second getName])} {
        error "the stages of $name are on different clock branches"
      }
      set unit_flops($name) [list $name [$second getName]]
      dict set paired [$second getName] 1
      break
    }
  }
}
set units {}
foreach name $flops {
  if {[dict exists $paired $name]} {
    continue
  }
  lappend units $name
  if {![info exists unit_flops($name)]} {
    set unit_flops($name) [list $name]
  }
  set last [lindex $unit_flops($name) end]
  # A falling-edge flop adds no shift cycle, because its successor takes the same bit half a period later.
  set unit_weight($name) 0
  foreach flop $unit_flops($name) {
    incr unit_weight($name) [expr {!$flop_falling($flop)}]
  }
  set unit_entry($name) $flop_place($name)
  set unit_exit($name) $flop_place($last)
}
puts "synchronizer pairs: [dict size $paired]"

# regions
# The die is cut in halves of equal shift length along the longer side, three times over.
proc split_region {members levels} {
  if {$levels == 0} {
    return [list $members]
  }
  set xs {}
  set ys {}
  foreach unit $members {
    lappend xs [lindex $::unit_entry($unit) 0]
    lappend ys [lindex $::unit_entry($unit) 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex $::unit_entry($a) $axis] - [lindex $::unit_entry($b) $axis]}
  }} $axis] $members]
  set total 0
  foreach unit $sorted {
    incr total $::unit_weight($unit)
  }
  set half 0
  set cut 0
  foreach unit $sorted {
    if {2 * ($half + $::unit_weight($unit)) > $total + 1} {
      break
    }
    incr half $::unit_weight($unit)
    incr cut
  }
  concat [split_region [lrange $sorted 0 [expr {$cut - 1}]] [expr {$levels - 1}]] \
    [split_region [lrange $sorted $cut end] [expr {$levels - 1}]]
}
set regions [split_region $units 3]

# scan inputs and outputs
# Chain 2P+B is fed from portP_data[B]; its input net already reaches the port capture flop.
# Chain N ends at the test-mode mux of out_data[N], in place of the tie-low cell on the mux input.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port "port[expr {$chain / 2}]_data\[[expr {$chain % 2}]\]"
  set scan_in_port($chain) $port
  set scan_in_net($chain) [[pad_of $port p2c] getNet]
  set scan_in_place($chain) [center_of [[pad_of $port p2c] getInst]]
  foreach iterm [$scan_in_net($chain) getITerms] {
    if {[$iterm isInputSignal]} {
      set scan_in_place($chain) [center_of [$iterm getInst]]
    }
  }

  set port "out_data\[$chain\]"
  set scan_out_port($chain) $port
  set net [[pad_of $port c2p] getNet]
  while {[string match sg13g2_buf_* [[[[driver_of $net] getInst] getMaster] getName]]} {
    set net [[[[driver_of $net] getInst] findITerm A] getNet]
  }
  set ties {}
  foreach iterm [[[driver_of $net] getInst] getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL" && [driver_of $input_net] ne "NULL"
        && [[[[driver_of $input_net] getInst] getMaster] getName] eq "sg13g2_tielo"} {
      lappend ties $iterm
    }
  }
  if {[llength $ties] != 1} {
    error "no single tie-low placeholder at the mux of $port"
  }
  set scan_out_pin($chain) [lindex $ties 0]
  set scan_out_place($chain) [center_of [[lindex $ties 0] getInst]]
}

# regions to chains
# Every assignment of the eight regions is tried, and the one with the shortest input and output wires
# to the region centres is kept.
set index 0
foreach region $regions {
  set sum_x 0
  set sum_y 0
  foreach unit $region {
    incr sum_x [lindex $unit_entry($unit) 0]
    incr sum_y [lindex $unit_entry($unit) 1]
  }
  set centre [list [expr {$sum_x / [llength $region]}] [expr {$sum_y / [llength $region]}]]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cost($chain,$index) [expr {[distance $scan_in_place($chain) $centre] + [distance $centre $scan_out_place($chain)]}]
  }
  incr index
}
proc best_assignment {chain free} {
  if {$free eq ""} {
    return [list 0 {}]
  }
  set best {}
  foreach region $free {
    lassign [best_assignment [expr {$chain + 1}] [lsearch -all -inline -not -exact $free $region]] rest order
    set total [expr {$::cost($chain,$region) + $rest}]
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total [linsert $order 0 $region]]
    }
  }
  return $best
}
set assignment [lindex [best_assignment 0 {0 1 2 3 4 5 6 7}] 1]

# chain order
# Inside a region the flops of one clock branch are taken together, each time the nearest one next, and
# the branch with the nearest flop follows. A synchronizer pair never opens a branch, so the flop ahead of
# its first stage is of its own clock.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set remaining {}
  foreach unit [lindex $regions [lindex $assignment $chain]] {
    dict lappend remaining $flop_branch($unit) $unit
  }
  set here $scan_in_place($chain)
  set order {}
  set branch ""
  while {[dict size $remaining] > 0} {
    set opening [expr {![dict exists $remaining $branch]}]
    if {$opening} {
      set candidates {}
      dict for {name members} $remaining {
        lappend candidates {*}$members
      }
      set singles {}
      foreach unit $candidates {
        if {[llength $unit_flops($unit)] == 1} {
          lappend singles $unit
        }
      }
      if {$singles ne ""} {
        set candidates $singles
      }
    } else {
      set candidates [dict get $remaining $branch]
    }
    set best ""
    foreach unit $candidates {
      set gap [distance $here $unit_entry($unit)]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set next $unit
      }
    }
    set branch $flop_branch($next)
    lappend order {*}$unit_flops($next)
    set here $unit_exit($next)
    set members [lsearch -all -inline -not -exact [dict get $remaining $branch] $next]
    if {$members eq ""} {
      dict unset remaining $branch
    } else {
      dict set remaining $branch $members
    }
  }
  set chain_order($chain) $order
}

# stitching
# A lockup latch is put where the chain passes to another clock branch. It is clocked with the flop
# ahead, open while that clock is low, so the next flop keeps half a period of hold against any skew
# between the branches. Falling-edge flops need none on either side: the half period is already there.
# The latch is placed beside the flop that it feeds, so that the long hop between branches is driven
# by a flop output that repair can buffer, and not by the drive-1 latch (316 fF at sign-off otherwise).
set scan_enable_net [[pad_of scan_en p2c] getNet]
set report [open $scan_dir/chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net $scan_in_net($chain)
  set previous ""
  set chain_lockups 0
  set length 0
  set was_falling 0
  set wire [distance $scan_in_place($chain) $flop_place([lindex $chain_order($chain) 0])]
  foreach flop $chain_order($chain) {
    set inst $flop_inst($flop)
    if {$previous ne ""} {
      incr wire [distance $flop_place($previous) $flop_place($flop)]
    }
    if {$previous ne "" && $flop_branch($previous) ne $flop_branch($flop)
        && !$flop_falling($previous) && !$flop_falling($flop)} {
      set name scan_chain${chain}_lockup$chain_lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tiehi_master scan_tie_chain${chain}_lockup$chain_lockups]
      lassign $flop_place($flop) x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block [$tie getName]_high]
      [$tie findITerm $tiehi_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$flop_inst($previous) findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      incr chain_lockups
    }
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable_net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${flop}_scan]
      [$inst findITerm Q] connect $net
    }
    if {!$flop_falling($flop) || $was_falling} {
      incr length
    }
    set was_falling $flop_falling($flop)
    set previous $flop
  }

  set tie_net [$scan_out_pin($chain) getNet]
  set tie [[driver_of $tie_net] getInst]
  $scan_out_pin($chain) disconnect
  $scan_out_pin($chain) connect $net
  odb::dbInst_destroy $tie
  if {[llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }

  incr lockups $chain_lockups
  incr wire [distance $flop_place([lindex $chain_order($chain) end]) $scan_out_place($chain)]
  set wire [expr {$wire / [$block getDbUnitsPerMicron]}]
  puts [format "chain %d  %-16s %-12s length %4d  flops %4d  lockups %3d  wire %5d um" $chain \
    $scan_in_port($chain) $scan_out_port($chain) $length [llength $chain_order($chain)] $chain_lockups $wire]
  puts $report "chain $chain in $scan_in_port($chain) out $scan_out_port($chain) length $length\
    flops [llength $chain_order($chain)] lockups $chain_lockups wire_um $wire"
  foreach flop $chain_order($chain) {
    puts $report "  $flop"
  }
}
close $report
puts "lockup latches: $lockups"

# electrical repair
# The scan enable now reaches every flop and the scan outputs cross the die, so the new nets are buffered.
# As at detailed placement, repair runs with the mode pins free.
set mode_ports [get_ports {test_mode scan_en}]
unset_case_analysis $mode_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $mode_ports

# legalization
detailed_placement
check_placement -verbose

global_connect
write_db $build_dir/scan_stitch.odb
write_verilog $scan_dir/scan_stitch.v

report_check_types -max_slew -max_capacitance -max_fanout -violators > $scan_dir/electrical.txt
