set level $::env(LEVEL)
set view $::env(VIEW)
source flow/$level.tcl
source flow/scripts/libraries.tcl
set build build/$level
file mkdir $build/views
set_thread_count $::env(THREADS)

# abstract
# The obstruction of the level's top routing layer is left out, because OpenROAD's global router closes the
# layer above a macro's topmost obstruction as well, which would take M7 from the top over every slice. The
# top blocks that layer over the slices by routing blockages of its own.
if {$view eq "lef"} {
  read_db $build/6_final.odb
  set abstract $build/views/$design.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set channel [open $abstract]
  set text [read $channel]
  close $channel
  if {![regsub "\n    LAYER $top_layer ;\n     RECT \[^\n\]*\n" $text "\n" text]} {
    error "$abstract: no $top_layer obstruction found"
  }

  # supply pins under the top's columns
  # The top's IR analysis feeds each supply pin rect of a block at one node in its middle. Whole straps as pins
  # put a slice's current on its centre column, 24.5 mV on VSS against 13.5 mV on the channel rail beside it (run
  # record 35), so each strap is given as one rect under each of the top's M7 columns. Between the rects the
  # top's own M6 blockage over the slice keeps the router off the straps.
  # The outer rects reach the strap ends. The grid generator fits the top's M7 pieces in the east gap beside the
  # slice pins, and pins that ended at the last column moved those pieces and added 483 via stacks there.
  # The column figures follow the top's grid settings, and the top's floorplan stops on a rect without a via.
  regexp {SIZE ([0-9.]+) BY} $text -> width
  set strap_width 0.288
  set pitch 20.16
  set pair [expr {2 * $strap_width + 0.224}]
  set columns [expr {int(($width - $pair) / $pitch) + 1}]
  set first [expr {($width - ($columns - 1) * $pitch - $pair) / 2 - $strap_width / 2}]
  set lines {}
  set supply {}
  set layer {}
  set straps 0
  set rects 0
  foreach line [split $text \n] {
    regexp {^  PIN (VDD|VSS)$} $line -> supply
    if {[regexp {^  END (VDD|VSS)$} $line]} {
      set supply {}
    }
    if {$supply eq "" || ![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1]} {
      regexp {^\s*LAYER (\S+) ;$} $line -> layer
      lappend lines $line
      continue
    }
    if {$layer ne $top_layer} {
      error "$abstract: $supply pin rect on $layer, straps on $top_layer expected"
    }
    for {set column 0} {$column < $columns} {incr column} {
      set left [expr {$first + $column * $pitch}]
      set right [expr {$left + $pair}]
      if {$left < $x0 || $right > $x1} {
        error [format "%s: %s strap at y %s does not reach column %d (%.3f to %.3f um)" $abstract $supply $y0 $column \
          $left $right]
      }
      if {$column == 0} {
        set left $x0
      }
      if {$column == $columns - 1} {
        set right $x1
      }
      lappend lines [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $right $y1]
      incr rects
    }
    incr straps
  }
  if {$straps == 0} {
    error "$abstract: no supply strap found"
  }
  set text [join $lines \n]
  puts "views: $straps supply straps given as $rects pin rects under $columns columns"

  set channel [open $abstract w]
  puts -nonewline $channel $text
  close $channel
  exit
}

# A session reads one corner only. With several corners loaded, every model gets the slow clock to output.
source $platform/liberty_suppressions.tcl
set liberty(typical) [string map {_SS_ _TT_} $liberty(slow)]
source flow/scripts/eco_flavours.tcl
foreach file [concat $liberty($view) [eco_flavour_liberty [dict get {slow SS typical TT fast FF} $view]]] {
  read_liberty $file
}
read_db $build/6_final.odb
read_spef $build/6_final.spef

# The constraints are read without their port drivers and loads. write_timing_model would add the clock
# port's driving cell to every arc, and the output load to every table.
set ::clock_tree_built 1
rename ::set_driving_cell ::ignored_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $sdc_func
rename ::set_driving_cell {}
rename ::ignored_set_driving_cell ::set_driving_cell
set_load 0 [all_outputs]

# scan_en is released so that the model keeps its arcs for mode shift
unset_case_analysis [get_ports scan_en]

# input slew budget
# write_timing_model gives every data input a scalar setup and hold, taken at the input slew in force when it is
# written. Read without their driving cells, the constraints leave that slew at zero, and a view written so is
# optimistic for every input that the top drives with a slow edge (run record 28: rd_bus[130] needs 191.4 ps of
# setup at no slew and 218.6 ps at 140 ps). The model is therefore written twice, at no slew and at the slice's
# input slew budget, and the view keeps the larger figure of each constraint. On this slice setup grows and hold
# shrinks with the input slew at every pin (at the fast corner by 2 to 27 ps each way), so the view holds setup at
# the budget and hold at no slew, which bounds both for any slew up to the budget. Every data input carries the
# budget as its max_transition, so that the top's repair keeps each slice input within it; the supply pins, which
# the model lists as inputs, carry none.
set input_slew_budget 150
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set limit_pins [dict create]
foreach port $data_inputs {
  dict set limit_pins [get_full_name $port] 1
}
set models {}
foreach slew [list 0 $input_slew_budget] {
  set_input_transition $slew $data_inputs
  set file $build/views/${design}_${view}_slew$slew.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $file
  set channel [open $file]
  lappend models [split [read $channel] \n]
  close $channel
  file delete $file
}
lassign $models bare budgeted
if {[llength $bare] != [llength $budgeted]} {
  error "views: the models at 0 and $input_slew_budget ps differ in length"
}
set value {^(\s*values\(")(-?[0-9.eE+-]+)("\);)$}
set lines {}
set kind {}
set merged 0
set limited 0
set previous {}
foreach a $bare b $budgeted {
  regexp {timing_type : (\w+);} $a -> kind
  if {$a ne $b} {
    if {$kind ni {setup_rising hold_rising} || ![regexp $value $a -> - x] || ![regexp $value $b -> - y]} {
      error "views: the models at 0 and $input_slew_budget ps differ outside a constraint: '$a' against '$b'"
    }
    if {$y > $x} {
      set a $b
    }
    incr merged
  }
  lappend lines $a
  if {[regexp {^(\s*)direction : input;$} $a -> indent] && [regexp {^\s*pin\("([^"]+)"\) \{$} $previous -> pin]
      && [dict exists $limit_pins $pin]} {
    lappend lines "${indent}max_transition : $input_slew_budget;"
    incr limited
  }
  set previous $a
}
if {$limited != [llength $data_inputs]} {
  error "views: $limited input pins limited, [llength $data_inputs] data inputs"
}
set channel [open $build/views/${design}_$view.lib w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "views: $view written at an input slew of 0 and $input_slew_budget ps, $merged constraint values merged,\
  $limited input pins limited to $input_slew_budget ps"
