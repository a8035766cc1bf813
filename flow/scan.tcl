source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/floorplan.odb
read_timing func

# scan flops
# Replacement runs before the cells' supply pins are connected, because scan_replace crashes on them.
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan flops: $scan_flops"
write_db $build_dir/scan.odb
