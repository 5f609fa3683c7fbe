# The slice constraints of each mode are read in an interpreter of their own, in which the delay commands record
# their figures and the other timing commands do nothing. Any command or option not known here stops the table.
lassign $argv table
set modes {func shift}

set recorder {
  set delays {}

  proc get_ports {patterns} {
    return [list ports $patterns]
  }
  proc all_inputs {} {
    return {ports *}
  }
  proc all_outputs {} {
    return {ports *}
  }
  proc all_clocks {} {
    return clk
  }
  proc get_lib_cells {pattern} {
    return $pattern
  }
  foreach command {create_clock set_case_analysis set_propagated_clock set_clock_uncertainty set_timing_derate
                   set_driving_cell set_load} {
    proc $command {args} {}
  }

  # The sign-off helper needs a timer, so its reference is stood in for by the clock alone.
  proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin mean_arrival]
  }
  rename source source_file
  proc source {file} {
    if {$file eq "/opt/signoff/sdc.tcl"} return
    if {![string match constraints/* $file]} {
      error "budgets: $file is not a constraint file of the project"
    }
    uplevel 1 [list source_file $file]
  }

  proc set_input_delay {args} {
    record in $args
  }
  proc set_output_delay {args} {
    record out $args
  }
  proc record {direction arguments} {
    global delays
    set sides {max min}
    set ports {}
    set value {}
    while {[llength $arguments]} {
      set arguments [lassign $arguments word]
      switch -- $word {
        -clock - -reference_pin {
          set arguments [lrange $arguments 1 end]
        }
        -max - -min {
          set sides [string range $word 1 end]
        }
        default {
          if {[lindex $word 0] eq "ports"} {
            set ports [lindex $word 1]
          } elseif {[string is double -strict $word] && $value eq {}} {
            set value $word
          } else {
            error "budgets: '$word' in a delay of $direction ports is not understood"
          }
        }
      }
    }
    if {$ports eq {} || $value eq {}} {
      error "budgets: a delay of $direction ports without ports or value"
    }
    foreach side $sides {
      dict set delays [list $ports $direction] $side $value
    }
  }
}

set budgets [dict create]
foreach mode $modes {
  set reader [interp create]
  $reader eval $recorder
  $reader eval [list source constraints/vmu_slice.$mode.sdc]
  dict for {group sides} [$reader eval {set delays}] {
    dict set budgets $group $mode $sides
  }
  interp delete $reader
}
if {![dict size $budgets]} {
  error "budgets: no port delay found in the slice constraints"
}

set channel [open $table w]
puts $channel "ports,direction,[join [lmap mode $modes {string cat ${mode}_max_ps,${mode}_min_ps}] ,]"
dict for {group figures} $budgets {
  lassign $group ports direction
  set row [list [join $ports " "] $direction]
  foreach mode $modes {
    foreach side {max min} {
      if {[dict exists $figures $mode $side]} {
        lappend row [dict get $figures $mode $side]
      } else {
        lappend row none
      }
    }
  }
  puts $channel [join $row ,]
}
close $channel
puts "budgets: [dict size $budgets] port groups written to $table"
