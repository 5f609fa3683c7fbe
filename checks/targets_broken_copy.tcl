read_db $::env(SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
  wide_channel {
    set south {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "vmu_slice"} continue
      if {$south eq {} || [[$inst getBBox] yMin] < [[$south getBBox] yMin]} {
        set south $inst
      }
    }
    lassign [$south getLocation] x y
    set status [$south getPlacementStatus]
    $south setPlacementStatus PLACED
    $south setLocation $x [expr {$y - round(2.16 * $dbu)}]
    $south setPlacementStatus $status
    puts "moved [$south getName] 2.16 um south"
  }
  extra_cells {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    for {set index 0} {$index < 2000} {incr index} {
      odb::dbInst_create $block $master extra_$index
    }
    puts "added 2000 BUFx2 cells"
  }
  default {
    error "no fault named $::env(FAULT)"
  }
}

write_db $::env(BROKEN)
