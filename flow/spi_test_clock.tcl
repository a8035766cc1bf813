# SPI test clock delay
# In test mode the SPI registers take clk from the clk pad through a repeater chain into the SPI clock
# mux's test input, past the core tree, so they reach their clock about 1.4 ns before the mean of all
# clk sinks at the slow corner (second release run: u_spi_slave.address[0] at 1.661 ns against a mean
# of 3.027, over the 1.2 ns allowed to registers at ports). The first run met the limit only through a
# longer route on the last repeater net. Delay cells are put in front of the mux's test input until
# the centre of the SPI registers' arrivals is nearest the mean of all clk sinks, read at the slow
# corner with placement parasitics in shift mode. A cell that would leave the centre farther from the
# mean than it was is taken out again.
# Sourced by test_repair.tcl in shift mode at the tree stage, before repair.

set spi_mux [$block findInst u_clock_reset.u_spi_clock_mux.u_cell]
set spi_delay_cell sg13g2_dlygate4sd3_1
set spi_delay_limit 4

# clock sinks below the mux: registers and their clock pins, found through every other cell
proc spi_clock_sinks {mux} {
  set sinks {}
  set seen [dict create]
  set nets [output_nets $mux]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register [$inst getMaster]]} {
        if {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      } else {
        lappend nets {*}[output_nets $inst]
      }
    }
  }
  return $sinks
}

# latency of a clock pin: the arrival of its rising transition, less the half period where it comes
# from the falling edge of clk (registers behind an inverter)
proc spi_clock_latency {name half_period} {
  set pin [get_pins $name]
  if {[catch {set arrival [get_property $pin arrival_max_rise]}] || $arrival eq "" ||
      [string is double -strict $arrival] == 0 || abs($arrival) > 1e20} {
    return ""
  }
  if {$arrival > $half_period / 2.0} {
    set arrival [expr {$arrival - $half_period}]
  }
  return $arrival
}

proc spi_clock_offset {mux half_period} {
  set block [ord::get_db_block]
  set all {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {([is_register $master] && $pin in {CLK GATE GATE_N}) || ([$master isBlock] && [regexp {CLK$} $pin])} {
        set latency [spi_clock_latency "[$inst getName]/$pin" $half_period]
        if {$latency ne ""} {
          lappend all $latency
        }
      }
    }
  }
  set spi {}
  foreach name [spi_clock_sinks $mux] {
    set latency [spi_clock_latency $name $half_period]
    if {$latency ne ""} {
      lappend spi $latency
    }
  }
  if {[llength $all] == 0 || [llength $spi] == 0} {
    error "SPI test clock: no clock arrival read ([llength $all] sinks, [llength $spi] SPI sinks)"
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
  set centre [expr {([tcl::mathfunc::min {*}$spi] + [tcl::mathfunc::max {*}$spi]) / 2.0}]
  puts [format "SPI test clock: %d sinks, mean %.3f ns; %d SPI sinks %.3f to %.3f ns, centre %.3f" \
    [llength $all] $mean [llength $spi] [tcl::mathfunc::min {*}$spi] [tcl::mathfunc::max {*}$spi] $centre]
  return [expr {$centre - $mean}]
}

set spi_half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
set spi_offset [spi_clock_offset $spi_mux $spi_half_period]
set spi_delays 0
while {$spi_offset < 0 && $spi_delays < $spi_delay_limit} {
  set test_input [$spi_mux findITerm A1]
  set input_net [$test_input getNet]
  lassign [lrange [$test_input getAvgXY] 1 2] x y
  set delay [insert_buffer -buffer_cell $spi_delay_cell \
    -load_pins [get_pins [$spi_mux getName]/A1] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name spi_test_delay_$spi_delays]
  estimate_parasitics -placement
  set offset [spi_clock_offset $spi_mux $spi_half_period]
  if {abs($offset) >= abs($spi_offset)} {
    # take it out again
    set delay_inst [$block findInst [get_full_name $delay]]
    set delay_net [[$delay_inst findITerm X] getNet]
    $test_input disconnect
    odb::dbInst_destroy $delay_inst
    $test_input connect $input_net
    odb::dbNet_destroy $delay_net
    estimate_parasitics -placement
    puts [format "SPI test clock: a further delay cell would leave %.3f ns; taken out" $offset]
    break
  }
  set spi_offset $offset
  incr spi_delays
}
puts [format "SPI test clock: %d delay cells, centre of the SPI registers %.3f ns from the mean" $spi_delays $spi_offset]
detailed_placement
