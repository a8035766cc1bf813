set source $::env(CHECK_SOURCE)
set corner $::env(CHECK_CORNER)

proc fail {text} {
  puts "FAIL views/$::corner/$::source: $text"
  exit 1
}

proc need_file {path} {
  if {![file exists $path]} {
    fail "$path not found"
  }
  return $path
}

proc read_figures {name} {
  set figures [dict create]
  set stream [open [need_file $name]]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      fail "$name: unparsed line '$line'"
    }
    dict set figures "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
  }
  close $stream
  return $figures
}

# comparison of the figure files
# A slack of the view must lie between the database's signed-off slack and its slack without
# reconvergence credit, within the tolerance at either end. The view's arcs start at the clk pin, so a
# reader has no common clock path inside the die to credit. Delays are compared directly.
if {$source eq "compare"} {
  set tolerance $::env(CHECK_TOLERANCE)
  set view [read_figures $::env(CHECK_VIEW_FIGURES)]
  set database [read_figures $::env(CHECK_DATABASE_FIGURES)]
  set status 0
  set worst [dict create]
  dict for {key signed} $database {
    lassign $key figure port
    if {[string match *_flat $figure]} {
      continue
    }
    set flat_key $key
    if {![string match out_clk_* $figure]} {
      set flat_key "${figure}_flat $port"
    }
    if {![dict exists $view $key] || ![dict exists $database $flat_key]} {
      puts "FAIL views/$corner: $figure of $port is missing"
      set status 1
      continue
    }
    set value [dict get $view $key]
    set flat [dict get $database $flat_key]
    set low [expr {min($signed, $flat) - $tolerance}]
    set high [expr {max($signed, $flat) + $tolerance}]
    if {$value < $low || $value > $high} {
      puts [format "FAIL views/%s: %s of %s is %.3f in the view, outside %.3f to %.3f from the database" \
        $corner $figure $port $value $low $high]
      set status 1
    }
    if {![dict exists $worst $figure] || $value < [lindex [dict get $worst $figure] 1]} {
      dict set worst $figure [list $port $value $signed $flat]
    }
  }
  dict for {key value} $view {
    if {![dict exists $database $key]} {
      puts "FAIL views/$corner: [lindex $key 0] of [lindex $key 1] is not in the database figures"
      set status 1
    }
  }

  puts "views/$corner: output link against out_clk in ns, view and final database, tolerance $tolerance"
  puts [format "%-19s %-13s %8s %9s %9s" figure port view signoff "no credit"]
  foreach {figure label} {setup "setup slack" hold "hold slack" out_clk_max "clk to out_clk late" \
    out_clk_min "clk to out_clk early"} {
    if {[dict exists $worst $figure]} {
      lassign [dict get $worst $figure] port value signed flat
      puts [format "%-19s %-13s %8.3f %9.3f %9.3f" $label $port $value $signed $flat]
    } else {
      puts [format "%-19s %-13s %8s" $label - missing]
      set status 1
    }
  }
  puts "[expr {$status ? {FAIL} : {PASS}}] views/$corner"
  exit $status
}

# interface constraints without the board driver, which the view leaves out
proc read_interface {sdc work} {
  set stream [open [need_file $sdc]]
  set kept {}
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend kept $line
    }
  }
  close $stream
  set name $work/interface.sdc
  set stream [open $name w]
  puts $stream [join $kept "\n"]
  close $stream
  read_sdc $name
}

# one-instance top with every pin of the view's cell
proc write_wrapper {lib name} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set width [dict create]
  set direction [dict create]
  foreach {-> pin dir} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;} $text] {
    set bits 1
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base index]} {
      set pin $base
      set bits [expr {$index + 1}]
    }
    dict set direction $pin $dir
    if {![dict exists $width $pin] || [dict get $width $pin] < $bits} {
      dict set width $pin $bits
    }
  }
  set declarations {}
  set connections {}
  dict for {pin dir} $direction {
    set bits [dict get $width $pin]
    set range [expr {$bits > 1 ? "\[[expr {$bits - 1}]:0\] " : ""}]
    lappend declarations "  $dir $range$pin;"
    lappend connections ".$pin\($pin\)"
  }
  set stream [open $name w]
  puts $stream "module hodonin_roc_view ([join [dict keys $direction] {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  hodonin_roc u_view ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
}

set work [file normalize $::env(CHECK_WORK)]
file mkdir $work
foreach kit_file $::env(CHECK_KIT) {
  source [need_file $kit_file]
}

# the view as a top's only instance, or the final database with the corner's kit
if {$source eq "view"} {
  set lib [need_file $::env(CHECK_LIB)]
  read_lef [need_file $kit(PLATFORM_DIR)/lef/sg13g2_tech.lef]
  read_lef [need_file $::env(CHECK_LEF)]
  read_liberty $lib
  write_wrapper $lib $work/wrapper.v
  read_verilog $work/wrapper.v
  link_design hodonin_roc_view
  read_interface $::env(CHECK_SDC) $work
  set_propagated_clock [all_clocks]
} elseif {$source eq "database"} {
  set key [string toupper $corner]_LIB_FILES
  if {![info exists kit($key)]} {
    fail "no $key in $::env(CHECK_KIT)"
  }
  foreach lib $kit($key) {
    read_liberty $lib
  }
  read_db [need_file $::env(CHECK_ODB)]
  read_sdc [need_file $::env(CHECK_SDC)]
  set_propagated_clock [all_clocks]
  read_spef [need_file $::env(CHECK_SPEF)]
} else {
  fail "unknown source"
}
if {[get_clocks -quiet out_clk] eq ""} {
  fail "no out_clk clock"
}

# slack of each output against out_clk, signed off and without reconvergence credit
set figures {}
foreach {suffix credit} {{} 1 _flat 0} {
  set ::sta_crpr_enabled $credit
  foreach port [get_ports {out_data[*] out_valid busy}] {
    set name [get_full_name $port]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -to $port -path_delay $delay]
      if {[llength $ends] != 1} {
        fail "no $check path to $name"
      }
      set end [lindex $ends 0]
      set clock [get_property $end endpoint_clock]
      if {$clock eq "" || [get_name $clock] ne "out_clk"} {
        fail "$check path to $name is not timed against out_clk"
      }
      lappend figures "$check$suffix $name [format %.4f [get_property $end slack]]"
    }
  }
}
set ::sta_crpr_enabled 1

# clk pad to out_clk pad, rising, past the board driver
# The generated clock is removed first, because the clock network ends at its source pin.
delete_generated_clock [get_clocks out_clk]
foreach delay {max min} {
  set ends [find_timing_paths -rise_to [get_ports out_clk] -path_delay $delay -unconstrained]
  set points [expr {[llength $ends] == 1 ? [get_property [lindex $ends 0] points] : {}}]
  if {[llength $points] < 3 || [get_full_name [get_property [lindex $points 0] pin]] ne "clk"} {
    puts "FAIL views/$corner/$source: the $delay rising out_clk path does not start at the clk port"
    continue
  }
  set start [get_property [lindex $points 1] arrival]
  set end [get_property [lindex $points end] arrival]
  lappend figures "out_clk_$delay out_clk [format %.4f [expr {$end - $start}]]"
}

set stream [open $::env(CHECK_OUTPUT) w]
puts $stream [join $figures "\n"]
close $stream
puts "views/$corner/$source: [llength $figures] figures in $::env(CHECK_OUTPUT)"
