package require json

# libraries of both levels
source checks/flat_libraries.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports
set failures 0

proc result {ok item text} {
  global failures mode corner
  puts "flat $mode $corner: [expr {$ok ? "PASS" : "FAIL"}] $item $text"
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures mode corner
  puts "flat $mode $corner: [expr {$failures ? "$failures failed" : "all passed"}]"
  exit [expr {$failures > 0}]
}

# The worst path of a report_checks search, as {slack_ps startpoint endpoint}, or empty without a path. The JSON
# report is read because path ends taken from find_timing_paths crashed OpenSTA when read on the flat design.
proc worst_path {json args} {
  report_checks {*}$args -format json > $json
  set channel [open $json]
  set checks [dict get [json::json2dict [read $channel]] checks]
  close $channel
  set worst {}
  foreach check $checks {
    set slack [expr {[dict get $check slack] * 1e12}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [dict get $check startpoint] [dict get $check endpoint]]
    }
  }
  return $worst
}

# The slice's own cell pins on one of its pins: the loads for an input, the driver for an output.
proc slice_cells {pin slice direction} {
  set found {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_hierarchical] || ![string match $slice/* [get_full_name $other]]} continue
    if {$direction eq "in" ? [$other is_load] : [$other is_driver]} {
      lappend found $other
    }
  }
  $connected finish
  return $found
}

# inputs
set sdc constraints/paca_vmu.$mode.sdc
set files [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $sdc $::env(BUDGETS)]
foreach file [list $::env(TOP_SPEF) {*}[dict values $::env(SLICE_PARASITICS)]] {
  if {$file ne "none"} {
    lappend files $file
  }
}
foreach file [lsort -unique $files] {
  if {![file readable $file]} {
    result 0 input "$file is missing"
  }
}
if {$failures} {
  finish
}

# slice port budgets of this mode, as {ports direction ps}
set channel [open $::env(BUDGETS)]
set columns [split [gets $channel] ,]
set column [lsearch -exact $columns ${mode}_max_ps]
if {[lrange $columns 0 1] ne {ports direction} || $column < 0} {
  result 0 budget "no column ${mode}_max_ps in $::env(BUDGETS)"
}
set budgets {}
while {$column >= 0 && [gets $channel line] >= 0} {
  set fields [split $line ,]
  lassign $fields ports direction
  set limit [lindex $fields $column]
  if {[llength $fields] != [llength $columns] || $direction ni {in out} || ![string is double -strict $limit]} {
    result 0 budget "unread line in $::env(BUDGETS): $line"
    continue
  }
  lappend budgets $ports $direction $limit
}
close $channel
if {![llength $budgets]} {
  result 0 budget "no port budget in $::env(BUDGETS)"
}

sta::set_thread_count $::env(THREADS)
if {![info exists liberty($corner)]} {
  result 0 input "no libraries for corner $corner"
  finish
}
foreach file $liberty($corner) {
  read_liberty $file
}

# netlists
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design paca_vmu
# The slices are the instances of vmu_slice; the top's clock buffer beside each slice shares its name's start.
set slices [lsort [lmap cell [get_cells -filter "ref_name == vmu_slice" u_slice_*] {get_full_name $cell}]]
puts "flat $mode $corner: [llength $slices] slices ([join $slices {, }]), [llength [get_cells -hierarchical *]] instances"

set modelled [dict create]
set unmodelled 0
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
foreach cell $leaves {
  set name [get_property $cell ref_name]
  if {![dict exists $modelled $name]} {
    dict set modelled $name [expr {[string match TAPCELL_* $name] || [llength [get_lib_cells -quiet */$name]]}]
  }
  if {![dict get $modelled $name]} {
    incr unmodelled
  }
}
set names [join [dict keys [dict filter $modelled value 0]] {, }]
result [expr {[llength $leaves] && !$unmodelled}] models \
  "$unmodelled of [llength $leaves] cells without a timing model[expr {$unmodelled ? " ($names)" : ""}]"

# parasitics
# The top's SPEF is read first, because a read_spef without -path drops every parasitic read before it.
if {$::env(TOP_SPEF) eq "none"} {
  result 0 parasitics "top: no SPEF given, so the top's nets carry no wires"
} else {
  read_spef $::env(TOP_SPEF)
}
foreach {instance file} $::env(SLICE_PARASITICS) {
  if {$file eq "none"} {
    result 0 parasitics "$instance: no SPEF given"
  } else {
    read_spef -path $instance $file
  }
}

# Unloaded nets have no SPEF section, so only drivers with loads count as unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing [dict create top 0]
foreach slice $slices {
  dict set missing $slice 0
}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} continue
  if {[string trim $line] eq "" || [regexp {^  \S} $line]} continue
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    result 0 parasitics "unread line in the annotation report: $line"
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    result 0 parasitics "no pin $name in the design"
    continue
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $connected finish
  if {!$loads} continue
  set level top
  regexp {^(u_slice_\d+)/} $name -> level
  dict incr missing $level
}
dict for {level count} $missing {
  if {$level eq "top" && $::env(TOP_SPEF) eq "none"} continue
  result [expr {$count == 0}] parasitics "$level: $count loaded drivers without full parasitics"
}

# constraints
set ::clock_tree_built 1
read_sdc $sdc

# The SRAMs sit inside the slices, where the slice constraints derate their typical-only view by 10%. The top's
# constraints cannot name them, so the flat run applies the same derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "flat $mode $corner: port budgets count from [get_full_name $pin]"
}

# whole design
foreach {check side} {setup max hold min} {
  set worst [worst_path $reports/$check.json -path_delay $side -group_path_count 1]
  if {![llength $worst]} {
    result 0 $check "no $check path found"
    continue
  }
  lassign $worst slack from to
  result [expr {$slack >= 0}] $check [format "WNS %.1f ps, TNS %.1f ps, %s to %s" $slack \
    [sta::total_negative_slack -$side] $from $to]
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/$check.txt
}

report_check_types -min_pulse_width -violators > $reports/pulse_width.txt
set channel [open $reports/pulse_width.txt]
set pulse [string trim [read $channel]]
close $channel
set violations [regexp -all {\(VIOLATED\)} $pulse]
if {$pulse ne "" && !$violations} {
  result 0 pulse_width "unread report $reports/pulse_width.txt"
} else {
  result [expr {!$violations}] pulse_width "$violations pins below their minimum pulse width"
}

# paths across the slice boundary, by slice interface
set interfaces {
  request {lane_*}
  control {grant_* ret_* emit_*}
  reset {rst_n}
  read_data {rd_local*}
  load_data {ld_data*}
}
if {$mode eq "shift"} {
  lappend interfaces scan {scan_in* scan_out*}
}
foreach {interface ports} $interfaces {
  set pins [get_pins [lmap port $ports {string cat u_slice_*/ $port}]]
  foreach {check side} {setup max hold min} {
    set name crossing_${interface}_$check
    set worst [worst_path $reports/$name.json -through $pins -path_delay $side -group_path_count 1]
    if {![llength $worst]} {
      result 0 crossing "$interface $check: no path found"
      continue
    }
    lassign $worst slack from to
    result [expr {$slack >= 0}] crossing [format "%s %s: %.1f ps, %s to %s" $interface $check $slack $from $to]
    report_checks -through $pins -path_delay $side -format full_clock_expanded \
      -fields {slew cap input_pin fanout} -digits 1 > $reports/$name.txt
  }
}

# clock latency at the registers of each level, for the boundary paths
set latency [dict create]
foreach pin [all_registers -clock_pins] {
  set level top
  regexp {^(u_slice_\d+)/} [get_full_name $pin] -> level
  dict lappend latency $level [get_property $pin arrival_max_rise]
}
dict for {level values} $latency {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "flat %s %s: clock latency %s min %.1f mean %.1f max %.1f ps over %d registers" $mode $corner $level \
    [lindex $values 0] $mean [lindex $values end] [llength $values]]
}

# Every slice pin is handed a crossing time, counted from the mean clock arrival at its slice's registers as the
# slice's constraints count from the register nearest that mean: the input delay for an input, and the period
# less the setup uncertainty and the output delay for an output. The level that drives the pin must arrive by
# then and the level that receives it must still meet setup from then, so the latest arrival and the earliest
# required time are both held to it. The timer keeps no times at a hierarchical pin, so both are read at the
# slice's own cells on the pin, which puts the slice's short port wire on the top's side.
set period [get_property [get_clocks clk] period]
write_sdc -no_timestamp $reports/constraints.sdc
set channel [open $reports/constraints.sdc]
set written [read $channel]
close $channel
if {![regexp -line {^set_clock_uncertainty -setup (\S+) } $written -> uncertainty]} {
  result 0 budget "no setup uncertainty of clk in the constraints"
  finish
}

# mean clock arrival of each slice
set arrivals [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies $macros] clk] {
  if {[regexp {^(u_slice_\d+)/} [get_full_name $pin] -> slice]} {
    dict lappend arrivals $slice [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
}
set reference [dict create]
foreach slice $slices {
  if {![dict exists $arrivals $slice]} {
    result 0 budget "$slice: no clocked register"
    continue
  }
  set values [dict get $arrivals $slice]
  dict set reference $slice [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "flat %s %s: budget reference %s: mean clock arrival %.1f ps over %d registers" $mode $corner $slice \
    [dict get $reference $slice] [llength $values]]
}

foreach {ports direction limit} $budgets {
  if {$direction eq "in"} {
    set crossing $limit
    set driver top
    set receiver slice
  } else {
    set crossing [expr {$period - $uncertainty - $limit}]
    set driver slice
    set receiver top
  }
  set latest {}
  set earliest {}
  set cells 0
  set timed 0
  set constant 0
  foreach slice [dict keys $reference] {
    set mean [dict get $reference $slice]
    foreach pin [get_pins -quiet [lmap port $ports {string cat $slice/ $port}]] {
      foreach cell [slice_cells $pin $slice $direction] {
        incr cells
        set on_path 0
        foreach edge {rise fall} {
          set arrival [get_property $cell arrival_max_$edge]
          set slack [get_property $cell slack_max_$edge]
          if {![string is double -strict $arrival] || ![string is double -strict $slack] ||
              abs($arrival) > 1e20 || abs($slack) > 1e20} continue
          set on_path 1
          set after [expr {$arrival - $mean}]
          set required [expr {$after + $slack}]
          if {![llength $latest] || $after > [lindex $latest 0]} {
            set latest [list $after [get_full_name $cell]]
          }
          if {![llength $earliest] || $required < [lindex $earliest 0]} {
            set earliest [list $required [get_full_name $cell]]
          }
        }
        incr timed $on_path
        incr constant [expr {!$on_path && [sta::pin_sim_logic_value $cell] in {0 1}}]
      }
    }
  }
  set group "$ports $direction"
  if {!$timed && $cells && $constant == $cells} {
    puts "flat $mode $corner: budget $group: all $cells cell pins held constant in this mode"
    continue
  }
  if {!$timed} {
    result 0 budget "$group: none of $cells cell pins on a constrained path"
    continue
  }
  lassign $latest after cell
  result [expr {$after <= $crossing}] budget [format "%s %s: latest arrival %.1f ps at %s, crossing %.1f ps" \
    $group $driver $after $cell $crossing]
  lassign $earliest required cell
  result [expr {$required >= $crossing}] budget [format "%s %s: earliest required %.1f ps at %s, crossing %.1f ps" \
    $group $receiver $required $cell $crossing]
  puts "flat $mode $corner: budget $group: $timed of $cells cell pins timed"
}

finish
