source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

# Hold on the output link is repaired here, one corner a session, because with both corners loaded
# the forwarded clock mixes them. The out_clk pad rises about 0.9 ns slower than a data pad falls
# under the board load, so the data needs that much delay after its register.
set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
read_db $backend(build)/$stage.odb
foreach lib $kit([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/hodonin_roc.func.sdc
set_propagated_clock [all_clocks]
corner_rc $corner
routing_layers
set_dont_use $kit(DONT_USE_CELLS)
estimate_parasitics -placement

report_checks -path_delay min -to [get_ports $backend(forwarded_outputs)] -format end -group_path_count 20 -digits 3
set block [ord::get_db_block]
set delay_count 0
foreach port [get_ports $backend(forwarded_outputs)] {
  foreach iterm [[[$block findBTerm [get_name $port]] getNet] getITerms] {
    if {[string match sg13g2_IOPadOut* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  for {set step 0} {$step < 4 && [get_property $port slack_min] < $backend(forwarded_margin)} {incr step} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [[[$pad findITerm c2p] getNet] getName] \
      -load_pins [get_pins [$pad getName]/c2p] -buffer_name forward_delay_$delay_count
    set_dont_touch [get_cells forward_delay_$delay_count]
    incr delay_count
  }
}
puts "forwarded output delay cells: $delay_count"
detailed_placement
check_placement -verbose
report_checks -path_delay min -to [get_ports $backend(forwarded_outputs)] -format end -group_path_count 20 -digits 3
report_checks -path_delay max -to [get_ports $backend(forwarded_outputs)] -format end -group_path_count 20 -digits 3

global_connect
write_db $backend(build)/$stage.odb
