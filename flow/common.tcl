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
  corner_rc
}

# wire and via parasitics of each corner
# Sign-off extracts nominal parasitics with the kit's rules and cut resistances, then scales the
# capacitance by 1.12 at the slow corner and 0.88 at the fast one. Estimates scale the platform's
# layer figures the same way and take the same cut resistances (kilohms here).
set rc_scale {slow 1.12 typ 1.0 fast 0.88}
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# With one corner loaded, its scale applies to the default corner.
proc corner_rc {{single ""}} {
  set stream [open $::kit(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $stream] "\n"]
  close $stream
  set corners [expr {$single eq "" ? {slow fast} : [list $single]}]
  foreach corner $corners {
    set scale [dict get $::rc_scale $corner]
    set where [expr {$single eq "" ? [list -corner $corner] : {}}]
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        set_layer_rc {*}$where -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
        set_wire_rc {*}$where $kind -resistance $r -capacitance [expr {$c * $scale}]
      }
    }
    dict for {via ohms} $::cut_resistance {
      if {$via ne "Cont"} {
        set_layer_rc {*}$where -via $via -resistance [expr {$ohms / 1000.0}]
      }
    }
  }
}

# extraction as sign-off does it, written once and read with each corner's capacitance scale
proc extract_corners {directory name} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef $directory/$name.spef
  write_spef $spef
  set stream [open $spef]
  set text [read $stream]
  close $stream
  dict for {corner scale} $::rc_scale {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "$spef: no nominal C_UNIT line to scale"
    }
    set out [open $directory/$name.$corner.spef w]
    puts -nonewline $out $scaled
    close $out
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $directory/$name.$corner.spef
  }
}

proc routing_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  source $::flow_dir/fastroute.tcl
}

# first and second stage of each synchronizer, as a flat list of instance pairs
proc synchronizer_stages {block} {
  set pairs {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set first_stage 0
    foreach pattern $::first_stage_patterns {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      error "first stage $name does not feed exactly one flop's D"
    }
    lappend pairs $inst [[lindex $loads 0] getInst]
  }
  return $pairs
}
