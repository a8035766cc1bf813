source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

read_db $::env(FROZEN_ODB)
set stream [open $backend(build)/inventory.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream
