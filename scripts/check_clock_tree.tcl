set part $::env(CHECK_PART)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc report_item {status name text} {
  puts "$status $name: $text"
}

proc pad_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm p2c] getNet]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  error "no input pad on port $port"
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc passes_clock {inst} {
  return [regexp {^sg13g2_(buf_|inv_|slgcp|lgcp|mux2)} [[$inst getMaster] getName]]
}

proc driven_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# trunk: the pad's net and every net below it that drives only buffers and inverters, through
# clock gates and up to the clock muxes
if {$part eq "trunk"} {
  set port [expr {[info exists ::env(CHECK_CLOCK_PORT)] ? $::env(CHECK_CLOCK_PORT) : "clk"}]
  set start [pad_net $block $port]
  set trunk [list $start]
  set queue [list $start]
  set seen [dict create [$start getId] 1]
  set depth 0
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      set buffers_only 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![is_buffer $inst]} {
          set buffers_only 0
        }
        if {[is_buffer $inst] || [regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
          foreach out [driven_nets $inst] {
            if {![dict exists $seen [$out getId]]} {
              dict set seen [$out getId] 1
              lappend next $out
            }
          }
        }
      }
      if {$buffers_only && $net ne $start} {
        lappend trunk $net
      }
    }
    set queue $next
    incr depth
  }
  if {[llength $trunk] < 2} {
    report_item FAIL trunk_built "$port has [llength $trunk] trunk net, so no tree is built above its leaves"
  } else {
    report_item PASS trunk_built "$port has [llength $trunk] trunk nets from its pad to the leaf buffers, $depth net levels to the sinks"
  }

  set layers {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      report_item FAIL trunk_rule "layer $name is not in the technology"
      exit 1
    }
    lappend layers $layer
  }
  set bad {}
  foreach net $trunk {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      lappend bad "[$net getName] (no rule)"
      continue
    }
    foreach layer $layers {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        lappend bad "[$net getName] ([$rule getName] has no [$layer getName] entry)"
        break
      }
      if {[$layer_rule getWidth] < 2 * [$layer getWidth] || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
        lappend bad [format "%s (%s on %s: width %.3f, spacing %.3f um)" [$net getName] [$rule getName] \
          [$layer getName] [ord::dbu_to_microns [$layer_rule getWidth]] [ord::dbu_to_microns [$layer_rule getSpacing]]]
        break
      }
    }
  }
  if {[llength $bad]} {
    report_item FAIL trunk_rule "[llength $bad] of [llength $trunk] trunk nets lack double width and spacing on Metal1 to Metal5: [join [lrange $bad 0 9] {, }]"
  } else {
    report_item PASS trunk_rule "all [llength $trunk] trunk nets carry double width and double spacing on Metal1 to Metal5"
  }

  # parasitics for the slew sessions, from the routed wires when there are any
  if {[info exists ::env(CHECK_WORK)]} {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {$routed} {
      # cut resistances as sign-off sets them before extraction
      foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
      write_spef $::env(CHECK_WORK)/clock.spef
      puts "parasitics: extracted from the routed wires"
    } else {
      puts "parasitics: estimated from placement"
    }
  }
  puts "CHECK DONE"
  exit 0
}

# slew: every pin on the clock networks, against the SDC's clock-path limit
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  foreach lib [glob -nocomplain $::env(CHECK_MACRO_LIB_DIR)/${master}_$::env(CHECK_MACRO_CORNER).lib] {
    read_liberty $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(CHECK_RC)
# Sign-off scales the nominal capacitance by corner, so the extracted file is read the same way.
if {[file exists $::env(CHECK_WORK)/clock.spef]} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(CHECK_CORNER)]
  set stream [open $::env(CHECK_WORK)/clock.spef]
  set text [read $stream]
  close $stream
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    puts "FAIL $::env(CHECK_CORNER): the extracted parasitics have no nominal C_UNIT line"
    exit 1
  }
  set scaled $::env(CHECK_WORK)/clock_$::env(CHECK_MODE)_$::env(CHECK_CORNER).spef
  set stream [open $scaled w]
  puts -nonewline $stream $text
  close $stream
  read_spef $scaled
  set parasitics "extracted, capacitance scaled by $scale"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set name clock_slew/$::env(CHECK_MODE)/$::env(CHECK_CORNER)

# The limit is read back from the constraints as the timer holds them, whatever way the file sets it.
set written $::env(CHECK_WORK)/constraints_$::env(CHECK_MODE)_$::env(CHECK_CORNER).sdc
write_sdc $written
set limit ""
set stream [open $written]
foreach line [split [read $stream] "\n"] {
  if {[regexp {set_max_transition\s.*-clock_path} $line] && [regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.eE+-]+)} $line -> value]} {
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
}
close $stream

set pins [dict create]
set queue {}
set seen [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      lappend queue [pad_net $block [get_name $port]]
    }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [passes_clock $inst]} {
      lappend queue {*}[driven_nets $inst]
    }
  }
}

set worst 0.0
set worst_pin ""
set worst_sink 0.0
set worst_sink_pin ""
set over {}
foreach pin_name [dict keys $pins] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin_name
  }
  if {[regexp {/(A_|B_)?(BIST_)?CLK$} $pin_name] && $slew > $worst_sink} {
    set worst_sink $slew
    set worst_sink_pin $pin_name
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [list $pin_name $slew]
  }
}
set summary [format "%d clock pins, worst %.3f ns at %s, worst register or macro clock pin %.3f ns at %s, parasitics %s" \
  [dict size $pins] $worst $worst_pin $worst_sink $worst_sink_pin $parasitics]
if {[dict size $pins] == 0} {
  report_item FAIL $name "no clock pin found from the clock sources"
} elseif {$limit eq ""} {
  report_item FAIL $name "the constraints set no clock-path slew limit; $summary"
} elseif {[llength $over]} {
  set over [lsort -real -decreasing -index 1 $over]
  report_item FAIL $name [format "%d pins over the %.3f ns limit, %s: %s" [llength $over] $limit $summary \
    [join [lmap item [lrange $over 0 9] {format "%s %.3f" {*}$item}] {, }]]
} else {
  report_item PASS $name [format "limit %.3f ns, %s" $limit $summary]
}
puts "CHECK DONE"
