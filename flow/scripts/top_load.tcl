source flow/scripts/load.tcl
source $wire_rc
foreach corner {slow fast} {
  read_liberty -corner $corner build/vmu_slice/views/vmu_slice_$corner.lib
}
set ::clock_tree_built 1
read_constraints $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
