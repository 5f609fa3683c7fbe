# Hold repair in both modes.
# Mode func's hold is repaired under its own constraints, with scan_en low. Mode shift's hold, on the scan paths
# and scan_en, is repaired under mode shift's constraints. The repairer adds no delay where setup would fail, and
# under mode func's clock with scan_en released the scan_en paths have -1,277.8 ps of setup that mode func never
# times, so on the top's tree (run record 24, and the tree stage of run 25) it left the reset synchronizer's scan
# enable at -82 ps and stopped. Under mode shift's constraints the worst setup is +456 ps, and on the same database
# the repair met the 6 ps margin in one call of 28 s with 9 buffers.
# One call of the repairer ends after a pass in which the worst endpoint did not improve, so it is called again
# while the worst slack or the total negative slack improves, at most four times; each call is written to the log.
proc hold_state {} {
  set worst 1.0
  set total 0.0
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set worst [expr {min($worst, [sta::worst_slack_scene $scene min])}]
    set total [expr {$total + [sta::total_negative_slack_scene_cmd $scene min]}]
  }
  return [list [expr {$worst * 1e12}] [expr {$total * 1e12}]]
}

proc repair_hold_until_met {mode margin} {
  lassign [hold_state] worst total
  for {set call 1} {$call <= 4} {incr call} {
    repair_timing -hold -hold_margin $margin
    lassign [hold_state] after after_total
    puts [format "hold repair, mode %s, call %d: worst %.1f -> %.1f ps, total %.1f -> %.1f ps" $mode $call \
      $worst $after $total $after_total]
    if {$after >= $margin - 0.1 || ($after <= $worst && $after_total <= $total)} break
    set worst $after
    set total $after_total
  }
}

# With an input margin, the input ports' minimum delay is moved that much earlier for the repair, against the
# register whose clock arrival the constraints take as the reference. Reading a mode's constraints sets every
# input delay again.
proc tighten_input_hold {margin} {
  if {$margin == 0} return
  set inputs [get_ports -filter "direction == input" {req_* scan_en scan_in*}]
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] $inputs
  puts "hold repair: minimum input delay [expr {-$margin}] ps at [llength $inputs] input ports"
}

proc repair_hold_modes {margin {input_margin 0}} {
  global sdc_func sdc_shift
  tighten_input_hold $input_margin
  repair_hold_until_met func $margin
  unset_case_analysis [get_ports scan_en]
  read_constraints $sdc_shift
  tighten_input_hold $input_margin
  repair_hold_until_met shift $margin
  read_constraints $sdc_func
}
