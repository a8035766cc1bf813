source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

# paths through an ECO's patch on its own parasitics, one mode and corner a session as sign-off times them
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
read_db $backend(build)/final.odb
foreach lib $kit([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/hodonin_roc.$mode.sdc
set_propagated_clock [all_clocks]
corner_rc $corner
read_spef $backend(build)/final.$corner.spef

set stream [open $backend(build)/patch_pins.txt]
set lines [split [string trim [read $stream]] "\n"]
close $stream
if {![llength $lines]} {
  error "patch_pins.txt names no pin"
}

set missed 0
set count 0
foreach line $lines {
  lassign $line option name
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "the timer does not find $name"
  }
  foreach check {max min} {
    foreach path [find_timing_paths -$option $pin -path_delay $check -sort_by_slack -group_path_count 1] {
      set slack [get_property $path slack]
      incr count
      puts [format "patch %s %s %s slack %.3f ns %s %s to %s" $mode $corner [dict get {max setup min hold} $check] \
        $slack $option $name [get_full_name [get_property $path endpoint]]]
      if {$slack < 0} {
        incr missed
      }
    }
  }
}
puts "patch $mode $corner paths $count missed $missed"
if {!$count} {
  error "no timed path through the patch in $mode at $corner"
}
if {$missed} {
  error "$missed paths through the patch miss in $mode at $corner"
}
