set build_dir [file normalize $::env(FLOW_BUILD)]
read_db $build_dir/scan_stitch.odb

# turn one latency macro by 90 degrees
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "rotated [$inst getName]"
    break
  }
}
write_db $build_dir/fault_rotated_macro.odb
