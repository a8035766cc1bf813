# Slew check against the constraints' limits, with the board nets of the listed output pads set apart.
# One session a mode and corner: reads the final database, the corner's extracted parasitics and the
# mode's constraints, and lists every pin over its slew limit. A pin passes only if it shares a net
# with a pad pin listed under [[timing.macro_pin]] (the pad pin itself, the bond pad's pin and the
# port of that board net) and its slew lies within the pad's characterized transition tables
# (CHECK_BOARD_SLEW). Any other pin over its limit fails.
set name board_pins/$::env(CHECK_MODE)/$::env(CHECK_CORNER)

proc report_item {status text} {
  puts "$status $::name: $text"
}

foreach variable {CHECK_ODB CHECK_LIBS CHECK_SDC CHECK_SPEF CHECK_LISTED CHECK_WORK CHECK_BOARD_SLEW} {
  if {![info exists ::env($variable)]} {
    report_item FAIL "$variable is not set"
    exit 1
  }
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(CHECK_SPEF)]} {
  report_item FAIL "parasitics $::env(CHECK_SPEF) not found"
  exit 1
}
read_spef $::env(CHECK_SPEF)

# the data limit, read back from the constraints as the timer holds them
set written $::env(CHECK_WORK)/constraints_$::env(CHECK_MODE)_$::env(CHECK_CORNER).sdc
write_sdc $written
set limit ""
set stream [open $written]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_max_transition\s} $line] && ![regexp {\-(clock|data)_path} $line]
      && [regexp {^set_max_transition\s+([0-9.eE+-]+)\s+\[current_design\]} $line -> value]} {
    set limit $value
  }
}
close $stream
if {$limit eq ""} {
  report_item FAIL "the constraints set no design slew limit"
  exit 1
}

# listed pad pins and their board nets, by the timer's net names
set listed [dict create]
foreach pattern $::env(CHECK_LISTED) {
  set pins [get_pins -quiet $pattern]
  if {$pins eq ""} {
    report_item FAIL "listed pad pin $pattern matches no pin"
    exit 1
  }
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set listed [get_full_name $net] $pin
    }
  }
}

# every pin over its limit, from the timer's own report
set report $::env(CHECK_WORK)/slew_$::env(CHECK_MODE)_$::env(CHECK_CORNER).txt
report_check_types -max_slew -violators -format end > $report
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream
set violators {}
set in_table 0
foreach line $lines {
  if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^max slew} $line]} {
    continue
  }
  if {[regexp {^Pin\s+Limit\s+Slew\s+Slack} $line]} {
    set in_table 1
    continue
  }
  if {$in_table && [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin pin_limit slew slack]} {
    lappend violators [list $pin $pin_limit $slew]
    continue
  }
  report_item FAIL "unparsed line in the timer's slew report: $line"
  exit 1
}

set board {}
set other {}
set worst_board 0.0
foreach violator $violators {
  lassign $violator pin pin_limit slew
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin ne ""} {
    set net [get_nets -quiet -of_objects $sta_pin]
  } elseif {[get_ports -quiet $pin] ne ""} {
    # a port's net carries the port's name
    set net [get_nets -quiet $pin]
  } else {
    lappend other "$pin (not found)"
    continue
  }
  if {$net eq "" || ![dict exists $listed [get_full_name $net]]} {
    lappend other [format "%s %.3f (limit %.3f)" $pin $slew $pin_limit]
    continue
  }
  if {$slew > $::env(CHECK_BOARD_SLEW)} {
    lappend other [format "%s %.3f, beyond the pad's tables (%.3f)" $pin $slew $::env(CHECK_BOARD_SLEW)]
    continue
  }
  set worst_board [expr {max($worst_board, $slew)}]
  lappend board $pin
}

set summary [format "design limit %.3f ns, %d pins over a limit, %d of them on the board nets of %d listed pad pins, worst %.3f ns within the pad's tables (%.3f ns)" \
  $limit [llength $violators] [llength $board] [dict size $listed] $worst_board $::env(CHECK_BOARD_SLEW)]
if {[llength $other]} {
  report_item FAIL "[llength $other] pins over their limit off the board nets: [join [lrange $other 0 9] {, }]; $summary"
} else {
  report_item PASS $summary
}
puts "CHECK DONE"
