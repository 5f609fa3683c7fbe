set checkpoint 6_final
source flow/scripts/top_load.tcl
source flow/scripts/top_route_layers.tcl
source flow/scripts/eco_repair.tcl
source flow/scripts/stage_reports.tcl
set db [ord::get_db]
set eco build/bounded/paca_vmu
set eco_reports $eco/reports
file mkdir $eco_reports $eco/patch

# The fillers go and come back in the final stage. Decap cells stay where they are, like every other cell.
remove_fillers
set before [placement_state]

# name lists and netlist of the routed top for the cone copy
set channel [open $eco/patch/nets.txt w]
foreach net [$block getNets] {
  set type [$net getSigType]
  set usable [expr {![$net isSpecial] && ![$net isDoNotTouch] && $type ni {CLOCK POWER GROUND}}]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts $channel "[$net getName] $usable - -"
  } else {
    lassign [[$driver getInst] getLocation] x y
    puts $channel [format "%s %d %.3f %.3f" [$net getName] $usable [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]
  }
}
close $channel
set channel [open $eco/patch/registers.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  lassign [$inst getLocation] x y
  puts $channel [format "%s %.3f %.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $channel
write_verilog $eco/patch/base.v

# cones of the changed registers
set libraries [concat $liberty(slow) build/vmu_slice/views/vmu_slice_slow.lib]
set inverter INVx1_ASAP7_75t_[dict get $flavour_tags [lindex $flavours 0]]
puts [exec python3 flow/scripts/bounded_cones.py --top $design --liberty {*}$libraries --base $eco/patch/base.v \
  --revised $eco/1_synth.v --nets $eco/patch/nets.txt --registers $eco/patch/registers.txt \
  --inverter $inverter --ignore {*/scan_in*} {scan_out*} --patch $eco/patch/patch.txt]

global_route -start_incremental

# timing of the patched endpoints
# Setup at SS and hold at SS and FF, on wires estimated from the global route, before and after the patch.
proc report_endpoints {file label pins} {
  set channel [open $file a]
  puts $channel "$label"
  report_corner_slack $channel "whole top"
  close $channel
  report_checks -path_delay max -scenes slow -to $pins -format end -group_path_count 100 -endpoint_path_count 1 \
    >> $file
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -to $pins -format end -group_path_count 100 \
      -endpoint_path_count 1 >> $file
  }
}

set timing $eco_reports/5_eco_timing.txt
file delete $timing
estimate_parasitics -global_routing
set changed_pins {}
set channel [open $eco/patch/patch.txt]
while {[gets $channel line] >= 0} {
  lassign [split $line] kind name pin
  if {$kind eq "edit" && [$block findInst $name] ne "NULL"} {
    lappend changed_pins [get_pins $name/$pin]
  }
}
close $channel
report_endpoints $timing "routed top, registers that the patch changes" $changed_pins

proc patch_net {kind name} {
  global block new_nets
  if {$kind eq "old"} {
    set net [$block findNet $name]
  } else {
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create $block $name]
    }
    set net [dict get $new_nets $name]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

# new registers, gates and register inputs
# A new register takes the scan twin of the mapped flop, as the scan swap gives every other register.
set scan_master [$db findMaster $scan_cell]
set new_nets [dict create]
set new_insts {}
set new_registers {}
set new_gates {}
set clock_sources [dict create]
set touched {}
set trimmed {}
set channel [open $eco/patch/patch.txt]
while {[gets $channel line] >= 0} {
  set fields [split $line]
  switch [lindex $fields 0] {
    register {
      set outputs [lassign $fields - name master source]
      if {$master ne $flop_cell} {
        error "eco: $name is a $master, which has no scan twin"
      }
      set inst [odb::dbInst_create $block $scan_master $name]
      foreach pin $outputs {
        [$inst findITerm $pin] connect [patch_net new ${name}_$pin]
      }
      lappend new_insts $inst
      lappend new_registers $inst
      dict set clock_sources $inst $source
    }
    cell {
      lassign $fields - name master
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} {
        error "eco: no master $master"
      }
      set inst [odb::dbInst_create $block $cell $name]
      lappend new_insts $inst
      lappend new_gates $inst
    }
    pin {
      lassign $fields - name pin kind net
      [[$block findInst $name] findITerm $pin] connect [patch_net $kind $net]
    }
    edit {
      lassign $fields - name pin kind net
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend touched $old
        lappend trimmed $old
      }
      $iterm connect [patch_net $kind $net]
    }
  }
}
close $channel

# dead gates
# A gate whose output drives nothing goes, then its inputs are checked in turn. Registers, blocks and cells
# kept by dont_touch stay.
set removed 0
set dead_nets {}
while {[llength $touched]} {
  set touched [lassign $touched net]
  if {[lsearch -exact $dead_nets $net] >= 0} continue
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} continue
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && $input ne $net && [$iterm isInputSignal]} {
      lappend touched $input
      lappend trimmed $input
    }
  }
  odb::dbInst_destroy $driver
  lappend dead_nets $net
  incr removed
}
set trimmed [lsort -unique $trimmed]
set survivors {}
foreach net $trimmed {
  if {$net ni $dead_nets} {
    lappend survivors $net
  }
}
foreach net $dead_nets {
  odb::dbNet_destroy $net
}

# first places
# Each new cell starts at the mean of the cells it connects to, counting a net of the routed top by its driver
# alone, because some of the tapped nets fan out over the whole strip.
proc neighbour_points {inst} {
  global new_lookup early_inputs
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[dict exists $early_inputs $iterm]} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst} continue
      if {![dict exists $new_lookup $owner] && !([$other isOutputSignal] || [$iterm isOutputSignal])} continue
      lappend points [$owner getLocation]
    }
  }
  return $points
}

proc settle {insts rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set points [neighbour_points $inst]
      if {![llength $points]} continue
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      $inst setLocation [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
}

set new_lookup [dict create]
set early_inputs [dict create]
foreach inst $new_insts {
  dict set new_lookup $inst 1
  $inst setPlacementStatus PLACED
}
set core [$block getCoreArea]
foreach inst $new_insts {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
settle $new_insts 20

# clock leaves
# A new register takes the nearest leaf net of its own clock: the nets below the clock port or below its gate,
# through buffers and an even number of inverters, that drive register clock pins. It is then moved beside that
# sink, so that the leaf net grows by a few microns, and the new gates settle again around it.
proc clock_leaves {source} {
  global block
  if {[string first / $source] < 0} {
    set net [[$block findBTerm $source] getNet]
  } else {
    lassign [split $source /] gate pin
    set net [[[$block findInst $gate] findITerm $pin] getNet]
  }
  set leaves {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {$net eq "NULL"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match {BUF*} $name] || [string match {INV*} $name]} {
        set output [[$inst findITerm Y] getNet]
        lappend queue [list $output [expr {$inverted ^ [string match {INV*} $name]}]]
      } elseif {[[$inst getMaster] isSequential] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
        set leaf 1
      }
    }
    if {$leaf && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

foreach inst $new_registers {
  set location [$inst getLocation]
  set best NULL
  foreach leaf [clock_leaves [dict get $clock_sources $inst]] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal]} continue
      set place [[$iterm getInst] getLocation]
      set far [distance $location $place]
      if {$best eq "NULL" || $far < $nearest} {
        lassign [list $leaf $far $place] best nearest sink
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no clock leaf for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  $inst setLocation {*}$sink
  puts [format "eco: [$inst getName] on clock leaf [$best getName], moved %.1f um to its nearest sink" \
    [expr {$nearest / double($dbu)}]]
}
settle $new_gates 20

# scan chains
# A new register enters a chain right after the nearest scan flop on its own clock leaf, so that the shift path
# between them sees no skew, and takes that flop's scan enable.
foreach inst $new_registers {
  set location [$inst getLocation]
  set leaf [[$inst findITerm CLK] getNet]
  set best NULL
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {[$other getMaster] ne $scan_master || $other eq $inst} continue
    set output [[$other findITerm QN] getNet]
    set next NULL
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        set next $load
      }
    }
    if {$next eq "NULL"} continue
    set far [distance $location [$other getLocation]]
    if {$best eq "NULL" || $far < $nearest} {
      lassign [list $other $next $far] best successor nearest
    }
  }
  if {$best eq "NULL"} {
    error "eco: no scan flop on the clock leaf of [$inst getName]"
  }
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect [[$best findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  puts [format "eco: [$inst getName] on the scan chain after [$best getName], %.1f um away" \
    [expr {$nearest / double($dbu)}]]
}

# places by timing
# The mean places left the last gate of most select cones 20 to 35 um from its register, drawn away by the hold
# decision, which reaches all 32 cones and arrives early. Each new gate therefore settles again between its loads
# and the drivers of its late inputs only, those within 50 ps of its latest input on the placement estimate.
estimate_parasitics -placement
foreach inst $new_gates {
  set slacks [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    dict set slacks $iterm [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
  }
  set latest [tcl::mathfunc::min {*}[dict values $slacks]]
  dict for {iterm slack} $slacks {
    if {$slack > $latest + 50} {
      dict set early_inputs $iterm 1
    }
  }
}
settle $new_gates 20
puts "eco: [dict size $early_inputs] early inputs left out of the gates' places"

# legal places
# Every cell that is not named stays LOCKED and gets its former status back afterwards.
proc legalize {free} {
  global block
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $free $inst]} continue
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

legalize $new_lookup

# incremental route
# The nets that lost a pin to the patch lose their wires as well as those of the new and changed cells.
set changed_nets $survivors
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed_nets $net
    }
  }
}
foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
reroute_changed_nets $block $before $eco_reports/5_eco_congestion.rpt

estimate_parasitics -global_routing
set new_pins {}
set new_cells {}
foreach inst $new_registers {
  lappend new_pins [get_pins [$inst getName]/D]
  lappend new_cells [get_cells [$inst getName]]
}
set patched_pins [concat $changed_pins $new_pins]
report_endpoints $timing "patched top before the timing repair, changed and new registers" $patched_pins

# timing repair
# Sizing and VT swaps of the new gates and of the base gates that drive them, on the global-route estimate. Each
# cell, the latest first, takes the size and flavour of its function that gives the whole top the least TNS at SS,
# as long as hold at SS and FF stays above the hold margin or where it was. Every other cell keeps its master, so
# that the change stays within the copied cones and their taps.
set sizable [dict create]
foreach inst $new_gates {
  dict set sizable $inst 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock] && ![[$driver getInst] isDoNotTouch]} {
      dict set sizable [$driver getInst] 1
    }
  }
}

# masters of each function, by drive strength, LVT before SLVT
set sizes [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master isSequential]} continue
    if {[regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(L|SL)$} [$master getName] -> function drive fast flavour]} {
      dict lappend sizes $function [list [expr {$drive + ($fast eq "f" ? 0.5 : 0)}] $flavour $master]
    }
  }
}
dict for {function masters} $sizes {
  dict set sizes $function [lmap entry [lsort -real -index 0 [lsort -index 1 $masters]] {lindex $entry 2}]
}

# A cell tries the other flavour of its own size and both flavours of the next two sizes up.
proc size_candidates {inst} {
  global sizes
  set master [$inst getMaster]
  if {![regexp {^(.+)x[0-9]+f?_ASAP7_75t_(L|SL)$} [$master getName] -> function]} {
    return {}
  }
  set masters [dict get $sizes $function]
  set index [lsearch -exact $masters $master]
  return [lsearch -all -inline -not -exact [lrange $masters [expr {$index & ~1}] [expr {($index | 1) + 4}]] $master]
}

proc timing_score {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  list [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] \
    [expr {min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min]) * 1e12}]
}

proc output_slack {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    }
  }
  return 0
}

# A swapped master leaves its cell's nets without estimated wires until the next estimate, so the cell's own
# master is timed again last, like every other candidate, and the best of them is kept. Each trial retimes the
# loop's fan-out in about 3 s, so only the 40 latest cells are sized.
set sized_cells 40
set hold_floor [expr {min([lindex [timing_score] 1], $hold_margin)}]
set started [clock seconds]
set order {}
dict for {inst flag} $sizable {
  set slack [output_slack $inst]
  if {$slack < $setup_margin} {
    lappend order [list $inst $slack]
  }
}
set changes 0
set done 0
foreach entry [lrange [lsort -real -index 1 $order] 0 [expr {$sized_cells - 1}]] {
  set inst [lindex $entry 0]
  set original [$inst getMaster]
  set trials {}
  foreach master [concat [size_candidates $inst] [list $original]] {
    $inst swapMaster $master
    lappend trials $master {*}[timing_score]
  }
  lassign [lrange $trials end-2 end] best best_tns
  foreach {master tns hold} [lrange $trials 0 end-3] {
    if {$tns > $best_tns + 0.1 && $hold >= $hold_floor} {
      lassign [list $master $tns] best best_tns
    }
  }
  $inst swapMaster $best
  if {$best ne $original} {
    incr changes
  }
  if {[incr done] % 20 == 0} {
    puts [format "eco: sizing, %d cells tried, TNS %.1f ps, %d s" $done $best_tns [expr {[clock seconds] - $started}]]
  }
}
estimate_parasitics -global_routing
lassign [timing_score] tns hold
puts [format "eco: sizing, %d of %d cells late, %d changed, TNS %.1f ps, hold %.1f ps, %d s" [llength $order] \
  [dict size $sizable] $changes $tns $hold [expr {[clock seconds] - $started}]]

# A larger cell can overlap its neighbours, so the resized cells are legalized with the new ones and routed again.
set free $new_lookup
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set free $inst 1
  }
}
global_route -start_incremental
legalize $free
reroute_changed_nets $block $before $eco_reports/5_eco_congestion_repair.rpt

# counts against the routed top
# Every net of a new or changed cell, and every net that lost a pin, lost its wires and must have guides for
# the detailed router.
set moved 0
set resized 0
set rerouted $survivors
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    set is_moved [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
    set is_resized [expr {$master ne [[$inst getMaster] getName]}]
    incr moved $is_moved
    incr resized $is_resized
    if {!$is_moved && !$is_resized} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend rerouted $net
    }
  }
}
set unguided {}
foreach net [lsort -unique $rerouted] {
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets without a global route, first [lrange $unguided 0 4]"
}
set channel [open $eco_reports/5_eco_counts.txt w]
puts $channel "cells_added [llength $new_insts]"
puts $channel "cells_removed $removed"
puts $channel "cells_moved $moved"
puts $channel "cells_resized $resized"
puts $channel "registers_added [llength $new_registers]"
close $channel
puts "eco: [llength $new_insts] cells added, $removed removed, $moved moved, $resized resized"

write_verilog $eco/5_eco.v
write_db $eco/5_eco_global.odb

estimate_parasitics -global_routing
report_endpoints $timing "patched and repaired top, changed and new registers" $patched_pins
report_checks -path_delay max -scenes slow -from $new_cells -format end -group_path_count 20 \
  -endpoint_path_count 1 >> $timing
report_checks -path_delay max -scenes slow -to $patched_pins -fields {slew cap fanout} -digits 1 \
  > $eco_reports/5_eco_setup.txt
report_checks -path_delay min -scenes {slow fast} -to $patched_pins -fields {slew cap fanout} -digits 1 \
  > $eco_reports/5_eco_hold.txt

# With ECO_STOP=global the stage ends here, for a look at the patch and its timing while the detailed router's
# memory is taken.
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global"} {
  puts "eco: stopped after the incremental global route"
  exit
}

# detailed route
# It runs in the session of the incremental route, as the top's timing ECO does.
detailed_route -output_drc $eco_reports/5_eco_drc.rpt -verbose 1
global_connect
write_db $eco/5_eco.odb
