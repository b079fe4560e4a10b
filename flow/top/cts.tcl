source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] fences.tcl]

read_db $::env(OUT_DIR)/6_placed.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# wires priced as M6 across and the mean of M5 and M7 along, where the top's long wires run
# Against the extraction of the routed tree, the kit's averaged values put clock pins up to 245 ps late and
# scattered endpoint slack by 60 ps (one deviation); these came within 24 ps at every clock pin sampled and
# scattered slack by 20 ps. The tree is balanced and the timing repaired on them.
set_wire_rc -h_resistance 1.18619E-02 -h_capacitance 1.76146E-01 -v_resistance 1.59158E-02 -v_capacitance 1.59312E-01

set block [ord::get_db_block]
set root [[[$block findInst u_slice0] findITerm clk] getNet]
set mux [[$root getFirstOutput] getInst]

proc box_of {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}
}

proc region_box {name} {
  set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}
}

proc output_net {inst} {
  get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]
}

proc input_pin {inst} {
  get_pins -of_objects $inst -filter "direction == input"
}

# clock gates to the middle of their registers
# each original gate stays where placement put it for its whole enable group, while the copies take all but the
# first share of its registers: its wire reached 250 um, and its registers came 80 to 150 ps after the others
foreach gate [get_cells *u_icg*] {
  set inst [$block findInst [get_full_name $gate]]
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}

# landmarks
# every slice's clock pin is at mid-height of its west edge, so the trunk runs down the west strip for column A
# and down the column channel for column B, with one node at each slice row's pin height
set column_a [box_of [$block findInst u_slice0]]
set slice_rows {}
foreach s {0 1 2 3} {
  set box [[[$block findInst u_slice$s] findITerm clk] getBBox]
  lappend slice_rows [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
set mux_box [box_of $mux]
set root_x [expr {[lindex $mux_box 2] + 1.0}]
set root_y [lindex $mux_box 1]
set channel_y [expr {([lindex [box_of [$block findInst u_slice1]] 1] + [lindex [box_of [$block findInst u_slice2]] 3]) / 2}]
set west_x [expr {[lindex [region_box transport0] 0] - 3.0}]
set channel_x [expr {([lindex $column_a 2] + [lindex [region_box transport4] 0]) / 2}]
set east_box [region_box result_row0]
set east_x [expr {([lindex $east_box 0] + [lindex $east_box 2]) / 2}]

# sinks of the top by fence, free ones by the nearest slice row of their column
set groups [dict create]
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set region [$inst getRegion]
  lassign [box_of $inst] x y
  set row 0
  foreach r {1 2 3} {
    if {abs($y - [lindex $slice_rows $r]) < abs($y - [lindex $slice_rows $row])} {
      set row $r
    }
  }
  if {$region ne "NULL"} {
    set group [$region getName]
  } elseif {$x < [lindex $column_a 0]} {
    set group free_west$row
  } elseif {$x < [lindex $east_box 0] - 2.0} {
    set group free_channel$row
  } else {
    set group free_east$row
  }
  dict lappend groups $group [list $x $y [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
}

# one tap buffer for each group at its sinks' centre
# transport taps stand just west of their fence, result row taps in theirs
set taps [dict create]
dict for {group sinks} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  if {[string match result_row* $group]} {
    set x $east_x
  } elseif {[string match transport* $group]} {
    set x [expr {[lindex [region_box $group] 0] - 1.5}]
  }
  set tap [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -net [get_nets [$root getName]] \
    -load_pins [lmap sink $sinks {lindex $sink 2}] -location [list $x $y] \
    -buffer_name clock_tap_$group -net_name clock_tap_$group]
  if {[string match result_row* $group]} {
    [$block findRegion $group] addInst [$block findInst [get_full_name $tap]]
  }
  dict set taps $group $tap
  puts [format "tap %s: %d sinks at %.1f %.1f" $group [llength $sinks] $x $y]
}

# trees below the taps and the gates
set tree_nets [lmap tap [dict values $taps] {get_full_name [output_net $tap]}]
foreach gate [get_cells *u_icg*] {
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
}
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx16f_ASAP7_75t_R -max_skew 25 -max_sink_slew 55 -sink_clustering_size 24

# trunk from the clock mux to the taps and the slice pins
# Its nodes are BUFx24 cells, none between two slice rows: a repeater every 90 um put slices 4 and 7 30 to 55 ps
# later.
# The wire from the column channel to a result row crosses column B, which has no rows.
proc tap_pin {group} {
  global taps
  input_pin [dict get $taps $group]
}

proc branch {net loads at name} {
  output_net [insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -net $net -load_pins $loads -location $at \
    -buffer_name clock_$name -net_name clock_$name]
}

proc free_taps {groups} {
  global taps
  set pins {}
  foreach group $groups {
    if {[dict exists $taps $group]} {
      lappend pins [input_pin [dict get $taps $group]]
    }
  }
  return $pins
}

# a row's loads: its slice, its transport tap, and the taps of the free registers nearest that row of the column;
# in column B also the result row and the free registers of the east strip, which its crossing feeds
proc row_loads {s} {
  set row [expr {$s % 4}]
  set loads [list [get_pins u_slice$s/clk] [tap_pin transport$s]]
  if {$s >= 4} {
    lappend loads [tap_pin result_row$row]
    set loads [concat $loads [free_taps [list free_channel$row free_east$row]]]
  } else {
    set loads [concat $loads [free_taps [list free_west$row]]]
  }
  return $loads
}

# two root buffers at the mux
# column B and the east strip take one of their own, which keeps the west's loads off the way to slices 4 and 7,
# the latest sinks of the tree
set east_loads {}
foreach s {4 5 6 7} {
  set east_loads [concat $east_loads [row_loads $s]]
}
set west_loads {}
foreach pin [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"] {
  if {[lsearch -exact [lmap load $east_loads {get_full_name $load}] [get_full_name $pin]] < 0} {
    lappend west_loads $pin
  }
}
set east_root [branch [get_nets [$root getName]] $east_loads [list $root_x [expr {$root_y + 1.35}]] root_east]
set west_root [branch [get_nets [$root getName]] $west_loads [list $root_x $root_y] root_west]


# column A down the west strip
set north [branch $west_root [concat [row_loads 0] [row_loads 1]] [list $west_x [lindex $slice_rows 1]] west_row1]
branch $north [row_loads 0] [list $west_x [lindex $slice_rows 0]] west_row0
set south [branch $west_root [concat [row_loads 2] [row_loads 3]] [list $west_x [lindex $slice_rows 2]] west_row2]
branch $south [row_loads 3] [list $west_x [lindex $slice_rows 3]] west_row3

# column B along the middle row channel and down the column channel, and across it to the result rows
set channel [branch $east_root $east_loads [list $channel_x $channel_y] channel]
set north [branch $channel [concat [row_loads 4] [row_loads 5]] [list $channel_x [lindex $slice_rows 1]] channel_row1]
branch $north [row_loads 4] [list $channel_x [lindex $slice_rows 0]] channel_row0
set south [branch $channel [concat [row_loads 6] [row_loads 7]] [list $channel_x [lindex $slice_rows 2]] channel_row2]
branch $south [row_loads 7] [list $channel_x [lindex $slice_rows 3]] channel_row3
foreach row {0 1 2 3} {
  set pins [concat [list [tap_pin result_row$row]] [free_taps [list free_east$row]]]
  branch [get_nets -of_objects [lindex $pins 0]] $pins [list [expr {$channel_x + 1.5}] [lindex $slice_rows $row]] cross$row
}

# buffers of full fences back to their loads
# The builder puts a buffer whose loads all stand in a full fence at the nearest free row, up to 160 um away (a
# result row's gate buffer went to the foot of the column channel). Such buffers start from their loads' centre,
# so that joining the fences takes them in.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst getRegion] ne "NULL"} {
    continue
  }
  set homes {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend homes [[$iterm getInst] getRegion]
    }
  }
  set homes [lsort -unique $homes]
  if {[llength $homes] == 1 && $homes ne "NULL"} {
    move_to_loads $inst
  }
}
join_fences
detailed_placement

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

# the common arrival is the latest slice's, which the trunk cannot bring earlier; a few free registers on a slow
# leaf would otherwise hold every branch back, so those that come later are listed and left as they are
set target 0
foreach slice [get_cells u_slice*] {
  set iterm [[$block findInst [get_full_name $slice]] findITerm clk]
  set target [expr {max($target, [sink_arrival $iterm])}]
}
puts [format "common arrival %.1f ps, latest sink %.1f ps" $target [latest_below $root]]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin arrival_max_rise] > $target + 12.0} {
    puts [format "after the common arrival: %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
set delays 0
balance $root
join_fences
detailed_placement
estimate_parasitics -placement
balance $root
join_fences
detailed_placement
puts "delay cells: $delays"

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
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/cts_hold.rpt
report_design_area

write_db $::env(OUT_DIR)/8_cts.odb
write_def $::env(OUT_DIR)/8_cts.def
