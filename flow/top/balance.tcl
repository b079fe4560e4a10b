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

# the clock mux behind the clock port's buffer, and the net that it drives
set block [ord::get_db_block]
set port_buffer ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
set mux ""
foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set mux [$iterm getInst]
  }
}
set root [[$mux findITerm Y] getNet]
puts "clock root [$root getName] at [$mux getName]"

# every register to one arrival
# A slice's registers stand at its pin's arrival plus the view's insertion delay at the pin's slew. The tree is
# walked from the mux, and each branch is delayed with BUFx2 cells by as much as its latest sink allows, so that a
# delay is shared by as many registers as possible. A clock gate's registers are delayed at the gate.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# a slice without its view counts as a register at its pin
set insertion_slews {0 1}
set insertion_values {0 0}
set text ""
if {$::env(SLICE_LIB) ne "" && [file exists $::env(SLICE_LIB)]} {
  set view [open $::env(SLICE_LIB)]
  set text [read $view]
  close $view
}
set table {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}
if {[regexp $table $text -> template values]} {
  regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template] $text -> slews
  set insertion_slews [split [string map {" " ""} $slews] ,]
  set insertion_values [split [string map {" " ""} $values] ,]
}
puts "slice insertion delay [lindex $insertion_values 0] to [lindex $insertion_values end] ps"

proc insertion {slew} {
  global insertion_slews insertion_values
  set last [expr {[llength $insertion_slews] - 1}]
  for {set i 1} {$i < $last && $slew > [lindex $insertion_slews $i]} {incr i} {}
  set x0 [lindex $insertion_slews [expr {$i - 1}]]
  set y0 [lindex $insertion_values [expr {$i - 1}]]
  set x1 [lindex $insertion_slews $i]
  set y1 [lindex $insertion_values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc sink_arrival {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {[[$inst getMaster] isBlock]} {
    set arrival [expr {$arrival + [insertion [get_property $pin slew_max_rise]]}]
  }
  return $arrival
}

proc stage_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  if {[regexp {^(BUF|INV)} $master]} {
    return [$inst findITerm Y]
  }
  return NULL
}

proc latest_below {net} {
  set latest -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [stage_output [$iterm getInst]]
    if {$output ne "NULL"} {
      set latest [expr {max($latest, [latest_below [$output getNet]])}]
    } else {
      set latest [expr {max($latest, [sink_arrival $iterm])}]
    }
  }
  return $latest
}

proc delay {iterm count} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set box [$iterm getBBox]
  set at [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $at -buffer_name clock_delay -net_name clock_delay
  }
  return $count
}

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

# the common arrival is the latest slice's or result row's, which the trunk cannot bring earlier; a few free
# registers on a slow leaf would otherwise hold every branch back, so those that come later are listed and left as
# they are
set target 0
foreach slice [get_cells u_slice*] {
  set iterm [[$block findInst [get_full_name $slice]] findITerm clk]
  set target [expr {max($target, [sink_arrival $iterm])}]
}

# the result rows sit behind the crossing of column B and two more trunk nodes; where they come later than the
# slices, the slices wait for them, so that the ports' registers share one arrival
foreach tap [$block getInsts] {
  if {[string match clock_tap_result_row* [$tap getName]]} {
    set target [expr {max($target, [latest_below [[$tap findITerm Y] getNet]])}]
  }
}
puts [format "common arrival %.1f ps, latest sink %.1f ps" $target [latest_below $root]]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin arrival_max_rise] > $target + 12.0} {
    puts [format "after the common arrival: %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
# mean and latest arrival of the slices and of the ports' registers
proc arrival_summary {label} {
  global block
  set groups [dict create]
  foreach slice [get_cells u_slice*] {
    dict lappend groups slices [sink_arrival [[$block findInst [get_full_name $slice]] findITerm clk]]
  }
  foreach {group pattern} {ingress gen_port* results u_result_port* transport u_transport* dispatch u_dispatch*} {
    foreach pin [get_pins -hierarchical $pattern/CLK] {
      dict lappend groups $group [get_property $pin arrival_max_rise]
    }
  }
  set text {}
  dict for {group values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend text [format "%s %.1f/%.1f/%.1f" $group [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  puts "arrivals $label (min/mean/max ps): [join $text {, }]"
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
