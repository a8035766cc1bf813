source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

# One corner a session, as sign-off times it, because a forwarded clock mixes the corners when
# several are loaded.
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
read_db $backend(build)/$stage.odb
foreach lib $kit([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/hodonin_roc.$mode.sdc
set_propagated_clock [all_clocks]
corner_rc $corner

if {[file exists $backend(build)/$stage.$corner.spef]} {
  read_spef $backend(build)/$stage.$corner.spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set prefix $backend(reports)/${stage}_${mode}_$corner
report_checks -path_delay min_max -group_path_count 3 -digits 3 -fields {slew capacitance} > $prefix.paths.txt
report_checks -path_delay max -to [get_ports $backend(forwarded_outputs)] -format end -group_path_count 20 \
  -digits 3 > $prefix.forwarded.txt
report_checks -path_delay min -to [get_ports $backend(forwarded_outputs)] -format end -group_path_count 20 \
  -digits 3 >> $prefix.forwarded.txt
set out [open $prefix.slack.txt w]
puts $out [format "%s %s %s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $stage $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $out
puts [read [open $prefix.slack.txt]]
