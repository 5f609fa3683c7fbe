set checkpoint 5_eco_vt
source flow/scripts/load.tcl
source flow/scripts/eco_flavours.tcl
read_eco_flavour_liberty
# The filler placer wants fillers of every threshold implant in the rows, the ECO's SLVT among them.
lappend read_flavours $eco_flavour
set ::clock_tree_built 1
read_constraints $sdc_func

set db [ord::get_db]
set block [ord::get_db_block]
source flow/scripts/final_cleanup.tcl
write_verilog $build/6_final.v

# Decap cells are left out because cells added after routing can break spacing to the wires beside them.
source flow/scripts/final_outputs.tcl
