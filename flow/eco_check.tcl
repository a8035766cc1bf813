source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

# The routing session sees held nets as special wiring copied from their wires, and its checker shares
# that view: when the copies left out the wires' rectangle patches, the router spaced new wires from
# them by less than the Metal2 rule and marked nothing. A session of its own therefore checks the area
# of every rerouted net on the written database, where every net is regular again.
set eco $::env(ECO_NAME)
read_db $backend(build)/final.odb
set block [ord::get_db_block]

set stream [open $backend(build)/rerouted.txt]
set rerouted [split [string trim [read $stream]] "\n"]
close $stream
if {![llength $rerouted]} {
  error "rerouted.txt names no net"
}

set found {}
set part $backend(reports)/${eco}_check_drc.part
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    continue
  }
  # pins' cells with 10 um around them, for wires that leave the pins' box
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  set margin 10000
  set area [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]]
  file delete $part
  drt::check_drc -box $area -output_file $part
  if {[file exists $part]} {
    set stream [open $part]
    foreach marker [regexp -all -inline {violation type[^\n]*\n[^\n]*\n[^\n]*} [read $stream]] {
      if {$marker ni $found} {
        lappend found $marker
      }
    }
    close $stream
    file delete $part
  }
}
set stream [open $backend(reports)/${eco}_check_drc.rpt w]
puts $stream [join $found "\n"]
close $stream

# A marker among held nets alone was there before the patch. The checker holds nets with a non-default
# rule to that rule's spacing, which sign-off does not, and it found one on a clock net.
set neighbours {}
set patch_markers 0
foreach marker $found {
  set names [lmap {- name} [regexp -all -inline {net:(\S+)} $marker] {set name}]
  if {![llength [lmap name $names {expr {$name in $rerouted ? $name : [continue]}}]]} {
    continue
  }
  incr patch_markers
  foreach name $names {
    if {$name ni $rerouted && $name ni $neighbours} {
      lappend neighbours $name
    }
  }
}
puts "$eco checked [llength $rerouted] rerouted nets: $patch_markers markers on them,\
  [expr {[llength $found] - $patch_markers}] among held nets alone"
if {[llength $neighbours]} {
  error "markers on held nets, to be routed with the patch by ECO_RELEASE: $neighbours"
}
if {$patch_markers} {
  error "markers between rerouted nets, see ${eco}_check_drc.rpt"
}
