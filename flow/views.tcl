source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

set views [file normalize $::env(VIEWS_BUILD)]
set step $::env(VIEWS_STEP)
read_db $backend(build)/final.odb
set stage_start [clock seconds]

if {$step eq "layout"} {
  # cut resistances, as sign-off extracts
  foreach {layer resistance} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $resistance
  }

  # parasitics at nominal RC
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $views/work/hodonin_roc.nominal.spef

  # abstract with the port pins on the bond pads
  write_abstract_lef $views/hodonin_roc.lef
} else {
  # One corner a session, because with several loaded the fast model takes the slow clock-to-output.
  source $views/work/kit_typical.tcl
  foreach lib $kit([string toupper $step]_LIB_FILES) {
    read_liberty $lib
  }
  read_sdc $views/work/hodonin_roc.func.model.sdc
  set_propagated_clock [all_clocks]
  read_spef $views/hodonin_roc.$step.spef

  report_checks -path_delay min_max -format end -group_path_count 5 -digits 3 > $views/logs/$step.paths.txt
  write_timing_model -library_name hodonin_roc_$step -cell_name hodonin_roc $views/hodonin_roc.$step.lib
}

puts "views $step runtime: [expr {[clock seconds] - $stage_start}] s"
