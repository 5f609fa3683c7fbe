# The ECO's database, or the detailed route's or the detour's where the make variable TOP_FINAL_FROM names it.
set checkpoint 5_eco
if {[info exists ::env(FINAL_FROM)]} {
  set checkpoint $::env(FINAL_FROM)
}
source flow/scripts/top_load.tcl

# The core grid's M6 straps over the slices go before anything is written.
source flow/scripts/top_grid_trim.tcl
trim_slice_straps $block

# stale scan_out ties
# The chain stitch moves each scan_out port onto its chain's last flop, but leaves the tie cell and buffer that
# held the port low, driving a net that still has the port's name. Written out, that net joins the port and
# drives the flop's output low, so the dead cells and nets are removed.
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net eq "NULL" || $net eq [$port getNet]} continue
  while {$net ne "NULL" && [$net getITermCount] == 1 && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    set input NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set input [$pin getNet]
      }
    }
    puts "final: removing [[$driver getMaster] getName] [$driver getName] and net [$net getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# port nets named like a register
# A port net with the name of an instance is read back from SPEF as that instance's pins and left without
# parasitics, so such nets are renamed.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set name [$net getName]
  if {[$block findInst [string map {[ \\[ ] \\]} $name]] ne "NULL" || [$block findInst $name] ne "NULL"} {
    $net rename port_$name
  }
}

# Nets that insert_buffer named like their buffer are read back from SPEF the same way, so they are renamed too.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

# filler cells in every row, in every flavour that is read
set fillers {}
foreach flavour $read_flavours {
  foreach cell {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} {
    lappend fillers [regsub {_[A-Z]+$} $cell _[dict get $flavour_tags $flavour]]
  }
}
write_verilog $build/6_final.v
source flow/scripts/decap_fill.tcl
set decaps {}
foreach size {10 6 4 2 1} {
  lappend decaps [[ord::get_db] findMaster DECAPx${size}_ASAP7_75t_R]
}
if {[lsearch $decaps NULL] >= 0} {
  error "final: a decap master is missing"
}
puts "final: [fill_decaps $block $decaps 0.216] decap cells placed"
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

# timing by mode and corner, with the slices as their views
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
