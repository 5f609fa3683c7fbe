set checkpoint 5_route
source flow/scripts/load.tcl

# This session writes nothing back, because extraction drops the router's patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
