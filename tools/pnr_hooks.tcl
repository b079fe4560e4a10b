# Procedures around the layout tool's own commands, beyond OpenROAD's.
# The flow's stage scripts source this file through PNR_HOOKS and reach those commands only here,
# so that a layout tool with OpenROAD's commands alone needs a new copy of this file and nothing else.

# wiring check by metal alone (opens, dead ends, rings); prints and returns the fault count
proc wiring_check {} {
  set faults [check_wiring]
  puts "wiring faults $faults"
  return $faults
}

# repair of setup, hold and limits on extracted wires, each round routed and extracted again,
# with rounds that make timing worse taken back
#   extraction    options of extract_parasitics
#   setup_margin  setup slack aimed at, in the constraints' time unit
#   hold_margin   hold slack aimed at
#   rounds        most rounds
#   route_args    options of detailed_route
proc routed_timing_repair {extraction setup_margin hold_margin rounds route_args} {
  repair_routed_timing -extract_args $extraction -setup_margin $setup_margin -hold_margin $hold_margin \
    -rounds $rounds -route_args $route_args
}

# small edits on a routed design: open the edit session before the edits, then place the changed cells, route
# the changed nets (detailed too) and extract; returns the router's violation count
proc edits_open {} {
  follow_edits
}
proc edits_route {route_args extraction} {
  set result [follow_edits -detailed -route_args $route_args -extract_args $extraction]
  puts "edits routed: $result"
  return [dict get $result violations]
}

# a trial that can be taken back with its wires, parasitics and constraints
proc trial_open {} {
  begin_trial
}
proc trial_close {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# the router's finishing pass on a routed design: mends the markers it can and opens rings of wire; prints and
# returns the count of markers that it leaves
proc wiring_mend {} {
  set left [finish_route]
  puts "wiring mend: $left markers left"
  return $left
}
