# clock-pin slew
# Every register or gate clock pin on a leaf net that has a pin over the limit at SS gets a leaf buffer, one for
# each 20 um square of the net's clock pins, at their centre. A leaf net is buffered whole or not at all: in slice
# run 21 the ECO buffered one register of a gated net and not its neighbour in the scan chain, which clocked the
# capture 20 ps late and missed hold at FF. Macro clock pins keep their own buffers. The slews come from placement
# estimates unless extracted parasitics are already read. One pass only: in a trial, a second pass in the same
# session chained two more buffers onto pins that the first had already mended.
proc repair_clock_pin_slew {limit {estimate 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$estimate} {
    estimate_parasitics -placement
  }
  set sinks {}
  set over [dict create]
  foreach pin [get_pins -hierarchical -filter "is_clock"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    lappend sinks [list $pin $inst $net]
    if {[get_property $pin slew_max] > $limit} {
      dict set over $net 1
    }
  }
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink pin inst net
    if {![dict exists $over $net]} continue
    lassign [$inst getLocation] x y
    dict lappend groups [list $net [expr {$x / (20 * $dbu)}] [expr {$y / (20 * $dbu)}]] [list $pin $x $y]
  }
  set added 0
  dict for {key members} $groups {
    set pins [lmap member $members {lindex $member 0}]
    set x [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double($dbu) / [llength $members]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double($dbu) / [llength $members]}]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name clock_leaf_$added -net_name clock_leaf_$added
    incr added
  }
  foreach net [$block getNets] {
    if {[string match clock_leaf_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  return $added
}
