# clock arrivals of the top's tree: the root behind the clock mux, a slice's registers at its pin plus the view's
# insertion delay, the latest sink below a net, and delay cells before a pin; read by the balance stage on
# estimated wires and by the skew stage on extracted ones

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

# the common arrival is the latest slice's or result row's, which the trunk cannot bring earlier; a few free
# registers on a slow leaf would otherwise hold every branch back, so those that come later are listed and left as
# they are
# The result rows sit behind the crossing of column B and two more trunk nodes; where they come later than the
# slices, the slices wait for them, so that the ports' registers share one arrival.
proc common_arrival {} {
  global block
  set target 0
  foreach slice [get_cells u_slice*] {
    set iterm [[$block findInst [get_full_name $slice]] findITerm clk]
    set target [expr {max($target, [sink_arrival $iterm])}]
  }
  foreach tap [$block getInsts] {
    if {[string match clock_tap_result_row* [$tap getName]]} {
      set target [expr {max($target, [latest_below [[$tap findITerm Y] getNet]])}]
    }
  }
  return $target
}
