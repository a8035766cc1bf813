# parasitics of the final database for the project's own checks, extracted and scaled per corner
# as sign-off extracts them (final.spef and final.{slow,typ,fast}.spef)
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

read_db $backend(build)/final.odb
read_timing func
extract_corners $backend(build) final
