source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

# A forwarded clock reaches its port only through the clock network, and write_timing_model gives it a
# rising_edge and a falling_edge arc like a register output. Only rise from rise and fall from fall are
# real paths. The crossed tables are filler, and the falling_edge cell_rise is negative, so a reader
# times the port's rising edge from the falling edge of the clock. The two real tables are kept as one
# positive unate combinational arc, through which a generated clock on the port takes its latency.
proc forwarded_clock_arc {text port} {
  set lines [split $text "\n"]
  set first [lsearch -exact $lines "    pin(\"$port\") \{"]
  set last [lsearch -exact -start $first $lines "    \}"]
  if {$first < 0 || $last < 0} {
    error "no pin $port in the timing model"
  }
  set head {}
  set related {}
  set tables [dict create]
  set group ""
  foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
    if {$line eq "      timing() \{"} {
      set group timing
      set type ""
    } elseif {$group eq ""} {
      lappend head $line
    } elseif {$line eq "      \}"} {
      set group ""
    } elseif {[regexp {^        related_pin : "([^"]+)";$} $line -> pin]} {
      lappend related $pin
    } elseif {[regexp {^        timing_type : (\w+);$} $line -> type]} {
    } elseif {[regexp {^        (\w+)\(\w+\) \{$} $line -> name]} {
      set group $name
      dict set tables $type/$name [list $line]
    } elseif {$line eq "        \}"} {
      dict lappend tables $type/$group $line
      set group timing
    } elseif {$group ne "timing"} {
      dict lappend tables $type/$group $line
    } else {
      error "$port: unexpected line in its arcs: $line"
    }
  }
  if {[llength [lsort -unique $related]] != 1} {
    error "$port: arcs from [lsort -unique $related], expected one clock pin"
  }

  set arc [list "      timing() \{" "        related_pin : \"[lindex $related 0]\";" \
    "        timing_sense : positive_unate;" "        timing_type : combinational;"]
  foreach {type name} {rising_edge cell_rise rising_edge rise_transition falling_edge cell_fall falling_edge fall_transition} {
    if {![dict exists $tables $type/$name]} {
      error "$port: no $name in its $type arc"
    }
    lappend arc {*}[dict get $tables $type/$name]
  }
  lappend arc "      \}"
  return [join [concat [lrange $lines 0 $first] $head $arc [lrange $lines $last end]] "\n"]
}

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

  # The model is written at nominal delay, because write_timing_model leaves set_timing_derate out.
  # Its readers apply the derates of the func constraints themselves.
  set raw $views/work/hodonin_roc.$step.raw.lib
  write_timing_model -library_name hodonin_roc_$step -cell_name hodonin_roc $raw

  set stream [open $raw]
  set text [read $stream]
  close $stream
  foreach port {out_clk} {
    set text [forwarded_clock_arc $text $port]
  }
  set stream [open $views/hodonin_roc.$step.lib w]
  puts -nonewline $stream $text
  close $stream
}

puts "views $step runtime: [expr {[clock seconds] - $stage_start}] s"
