set repo [file dirname [file dirname [file normalize [info script]]]]
set ::env(FLOW_BUILD) $repo/build/flow
source $repo/flow/common.tcl

read_db $::env(CAPTURE_ODB)
read_timing capture
set_propagated_clock [all_clocks]
file mkdir $repo/build/reports/capture
extract_corners $repo/build/reports/capture final

# paths between the former clock domains, each way, at each corner
# Each former domain is the set of registers that its clock mux output reaches through the tree; the core
# is the rest.
proc clock_sinks {inst_name} {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst $inst_name] findITerm X] getNet]]
  set seen [dict create]
  set sinks {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend outputs $other
        }
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master]} {
        foreach output $outputs {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
        lappend sinks [get_cells [$inst getName]]
      }
    }
  }
  return $sinks
}
set link_registers [clock_sinks u_clock_reset.u_link_clock_mux.u_cell]
set spi_registers [clock_sinks u_clock_reset.u_spi_clock_mux.u_cell]
set core_registers {}
set others [dict create]
foreach cell [concat $link_registers $spi_registers] {
  dict set others [get_full_name $cell] 1
}
foreach cell [all_registers -cells] {
  if {![dict exists $others [get_full_name $cell]]} {
    lappend core_registers $cell
  }
}
puts "registers: link [llength $link_registers], spi [llength $spi_registers], core [llength $core_registers]"
set domains [dict create link $link_registers spi $spi_registers core $core_registers]
set failures 0
foreach corner {slow fast} {
  foreach {from to} {link core core link spi core core spi} {
    set paths [find_timing_paths -path_delay min -scenes $corner -from [dict get $domains $from] \
      -to [dict get $domains $to] -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "FAIL $corner $from to $to: no path found"
      incr failures
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    if {$slack < 0} {
      incr failures
    }
    puts [format "%s %s %s to %s: worst hold %.3f ns at %s" $verdict $corner $from $to $slack $endpoint]
  }
}
puts [expr {$failures ? "CAPTURE TIMING FAIL ($failures failed)" : "CAPTURE TIMING PASS"}]
exit [expr {$failures ? 1 : 0}]
