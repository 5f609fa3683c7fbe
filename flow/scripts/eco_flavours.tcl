# SLVT views for the slice's stages from its last ECO round on. The slice is mapped to LVT alone; that round swaps
# cells on setup paths for their SLVT twins, which have the same footprint and pins, so that no wire moves.
set eco_flavour SLVT
set eco_flavour_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set eco_flavour_cell_tag SL

# The combinational SLVT libraries of one corner tag (SS, TT or FF).
proc eco_flavour_liberty {tag} {
  global library_dir
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $library_dir/asap7sc7p5t_${group}_SLVT_${tag}_nldm_$date.lib.gz
  }
  return $files
}

# Reads them for the slow and fast corners of a session that has the slice's database loaded.
proc read_eco_flavour_liberty {} {
  foreach {corner tag} {slow SS fast FF} {
    foreach file [eco_flavour_liberty $tag] {
      read_liberty -corner $corner $file
    }
  }
}
