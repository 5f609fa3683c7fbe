set level $::env(LEVEL)
source flow/$level.tcl
source flow/scripts/libraries.tcl
set build build/$level
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# corners
define_corners slow fast
foreach corner {slow fast} {
  foreach file $liberty($corner) {
    read_liberty -corner $corner $file
  }
}

if {[info exists checkpoint]} {
  read_db $build/$checkpoint.odb
  set_dont_use [get_lib_cells $dont_use]

  # wire estimates
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# A selection in the constraints that matches nothing is an error here, where the tools only warn.
proc read_constraints {file} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::unchecked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::unchecked_COMMAND {*}$args]
      if {![llength $found]} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command $commands {
    rename ::$command {}
    rename ::unchecked_$command ::$command
  }
  if {$failed} {
    error "$file: $message"
  }
}
