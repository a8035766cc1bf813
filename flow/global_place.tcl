source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/pdn.odb
read_timing func
routing_layers
set_dont_use $kit(DONT_USE_CELLS)

# synchronizers
# The nets between the stages are kept from repair, which otherwise buffers them when the placer pulls
# the stages apart.
foreach {first second} [synchronizer_stages [ord::get_db_block]] {
  [[$first findITerm Q] getNet] setDoNotTouch 1
}

# global placement
global_placement -density $place_density -timing_driven -routability_driven
if {!$kit(DONT_BUFFER_PORTS)} {
  buffer_ports
}

write_db $build_dir/global_place.odb
