# arbitration loop
# The loop's registers (slots, arbiters, reservations and grants) and the logic on paths from one of them to
# another are sized here for a square at the placement density, which the placement stage binds them to after
# its first global placement. Left free, the cluster spread over about 120 um (run 31) and its setup paths lost
# 50 ps from the global route to extraction. Its logic cells take the SLVT flavour before any upsizing.
set loop_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isSequential] && ([string match u_replay.* $name] || [string match u_issue.grant_* $name])} {
    lappend loop_registers $inst
  }
}

# cells reached through logic only, from the registers' outputs forward or from their inputs backward
proc loop_cone {starts direction} {
  set seen [dict create]
  set queue {}
  foreach inst $starts {
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} continue
      if {($direction eq "forward" && [$term isOutputSignal]) || ($direction eq "backward" && [$term isInputSignal])} {
        lappend queue [$term getNet]
      }
    }
  }
  set visited_nets [dict create]
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set net [lindex $queue $head]
    if {[dict exists $visited_nets $net]} continue
    dict set visited_nets $net 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [dict exists $seen $inst]} continue
      if {($direction eq "forward" && ![$term isInputSignal]) || ($direction eq "backward" && ![$term isOutputSignal])} continue
      dict set seen $inst 1
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL"} continue
        if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $seen
}
set forward [loop_cone $loop_registers forward]
set backward [loop_cone $loop_registers backward]
set loop_logic {}
dict for {inst flag} $forward {
  if {[dict exists $backward $inst]} {
    lappend loop_logic $inst
  }
}

# SLVT for the loop's logic
set swapped 0
foreach inst $loop_logic {
  set name [[$inst getMaster] getName]
  if {![regsub {_L$} $name _SL faster]} continue
  set master [$db findMaster $faster]
  if {$master ne "NULL"} {
    $inst swapMaster $master
    incr swapped
  }
}

set loop_area 0
foreach inst [concat $loop_registers $loop_logic] {
  set master [$inst getMaster]
  set loop_area [expr {$loop_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set loop_side [expr {sqrt($loop_area / $place_density)}]
puts [format "arbitration loop: %d registers and %d logic cells (%d to SLVT), %.0f um2 for a %.1f um square" \
  [llength $loop_registers] [llength $loop_logic] $swapped $loop_area $loop_side]
