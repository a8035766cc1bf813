source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

read_db $backend(placed)
read_timing func
routing_layers
set_dont_use $kit(DONT_USE_CELLS)
set block [ord::get_db_block]
set stage_start [clock seconds]
source $flow_dir/macro_repeaters.tcl

# forwarded clock
# The out_clk pad is taken off the tree while it is built and then hung on the leaf net of the
# output link's registers, so that clock and data leave from one point and the data trails the clock
# by the clock-to-output at every corner.
set forward_pin [[$block findInst u_pad_out_clk.u_cell] findITerm c2p]
$forward_pin disconnect

# clock tree
# The library's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks and the
# buffers on the long runs from the pads are kept 100 um apart. The trunk rule is assigned below
# instead of by the tree builder, because timing repair stops on the builder's rules (ODB-0445).
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load
detailed_placement

# clock mux inputs
# The link and SPI pad nets run over a millimetre to their clock muxes, so buffers are put along them
# every 400 um. The muxes' test inputs are taken off the leaves of the core tree and fed from the clk
# pad in the same way, since a leaf's full insertion delay on top of the link tree put the link port
# registers 1.4 ns after the core's in shift mode. The trunk below the muxes is left as built.
set repeater_spacing 400.0
set repeater_count 0
set clock_root [pad_input_net $block clk]
foreach mux {u_clock_reset.u_link_clock_mux.u_cell u_clock_reset.u_spi_clock_mux.u_cell} {
  set test_input [[$block findInst $mux] findITerm A1]
  $test_input disconnect
  $test_input connect $clock_root
  foreach pin {A0 A1} {
    set load [[$block findInst $mux] findITerm $pin]
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [lrange [$driver getAvgXY] 1 2] x0 y0
    lassign [lrange [$load getAvgXY] 1 2] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
    set steps [expr {int($length / $repeater_spacing)}]
    for {set step $steps} {$step >= 1} {incr step -1} {
      set fraction [expr {double($step) / ($steps + 1)}]
      set location [list [ord::dbu_to_microns [expr {round($x0 + ($x1 - $x0) * $fraction)}]] \
        [ord::dbu_to_microns [expr {round($y0 + ($y1 - $y0) * $fraction)}]]]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
        -location $location -buffer_name clock_repeater_$repeater_count
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set load [[$iterm getInst] findITerm A]
        }
      }
      incr repeater_count
    }
  }
}
puts "clock mux repeaters: $repeater_count"

# clock pad outputs
# An input pad's own output rose in 0.54 ns at the slow corner into the root buffer and the repeater
# chains, over the clock-path limit, so a strong buffer beside each clock pad takes over its loads.
foreach port {clk link_clk spi_sclk} {
  set pad_net [pad_input_net $block $port]
  set loads {}
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
    } else {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_pad_$port
}
detailed_placement

set launch_net [[[$block findInst u_pad_out_valid.u_cell] findITerm c2p] getNet]
foreach iterm [$launch_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set launch_register [$iterm getInst]
  }
}
$forward_pin connect [[$launch_register findITerm CLK] getNet]
puts "out_clk pad on [[[$launch_register findITerm CLK] getNet] getName]"

# distant sinks
# Some upper tree nets reach registers far from their buffer, the output link's along the east pads
# among them, and their clock slew rose to 196 ps. Each such group gets a buffer of its own. The tree
# builder also clusters SRAM clock pins of macros up to 800 um apart on one leaf, which put 0.69 ns of
# slew on a derandomizer clock pin at global route, so each macro's distant clock pins get a buffer
# beside that macro.
# The distant registers of one net are split into groups that no chain of registers, each within
# link_distance of the next, joins, and each group gets its own buffer at its centre. With one
# buffer for all of a net's distant registers, a lockup latch placed 530 um from five other distant
# flip-flops got a buffer at their centre, 458 um away, and 298 ps of clock slew at the typical
# corner (first sign-off run). The output link's registers along the east pads stay one group:
# split by distance from a centre, they put more buffer inputs on their long leaf net and raised
# the slew at the out_clk pad's input, which hangs on that net.
set sink_distance 200.0
set link_distance 200.0
set far_count 0
proc sink_centre {sinks} {
  set x_sum 0.0
  set y_sum 0.0
  foreach sink $sinks {
    set x_sum [expr {$x_sum + [lindex $sink 1]}]
    set y_sum [expr {$y_sum + [lindex $sink 2]}]
  }
  return [list [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]]
}
proc sink_components {sinks link} {
  set limit [expr {$link * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set count [llength $sinks]
  set group {}
  for {set i 0} {$i < $count} {incr i} {
    lappend group $i
  }
  # single linkage: merge the groups of every two sinks within the link distance
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $sinks $i] - xi yi
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $sinks $j] - xj yj
      if {abs($xi - $xj) + abs($yi - $yj) <= $limit} {
        set from [lindex $group $j]
        set to [lindex $group $i]
        if {$from != $to} {
          for {set k 0} {$k < $count} {incr k} {
            if {[lindex $group $k] == $from} {
              lset group $k $to
            }
          }
        }
      }
    }
  }
  set components [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend components [lindex $group $i] [lindex $sinks $i]
  }
  return [dict values $components]
}
set clock_nets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {([is_register $master] && $pin in {CLK GATE GATE_N}) || ([$master isBlock] && [regexp {CLK$} $pin])} {
      dict set clock_nets [[$iterm getNet] getId] [$iterm getNet]
    }
  }
}
foreach net [dict values $clock_nets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [lrange [$driver getAvgXY] 1 2] x0 y0
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || !([is_register $master] || [$master isBlock])} {
      continue
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x1 y1
    if {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron]) > $sink_distance} {
      set group [expr {[$master isBlock] ? [[$iterm getInst] getName] : "registers"}]
      dict lappend groups $group [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x1 $y1]
    }
  }
  if {[dict exists $groups registers]} {
    set register_sinks [dict get $groups registers]
    dict unset groups registers
    set cluster_index 0
    foreach cluster [sink_components $register_sinks $link_distance] {
      dict set groups registers_$cluster_index $cluster
      incr cluster_index
    }
  }
  dict for {group sinks} $groups {
    set location [lmap value [sink_centre $sinks] {ord::dbu_to_microns [expr {round($value)}]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap sink $sinks {lindex $sink 0}] -location $location \
      -buffer_name clock_far_$far_count
    incr far_count
  }
}
puts "distant sink buffers: $far_count"
detailed_placement

# constraints with the tree
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/hodonin_roc.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $backend(reports)/cts_tree_before_repair

# timing repair
# Scan enable is freed so that the scan paths between neighbouring flip-flops get hold repair in the
# same pass, as they do in shift mode. With both corners loaded the forwarded clock takes the slow
# corner's latency against fast data, so the output link is left out here and repaired one corner at
# a time afterwards.
unset_case_analysis [get_ports scan_en]
set_false_path -to [get_ports $backend(forwarded_outputs)]
repair_design -slew_margin $backend(slew_margin) -cap_margin $backend(cap_margin)
repair_timing -setup -setup_margin $backend(setup_margin) -max_buffer_percent 10
repair_timing -hold -hold_margin $backend(hold_margin) -max_buffer_percent 15
unset_path_exceptions -to [get_ports $backend(forwarded_outputs)]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

# trunk rule
create_ndr -name clock_trunk -width {Metal1:Metal5 *2} -spacing {Metal1:Metal5 *2}
set trunk_nets [clock_trunk_nets $block clk]
foreach net $trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}
puts "clock trunk nets: [llength $trunk_nets]"

global_connect
write_db $backend(build)/cts.odb

# reports
estimate_parasitics -placement
report_clock_tree $backend(reports)/cts_tree
report_stage_timing cts
puts "cts runtime: [expr {[clock seconds] - $stage_start}] s"
