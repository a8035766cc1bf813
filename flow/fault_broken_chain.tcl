set build_dir [file normalize $::env(FLOW_BUILD)]
read_db $build_dir/scan_stitch.odb

# cut one scan data input, which breaks its chain in two
foreach inst [[ord::get_db_block] getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [string match *u_packer* [$inst getName]]} {
    $scan_data disconnect
    puts "cut the scan input of [$inst getName]"
    break
  }
}
write_db $build_dir/fault_broken_chain.odb
