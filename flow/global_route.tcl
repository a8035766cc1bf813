source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

read_db $backend(build)/cts.odb
set ::clock_tree_built 1
read_timing func
set_propagated_clock [all_clocks]
routing_layers
set_dont_use $kit(DONT_USE_CELLS)
set block [ord::get_db_block]
set stage_start [clock seconds]

# macro antenna diodes
# The SRAMs' abstracts carry no antenna values, so a net across a macro edge can break the rule in
# the layout while check_antennas passes. A diode is put beside every macro input and beside every
# gate that a macro drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
keep_sram_repeaters 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set protected [list $iterm]
    } else {
      set protected {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isCore]} {
          lappend protected $load
        }
      }
    }
    foreach target $protected {
      set diode [odb::dbInst_create $block $diode_master macro_diode_$diode_count]
      [$diode findITerm A] connect $net
      lassign [$target getAvgXY] found x y
      if {!$found} {
        set box [[$target getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diode_count
    }
  }
}
puts "macro antenna diodes: $diode_count"
keep_sram_repeaters 1
global_connect
detailed_placement
check_placement -verbose

# global route
# The stage stops here on any overflow, since detailed routing does not repair it.
pin_access
global_route -congestion_report_file $backend(reports)/global_route_congestion.rpt -verbose

# timing repair on the routes
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair
unset_case_analysis [get_ports scan_en]
set_false_path -to [get_ports $backend(forwarded_outputs)]
repair_design -slew_margin $backend(slew_margin) -cap_margin $backend(cap_margin)
repair_timing -setup -setup_margin 0.05 -max_buffer_percent 5
repair_timing -hold -hold_margin $backend(hold_margin) -max_buffer_percent 10
unset_path_exceptions -to [get_ports $backend(forwarded_outputs)]
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
# The incremental router reroutes only the nets that repair changed. On the second release run it
# ended with overflow (GRT-0116) where the first full route had none, so the stage then routes every
# net again from scratch, and stops only if that route overflows too.
if {[catch {global_route -end_incremental -congestion_report_file $backend(reports)/global_route_repair_congestion.rpt} message]} {
  puts "incremental route after repair: $message"
  global_route -congestion_report_file $backend(reports)/global_route_full_congestion.rpt -verbose
  puts "full route after repair: no overflow"
}

# antennas
keep_sram_repeaters 0
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
keep_sram_repeaters 1
check_placement -verbose
check_antennas -report_file $backend(reports)/global_route_antennas.txt

global_connect
write_db $backend(build)/global_route.odb

# reports
estimate_parasitics -global_routing
report_stage_timing global_route
puts "global route runtime: [expr {[clock seconds] - $stage_start}] s"
