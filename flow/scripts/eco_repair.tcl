source flow/scripts/clock_leaves.tcl
source flow/scripts/hold_leftovers.tcl

proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# repair on extracted wires
# Only cells that the repair adds, resizes or moves lose their wires, and the router then reroutes their nets.
# The placement before the repair is returned for reroute_changed_nets.
proc start_eco_repair {block clock_pin_slew} {
  set before [placement_state]
  global_route -start_incremental

  # The clock pins' slew on extracted wires came out well above the placement estimate that the clock tree stage
  # repairs against (slice run 08), so the leaf buffers are repaired again here. The incremental route left the
  # new leaf nets unrouted as clock nets, so they stay signal nets.
  puts "eco: [repair_clock_pin_slew $clock_pin_slew 0] leaf buffers"
  foreach net [$block getNets] {
    if {[string match clock_leaf_* [$net getName]] && [$net getWire] eq "NULL"} {
      $net setSigType SIGNAL
    }
  }

  # A margin keeps the slews that later repairs add to under Liberty's limit, which one slice pin missed by
  # 0.2 ps (run 21).
  repair_design -slew_margin 5
  return $before
}

# reroute of changed cells
proc reroute_changed_nets {block before congestion_report} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $changed] nets rerouted"
  global_route -end_incremental -congestion_report_file $congestion_report
}

# Nets of pins on which an incremental detailed route stopped with DRT-1231 (pin without access point) lose their
# wires, so that the router routes them again in full. Each file lists pin names, one a line, as the database
# writes them; a missing file lists none. Returns the count of nets whose wires were removed.
proc reroute_access_stops {block files} {
  set stops 0
  foreach access $files {
    if {![file exists $access]} continue
    set channel [open $access]
    foreach name [split [string trim [read $channel]] \n] {
      if {$name eq "" || [string index $name 0] eq "#"} continue
      set pin [$block findITerm $name]
      if {$pin eq "NULL"} {
        error "eco: pin $name from $access not found"
      }
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stops
      }
    }
    close $channel
  }
  return $stops
}
