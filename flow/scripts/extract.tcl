# CHECKPOINT names the routed database (5_route when unset); its parasitics are written beside it.
set checkpoint 5_route
if {[info exists ::env(CHECKPOINT)]} {
  set checkpoint $::env(CHECKPOINT)
}
source flow/scripts/load.tcl

# This session writes nothing back, because extraction drops the router's patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$checkpoint.spef
