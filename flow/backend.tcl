set backend(build) [file normalize $::env(BACKEND_BUILD)]
set backend(reports) $backend(build)/reports
file mkdir $backend(reports)
if {[info exists ::env(BACKEND_PLACED)]} {
  set backend(placed) [file normalize $::env(BACKEND_PLACED)]
}

# repair margins
# Setup reads worse at global route than after the tree, so the tree stage repairs with margin.
set backend(setup_margin) 0.2
set backend(hold_margin) 0.05
set backend(test_hold_margin) 0.1
# Routing took up to 0.2 ns from the test-mode hold of the port inputs, which is repaired only here.
set backend(test_port_hold_margin) 0.3
# Routing took up to 0.2 ns from the output link's hold after the tree stage, where it is balanced.
set backend(forwarded_margin) 0.3
# Routed nets of over 400 um read up to twice the estimated slew, so repair keeps a margin.
set backend(slew_margin) 30
set backend(cap_margin) 20

# ECO margins
# The ECO times the routed wires with sign-off's own extraction, which gave sign-off's slacks to the
# picosecond on the second layout, but every net is routed again after its repair. Between the routed
# and ECO databases of that layout, at sign-off's scaling, 99% of the fast-corner hold endpoints lost at
# most 0.040 ns, the slowest setup endpoint 0.110 ns, 99% of pins above 0.3 ns gained at most 20% of
# slew and 99% of nets above 5 fF at most 31% of capacitance.
set backend(eco_hold_margin) 0.05
set backend(eco_setup_margin) 0.12
set backend(eco_slew_margin) 20
set backend(eco_cap_margin) 31

set backend(forwarded_outputs) {out_data[*] out_valid busy}

# The SRAM repeaters' output nets are kept from timing and electrical repair, but antenna repair and
# the macro diodes must reach them, so they are freed around those steps.
proc keep_sram_repeaters {keep} {
  foreach net [[ord::get_db_block] getNets] {
    if {[string match sram_repeater_net_* [$net getName]]} {
      $net setDoNotTouch $keep
    }
  }
}

proc is_register {master} {
  return [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]
}

proc is_clock_buffer {master} {
  return [regexp {^sg13g2_(buf|inv)_} [$master getName]]
}

proc pad_input_net {block port} {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  error "no pad on port $port"
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# A clock net is on the trunk when it is the pad's own net or when it drives only buffers and
# inverters, so the trunk ends at the inputs of the leaf buffers. The walk passes clock gates but
# stops at the clock muxes, whose outputs belong to the link and SPI trees in normal operation.
proc clock_trunk_nets {block port} {
  set start [pad_input_net $block $port]
  set trunk [list $start]
  set queue [list $start]
  set seen [dict create [$start getId] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set buffers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_buffer $master] || [string match sg13g2_slgcp* [$master getName]]} {
        if {![is_clock_buffer $master]} {
          set buffers_only 0
        }
        foreach out [output_nets $inst] {
          if {![dict exists $seen [$out getId]]} {
            dict set seen [$out getId] 1
            lappend queue $out
          }
        }
      } else {
        set buffers_only 0
      }
    }
    if {$buffers_only && $net ne $start} {
      lappend trunk $net
    }
  }
  return $trunk
}

# registers whose data pin is reached from the given nets through cells that match the pattern; scan
# inputs do not count
proc capture_registers {nets pattern {depth 8}} {
  set found [dict create]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $seen [$inst getId]] && ![is_register $master]} {
          continue
        }
        dict set seen [$inst getId] 1
        if {[is_register $master]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
          }
        } elseif {[$master isCore] && [regexp $pattern [$master getName]]} {
          lappend next {*}[output_nets $inst]
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

proc clock_arrivals {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
}

# tree figures: latency and skew a clock, macro pins against their capture registers, and the
# spread of the port capture registers about their mean
proc report_clock_tree {prefix} {
  set block [ord::get_db_block]
  report_clock_latency -scenes slow > $prefix.latency_slow.txt
  report_clock_latency -scenes fast > $prefix.latency_fast.txt
  report_clock_skew -scenes slow > $prefix.skew_slow.txt
  report_clock_skew -scenes fast > $prefix.skew_fast.txt

  set out [open $prefix.macros.txt w]
  # early and late arrivals in ns: the macro pin, then the earliest of its capture registers
  puts $out [format "%-60s %-11s %8s %8s %8s %8s %6s" macro pin early capture late capture sinks]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach side {A B} {
      set data_nets {}
      foreach iterm [$inst getITerms] {
        if {[string match ${side}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend data_nets [$iterm getNet]
        }
      }
      if {![llength $data_nets]} {
        continue
      }
      set registers [capture_registers $data_nets .]
      if {![llength $registers]} {
        continue
      }
      set early {}
      set late {}
      foreach name $registers {
        lappend early [get_property [get_pins $name/CLK] arrival_min_rise]
        lappend late [get_property [get_pins $name/CLK] arrival_max_rise]
      }
      foreach pin [list ${side}_CLK ${side}_BIST_CLK] {
        set macro_pin [get_pins [$inst getName]/$pin]
        puts $out [format "%-60s %-11s %8.3f %8.3f %8.3f %8.3f %6d" [$inst getName] $pin \
          [get_property $macro_pin arrival_min_rise] [tcl::mathfunc::min {*}$early] \
          [get_property $macro_pin arrival_max_rise] [tcl::mathfunc::min {*}$late] [llength $registers]]
      }
    }
  }
  close $out

  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(port\d_(data\[\d+\]|frame)|trigger)$} [$bterm getName]]} {
      lappend ports [pad_input_net $block [$bterm getName]]
    }
  }
  set registers [capture_registers $ports {^sg13g2_(buf|inv|dlygate)}]
  lassign [clock_arrivals [lmap name $registers {get_pins $name/CLK}]] early late mean
  set out [open $prefix.ports.txt w]
  puts $out [format "port capture registers %d, arrival %.3f to %.3f ns, late mean %.3f ns" \
    [llength $registers] $early $late $mean]
  foreach name $registers {
    set pin [get_pins $name/CLK]
    puts $out [format "%-70s %8.3f %8.3f" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  close $out
}

proc report_stage_timing {stage} {
  set prefix $::backend(reports)/$stage
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > ${prefix}_setup_slow.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > ${prefix}_hold_fast.txt
  report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > ${prefix}_hold_slow.txt
  set out [open ${prefix}_slack.txt w]
  foreach scene {slow fast} {
    foreach check {max min} {
      puts $out [format "%-5s %s wns %8.3f tns %10.3f" $scene [dict get {max setup min hold} $check] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $check]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $check]]]
    }
  }
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
  puts [read [open ${prefix}_slack.txt]]
}
