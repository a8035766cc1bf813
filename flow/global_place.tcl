source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/pdn.odb
read_timing func
routing_layers
set_dont_use $kit(DONT_USE_CELLS)

# global placement
global_placement -density $place_density -timing_driven -routability_driven
if {!$kit(DONT_BUFFER_PORTS)} {
  buffer_ports
}

write_db $build_dir/global_place.odb
