source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] fences.tcl]

# the tree is read back from its database, so that its new wires are priced as every later stage prices them
# In the session that built it, the crossing to the result rows priced about 30 ps faster than after reading back,
# and the result rows, balanced there, came out late against the slices and missed hold at 2,000 endpoints
# (run top-23).
read_db $::env(OUT_DIR)/8_tree.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}

# wires priced as in the tree stage: M6 across and the mean of M5 and M7 along
set_wire_rc -h_resistance 1.18619E-02 -h_capacitance 1.76146E-01 -v_resistance 1.59158E-02 -v_capacitance 1.59312E-01

source [file join [file dirname [info script]] clock_arrivals.tcl]
puts "clock root [$root getName] at [$mux getName]"

# every register to one arrival
# A slice's registers stand at its pin's arrival plus the view's insertion delay at the pin's slew. The tree is
# walked from the mux, and each branch is delayed with BUFx2 cells by as much as its latest sink allows, so that a
# delay is shared by as many registers as possible. A clock gate's registers are delayed at the gate.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement


# a buffer's branch takes whole steps below its latest sink; a gate, a register or a slice is rounded
proc balance {net} {
  global target delays
  set branches {}
  set inserted 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [stage_output $inst]
    if {$output ne "NULL"} {
      set spare [expr {$target - [latest_below [$output getNet]]}]
    } else {
      set spare [expr {$target - [sink_arrival $iterm]}]
    }
    if {$output ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      set count [expr {int($spare / 24.0)}]
      lappend branches [$output getNet]
    } else {
      set count [expr {int(($spare + 11.0) / 24.0)}]
    }
    if {$count > 0} {
      incr inserted [delay $iterm $count]
    }
  }
  if {$inserted > 0} {
    incr delays $inserted
    estimate_parasitics -placement
  }
  foreach branch $branches {
    balance $branch
  }
}

set target [common_arrival]
puts [format "common arrival %.1f ps, latest sink %.1f ps" $target [latest_below $root]]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin arrival_max_rise] > $target + 12.0} {
    puts [format "after the common arrival: %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

arrival_summary "before balancing"
set delays 0
balance $root
join_fences
detailed_placement
estimate_parasitics -placement
balance $root
join_fences
detailed_placement
puts "delay cells: $delays"
arrival_summary "balanced"

# port budgets count from the tree's mean arrival from here on
read_sdc $::env(TOP_SDC)
set_opt_config -close_reachable 1
estimate_parasitics -placement
repair_timing -setup

# setup repair and its legalizing move clock cells, so branches that came early are delayed again, and the port
# budgets read again, before hold is repaired
join_fences
detailed_placement
estimate_parasitics -placement
balance $root
puts "delay cells after setup repair: $delays"
arrival_summary "balanced after setup repair"
join_fences
detailed_placement
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
join_fences
detailed_placement
check_placement

source [file join [file dirname [info script]] scan_tree.tcl]

set reports $::env(OUT_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
arrival_summary "after hold repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/cts_hold.rpt
report_design_area

write_db $::env(OUT_DIR)/8_cts.odb
