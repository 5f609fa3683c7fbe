# Parasitics of the top's detoured route for the ECO, in a session of its own, because extraction drops the
# router's patches from the database.
set checkpoint 5_detour
source flow/scripts/load.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_detour.spef
