set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set flavour_tags {LVT L RVT R SLVT SL}

# The clock gate wrapper instantiates the RVT ICG by name, so the RVT cell views and sequential library are
# always read and kept out of mapping and repair.
set read_flavours [lsort -unique [concat $flavours RVT]]

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $read_flavours {
  lappend lef_files $platform/lef/asap7sc7p5t_28_[dict get $flavour_tags $flavour]_1x_220121a.lef
}
foreach macro $macros {
  lappend lef_files $platform/lef/$macro.lef
}

# liberty by corner
foreach {corner tag} {slow SS fast FF} {
  set liberty($corner) {}
  foreach flavour $read_flavours {
    lappend liberty($corner) $library_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    if {$flavour ni $flavours} continue
    lappend liberty($corner) \
      $library_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
      $library_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  }
  foreach macro $macros {
    lappend liberty($corner) $library_dir/$macro.lib
  }
}

set main_tag [dict get $flavour_tags [lindex $flavours 0]]
set flop_cell DFFHQNx1_ASAP7_75t_$main_tag
set scan_cell SDFHx1_ASAP7_75t_$main_tag
set tie_high_cell TIEHIx1_ASAP7_75t_$main_tag
set tie_low_cell TIELOx1_ASAP7_75t_$main_tag
set buffer_cell BUFx2_ASAP7_75t_$main_tag
set tap_cell TAPCELL_ASAP7_75t_$main_tag

# The platform bars the fractional-drive cells to ease routing. Flops without a scan twin, latches, scan
# flops and clock gates are kept out of mapping because the scan swap and the RTL place those.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQNx1_* DFFHQNx2_* DFFHQNx3_* DHLx* DLLx* SDF* ICG*
}
foreach flavour $read_flavours {
  if {$flavour ni $flavours} {
    lappend dont_use *_ASAP7_75t_[dict get $flavour_tags $flavour]
  }
}
