# filler cells in every row
# The RVT clock gates leave RVT gaps in the rows, so the fillers are taken in every flavour that is read.
set fillers {}
foreach flavour $read_flavours {
  foreach cell $fill_cells {
    lappend fillers [regsub {_[A-Z]+$} $cell _[dict get $flavour_tags $flavour]]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
# The constraints are read again, so that the port budgets' reference clock pin is chosen on the extracted wires,
# as sign-off chooses it.
read_constraints $sdc_func

# timing by mode and corner
source flow/scripts/stage_reports.tcl
set channel [open $reports/6_final.txt w]
foreach mode {func shift} {
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    read_constraints $sdc_shift
  }
  report_corner_slack $channel $mode
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/6_final_${mode}_setup.txt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/6_final_${mode}_hold.txt
  if {$mode eq "func"} {
    report_clock_tree 6_final
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
  }
}
close $channel

sta::redirect_file_begin $reports/6_final_area.txt
report_design_area
report_cell_usage
sta::redirect_file_end
