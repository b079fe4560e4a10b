# last repairs on the routed top, each aimed at named pins: delay cells before hold misses and a repeater on each
# wire whose slew breaks its limit
# The ECO stage's hold rounds insert thousands of buffers at once; where the strips' rows had no room for them the
# router left 25,000 violations and the round was undone with its setup repair (run top-24). Here each miss gets
# the few cells it needs beside a pin of its own path, and only the changed nets are routed again.
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
source $::env(PNR_HOOKS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

# hold at all three corners of sign-off, each with the slices' view of its own corner; setup at SS
# (run top-signoff-08: after repairs at SS and FF alone, 38 endpoints missed hold at TT only)
define_corners slow typical fast
# the cell libraries are the platform's lists, which sign-off reads too (the kit ships a second release of one
# fast library, which a pattern would also take)
foreach {libs scene view} [list LIBS_SS slow $::env(SLICE_LIB) LIBS_TT typical $::env(SLICE_LIB_TYPICAL) \
    LIBS_FF fast $::env(SLICE_LIB_FAST)] {
  foreach lib $::env($libs) {
    read_liberty -corner $scene $lib
  }
  read_liberty -corner $scene $view
}

read_db $::env(OUT_DIR)/$::env(FIX_INPUT)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join [file dirname [info script]] parasitics.tcl]

set extraction "-ext_model_file $platform/rcx_patterns.rules"
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set hold_target $::env(FIX_HOLD_TARGET)
set delay_cell BUFx2_ASAP7_75t_R
# what one delay cell adds at each corner, at least, and what it is taken to cost at SS; the cost is checked after
# routing, where a round that loses more than 3 ps of setup is taken back (counted at 30 ps, 418 endpoints of run
# top-27 were left short of setup slack, at 24 ps 125, for 0.2 ps of setup)
set cell_step [dict create slow 20.0 typical 14.0 fast 10.0]
set cell_slow 24.0

# each round's decisions on the parasitics as sign-off extracts them
proc timing {label name} {
  signoff_parasitics $name
  read_sdc $::env(TOP_SDC)
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "%s: setup %.1f ps, hold %.1f ps, setup total %.1f ps" $label $setup $hold \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  list $setup $hold
}

proc pin_location {pin} {
  global block units
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
  } else {
    set box [$iterm getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# a location in the core, nudged off a slice, so that legalisation has rows near it
proc near_rows {at} {
  global block units
  lassign $at x y
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($units)}]
    set y0 [expr {[$box yMin] / double($units)}]
    set x1 [expr {[$box xMax] / double($units)}]
    set y1 [expr {[$box yMax] / double($units)}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0 + 1.0}] [expr {$x0 - 1.0}] $y] [list [expr {$x1 - $x + 1.0}] [expr {$x1 + 1.0}] $y] \
        [list [expr {$y - $y0 + 1.0}] $x [expr {$y0 - 1.0}]] [list [expr {$y1 - $y + 1.0}] $x [expr {$y1 + 1.0}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
    }
  }
  list $x $y
}

# clock leaves that run back: a leaf buffer beside its tap whose tree's root buffer stands over 100 um away
# gets its clock from the tap's net, with delay cells in front of it for the delay that it skips at SS
# The tree builder put the root of the tap in the south-east corner of the east strip 172 um north of the tap
# and of three of its leaves, and the scan stages on those leaves came 46 ps after the mean of the ports'
# registers at FF, on a wire that does not shrink at FF as cells do (run top-signoff-09). A delay cell is
# counted at 27 ps, the median of the balance stage's at SS (run top-27); the root's other loads, which come
# earlier once the leaves leave its net, get delay cells back for what they gain, from a quarter of a cell up.
proc box_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
proc apart {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc late_arrival {inst pin} {
  get_property [get_pins [string map {\\ {}} [$inst getName]]/$pin] arrival_max_rise
}
proc sta_pin {iterm} {
  get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}
set step_slow 27.0
signoff_parasitics fix_clock
read_sdc $::env(TOP_SDC)
set moves {}
foreach tap [$block getInsts] {
  if {![string match clock_tap_* [$tap getName]]} {
    continue
  }
  foreach root_pin [[[$tap findITerm Y] getNet] getITerms] {
    set root [$root_pin getInst]
    if {![$root_pin isInputSignal] || ![string match clkbuf_* [$root getName]]} {
      continue
    }
    set leaves {}
    set others {}
    foreach leaf_pin [[[$root findITerm Y] getNet] getITerms] {
      if {![$leaf_pin isInputSignal]} {
        continue
      }
      set leaf [$leaf_pin getInst]
      set from_root [apart [box_centre $root] [box_centre $leaf]]
      if {$from_root > 100.0 && [apart [box_centre $tap] [box_centre $leaf]] < $from_root / 4.0} {
        lappend leaves $leaf_pin
      } else {
        lappend others $leaf_pin
      }
    }
    if {[llength $leaves] > 0} {
      set skipped [expr {[late_arrival [[lindex $leaves 0] getInst] A] - [late_arrival $tap Y]}]
      lappend moves [list $tap $root $leaves $others [expr {int(round($skipped / $step_slow))}] \
        [lmap pin $others {get_property [sta_pin $pin] arrival_max_rise}]]
    }
  }
}
if {[llength $moves] > 0} {
  edits_open
  foreach move $moves {
    lassign $move tap root leaves others cells
    set pins {}
    foreach leaf_pin $leaves {
      $leaf_pin disconnect
      $leaf_pin connect [[$tap findITerm Y] getNet]
      lappend pins [sta_pin $leaf_pin]
    }
    set at [box_centre [[lindex $leaves 0] getInst]]
    for {set i 0} {$i < $cells} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins $pins -location $at -buffer_name clock_delay -net_name clock_delay
    }
    puts "clock leaves: [llength $leaves] of [$root getName] to [$tap getName], $cells delay cells in front"
  }
  edits_route "-droute_end_iter $::env(ROUTE_ITERATIONS)" $extraction
  global_route -end_incremental
  signoff_parasitics fix_leaves
  read_sdc $::env(TOP_SDC)
  set again 0
  edits_open
  foreach move $moves {
    lassign $move tap root leaves others cells before
    if {[llength $others] == 0} {
      continue
    }
    set earlier [expr {[lindex $before 0] - [get_property [sta_pin [lindex $others 0]] arrival_max_rise]}]
    set back [expr {max(0, int(ceil($earlier / $step_slow - 0.25)))}]
    puts [format "clock leaves: the other loads of %s came %.1f ps earlier" [$root getName] $earlier]
    if {$back > 0} {
      set at [box_centre $root]
      set pins [lmap pin $others {sta_pin $pin}]
      for {set i 0} {$i < $back} {incr i} {
        insert_buffer -buffer_cell $delay_cell -load_pins $pins -location $at -buffer_name clock_delay -net_name clock_delay
      }
      incr again
      puts "clock leaves: $back delay cells in front of them"
    }
  }
  if {$again > 0} {
    edits_route "-droute_end_iter $::env(ROUTE_ITERATIONS)" $extraction
  }
  global_route -end_incremental
}

set figures [timing "before the fix stage" fix_0]
set count_hold 0
set count_slew 0

# hold: delay cells on the path of each endpoint that misses the target, as many as the corner that misses most
# needs; they go before the pin of the path nearest the endpoint whose setup slack takes them, so that an input
# whose short path ends in the same gate as its long one is delayed where the long one does not pass
proc fix_hold {round} {
  global hold_target delay_cell cell_step cell_slow count_hold
  set need [dict create]
  set paths [dict create]
  foreach scene {slow typical fast} {
    foreach end [find_timing_paths -path_delay min -corner $scene -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_target] {
      set pin [get_property $end endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name $pin]
      set cells [expr {int(ceil(($hold_target - [get_property $end slack]) / [dict get $cell_step $scene]))}]
      if {![dict exists $need $name] || $cells > [dict get $need $name]} {
        dict set need $name $cells
        dict set paths $name [get_property $end points]
      }
    }
  }
  set fixed 0
  set short 0
  dict for {name cells} $need {
    set cells [expr {min($cells, 4)}]
    # the path's load pins from the endpoint back, and the first whose setup slack takes the cells
    set best ""
    set best_cells 0
    foreach point [lreverse [dict get $paths $name]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
        continue
      }
      set allowed [expr {int(floor(([get_property $pin slack_max] - 1.0) / $cell_slow))}]
      set take [expr {min($cells, $allowed)}]
      if {$take > $best_cells} {
        set best $pin
        set best_cells $take
      }
      if {$take >= $cells} {
        break
      }
    }
    if {$best_cells < $cells} {
      incr short
    }
    if {$best_cells < 1} {
      continue
    }
    set at [near_rows [pin_location $best]]
    for {set i 0} {$i < $best_cells} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins $best -location $at -buffer_name hold_fix -net_name hold_fix
    }
    incr fixed
    incr count_hold $best_cells
  }
  puts "hold round $round: [dict size $need] endpoints below the target, $fixed get delay cells, $short fewer than they need for lack of setup slack"
  return $fixed
}

# slew: a repeater halfway to the far loads of a wire, or beside a driver that its load slows
proc fix_slew {} {
  global count_slew
  set report [file join $::env(OUT_DIR) reports fix_slew_before.rpt]
  report_check_types -max_slew -violators -digits 1 > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set nets {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[get_property $pin is_clock] || [lsearch -exact $nets [get_full_name $net]] >= 0} {
      continue
    }
    lappend nets [get_full_name $net]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set from [pin_location $driver]
    if {[get_property $pin direction] eq "output"} {
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net -location [near_rows $from] \
        -buffer_name slew_fix -net_name slew_fix
    } else {
      set to [pin_location $pin]
      set half [expr {(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / 2.0}]
      set far {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set at [pin_location $load]
        if {abs([lindex $at 0] - [lindex $from 0]) + abs([lindex $at 1] - [lindex $from 1]) >= $half} {
          lappend far $load
        }
      }
      set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2.0}] [expr {([lindex $from 1] + [lindex $to 1]) / 2.0}]]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $far -location [near_rows $middle] \
        -buffer_name slew_fix -net_name slew_fix
    }
    incr count_slew
  }
  puts "slew: [llength $nets] nets get a repeater"
  return [llength $nets]
}

set route_args "-droute_end_iter $::env(ROUTE_ITERATIONS)"
# a round that leaves router violations, or loses hold or more than 3 ps of setup, is taken back with its wires
for {set round 1} {$round <= $::env(FIX_ROUNDS)} {incr round} {
  lassign $figures setup hold
  set counts [list $count_hold $count_slew]
  trial_open
  edits_open
  set fixed [fix_hold $round]
  incr fixed [fix_slew]
  set violations [edits_route $route_args $extraction]
  global_route -end_incremental
  set figures [timing "round $round" fix_$round]
  lassign $figures new_setup new_hold
  if {$violations > 0 || $new_hold < $hold - 0.5 || $new_setup < $setup - 3.0} {
    trial_close 0
    lassign $counts count_hold count_slew
    set figures [list $setup $hold]
    puts "round $round undone"
    break
  }
  trial_close 1
  if {$fixed == 0} {
    break
  }
}
puts "fix stage: $count_hold delay cells, $count_slew repeaters"
wiring_check

set reports $::env(OUT_DIR)/reports
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/fix_electrical.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/fix_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/fix_hold.rpt

write_db $::env(OUT_DIR)/10_fix.odb
