# read-data spine repeaters
# Every read-data bit gets a driver beside its source pin, a repeater in every second channel along its M7 line
# and a tap beside each rd_bus pin, each in the channel below the slice whose pin it stands beside, so that the slice 0 to slice 7
# crossing is set by the floorplan and not by repair on estimated wires (run 32 had one weak buffer 175 um west
# of the column on such nets). Sizes and spacing are derived in the specification (Derived sizes). The cells
# are fixed and their nets dont_touch, so that no later repair rebuffers the spine.
set spine_master [$db findMaster $spine_cell]
set spine_tap_master [$db findMaster $spine_tap_cell]
set spine_cells {}
set spine_taps {}
set spine_nets {}

set slice_by_index [dict create]
foreach entry $slices {
  dict set slice_by_index [lindex $entry 0] [lindex $entry 1]
}

proc spine_net {name} {
  global block spine_nets
  set net [odb::dbNet_create $block $name]
  lappend spine_nets $net
  return $net
}

# A slice's rd_bus pin carries its own wire to its input buffer (6.8 fF in the slice view), so every pin is fed
# by a tap of its own and the line carries only the taps' inputs.
proc spine_tap {index slice pin segment} {
  global block spine_tap_master spine_taps spine_nets wanted
  set tap [odb::dbInst_create $block $spine_tap_master rd_tap_${index}_$slice]
  set branch [odb::dbNet_create $block rd_branch_${index}_$slice]
  [$tap findITerm A] connect $segment
  [$tap findITerm Y] connect $branch
  $pin connect $branch
  lassign [$pin getAvgXY] found x y
  lappend wanted($slice) [list $x $tap]
  lappend spine_taps $tap
  lappend spine_nets $branch
}

proc spine_cell {name slice pin} {
  global block spine_master spine_cells wanted
  set inst [odb::dbInst_create $block $spine_master $name]
  lassign [$pin getAvgXY] found x y
  lappend wanted($slice) [list $x $inst]
  lappend spine_cells $inst
  return $inst
}

foreach source [dict keys $slice_by_index] {
  set source_inst [dict get $slice_by_index $source]
  for {set local 0} {$local < 256} {incr local} {
    set bank [expr {4 * $source + $local / 64}]
    set bit [expr {$local % 64}]
    set index [expr {64 * $bank + $bit}]
    set source_pin [$source_inst findITerm "rd_local\[$local\]"]
    set net [$source_pin getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 9} {
      error "read-data spine: [$source_inst getName]/rd_local\[$local\] does not reach the eight slices"
    }
    set loads [dict create]
    dict for {number inst} $slice_by_index {
      set pin [$inst findITerm "rd_bus\[$index\]"]
      if {[$pin getNet] ne $net} {
        error "read-data spine: [$inst getName]/rd_bus\[$index\] is not on the net of rd_local\[$local\]"
      }
      $pin disconnect
      dict set loads $number $pin
    }

    set driver [spine_cell rd_driver_${index} $source $source_pin]
    [$driver findITerm A] connect $net
    $net setDoNotTouch 1
    set driven [spine_net rd_spine_${index}_$source]
    [$driver findITerm Y] connect $driven
    spine_tap $index $source [dict get $loads $source] $driven

    # north towards slice 0, then south towards slice 7
    foreach step {-1 1} {
      set last [expr {$step < 0 ? $source : 7 - $source}]
      set segment $driven
      for {set hop 1} {$hop <= $last} {incr hop} {
        set slice [expr {$source + $step * $hop}]
        set pin [dict get $loads $slice]
        spine_tap $index $slice $pin $segment
        if {$hop % $spine_hops == 0 && $hop < $last} {
          set repeater [spine_cell rd_repeater_${index}_$slice $slice $pin]
          [$repeater findITerm A] connect $segment
          set segment [spine_net rd_spine_${index}_$slice]
          [$repeater findITerm Y] connect $segment
        }
      }
    }
  }
}

# Each channel's cells stand in its rows from the slice edge down.
set halo [expr {round([lindex $macro_halo 1] * $dbu)}]
set deepest 0
dict for {number inst} $slice_by_index {
  set edge [expr {[[$inst getBBox] yMin] - $halo}]
  set depth [place_in_rows $wanted($number) [expr {$edge - round($channel_min * $dbu)}] $edge $edge]
  set deepest [expr {max($deepest, $depth)}]
}
foreach net $spine_nets {
  $net setDoNotTouch 1
}
puts "read-data spine: [llength $spine_cells] drivers and repeaters and [llength $spine_taps] taps on [llength $spine_nets] nets, $deepest rows deep at most"
