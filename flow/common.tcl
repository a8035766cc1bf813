set flow_dir [file dirname [file normalize [info script]]]
set build_dir [file normalize $::env(FLOW_BUILD)]
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/settings.tcl
source $build_dir/kit.tcl

proc read_timing {mode} {
  define_corners slow fast
  foreach lib $::kit(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::kit(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_sdc $::flow_dir/../constraints/hodonin_roc.$mode.sdc
  source $::kit(PLATFORM_DIR)/setRC.tcl
}

proc routing_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  source $::flow_dir/fastroute.tcl
}
