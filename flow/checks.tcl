# checks on a routed layout that stop the stage on a fault, for the stage scripts of both levels

# stops the stage unless COUNT is 0; WHAT names the check in the log and the error
proc require_none {count what} {
  if {![string is integer -strict $count]} {
    error "$what: no count ($count)"
  }
  if {$count != 0} {
    error "$what: $count"
  }
  puts "$what: 0"
}

# the number of violations in a report of the detailed router; a missing report stops the stage
proc router_violation_count {report} {
  if {![file exists $report]} {
    error "router report $report missing"
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
