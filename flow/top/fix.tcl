# last repairs on the routed top, each aimed at named pins: delay cells before hold misses and a repeater on each
# wire whose slew breaks its limit
# The ECO stage's hold rounds insert thousands of buffers at once; where the strips' rows had no room for them the
# router left 25,000 violations and the round was undone with its setup repair (run top-24). Here each miss gets
# the few cells it needs beside a pin of its own path, and only the changed nets are routed again.
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
source $::env(PNR_HOOKS)
source $::env(PNR_TIMING_HOOKS)
source [file join [file dirname [info script]] .. checks.tcl]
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
timing_like_signoff
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] exact_timing.tcl]

set extraction "-ext_model_file $platform/rcx_patterns.rules"
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set hold_target $::env(FIX_HOLD_TARGET)
# the setup slack that removals and trims aim at, on the exact figures
set trim_setup_target 0.5
set delay_cell BUFx2_ASAP7_75t_R
# what one delay cell adds at each corner, at least, and what it is taken to cost at SS; the cost is checked after
# routing, where a round that loses more than 3 ps of setup is taken back (counted at 30 ps, 418 endpoints of run
# top-27 were left short of setup slack, at 24 ps 125, for 0.2 ps of setup)
set cell_step [dict create slow 20.0 typical 14.0 fast 10.0]
set cell_slow 24.0

# each round's decisions on the parasitics as sign-off extracts them, and on its figures: each corner and mode
# timed in a session of its own (exact_timing.tcl); the stage's own session serves for paths and pin slacks
proc timing {label name} {
  signoff_parasitics $name
  read_sdc $::env(TOP_SDC)
  lassign [exact_timing $name] setup hold
  puts [format "%s: setup %.1f ps, hold %.1f ps, setup total %.1f ps (%d endpoints), hold total %.1f ps (%d endpoints)" \
    $label $setup $hold [dict get $::exact_total setup] [dict get $::exact_count setup] \
    [dict get $::exact_total hold] [dict get $::exact_count hold]]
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
  require_none [edits_route "-droute_end_iter $::env(ROUTE_ITERATIONS)" $extraction] "router violations after the clock leaves"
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
    require_none [edits_route "-droute_end_iter $::env(ROUTE_ITERATIONS)" $extraction] \
      "router violations after the clock leaves' other loads"
  }
  global_route -end_incremental
}

set figures [timing "before the fix stage" fix_0]
set count_hold 0
set count_slew 0

# hold: delay cells on the path of each endpoint that misses the target, as many as the corner that misses most
# needs; they go before the pin of the path nearest the endpoint whose setup slack takes them, so that an input
# whose short path ends in the same gate as its long one is delayed where the long one does not pass
# The misses and their depth come from the exact figures, the path from the stage's session at the same corner.
# Two delay cells: the regular-threshold buffer, and the super-low-threshold one for a path whose setup slack
# takes no regular cell, which gives less at each corner but more at FF for what it costs at SS (measured on the
# layout of run top-32: 25.1, 17.4 and 12.8 ps early at SS, TT and FF against 16.4, 12.0 and 9.6 ps). Each
# counts for 0.8 of that and costs 0.87 of its late delay at SS, the regular cell's ratios of run top-27.
set cell_kinds [list [list $delay_cell $cell_step $cell_slow] \
  [list BUFx2_ASAP7_75t_SL [dict create slow 13.0 typical 9.5 fast 7.5] 16.0]]
proc fix_hold {round} {
  global hold_target cell_kinds count_hold
  set need [dict create]
  set paths [dict create]
  set worst [dict create]
  foreach scene {slow typical fast} {
    if {![dict exists $::exact_ends [list hold $scene]]} {
      continue
    }
    dict for {name slack} [dict get $::exact_ends [list hold $scene]] {
      if {$slack >= $hold_target || [string first / $name] < 0} {
        continue
      }
      set pin [exact_pin $name]
      if {$pin eq ""} {
        error "fix: no pin $name in the session"
      }
      dict set need $name $scene [expr {$hold_target - $slack}]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
        dict set paths $name [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $scene] 0] points]
      }
    }
  }
  set fixed 0
  set short 0
  set small 0
  dict for {name deficits} $need {
    # for each kind of cell, how many the endpoint needs at its worst corner
    set options {}
    foreach kind $cell_kinds {
      lassign $kind cell steps cost
      set cells 0
      dict for {scene deficit} $deficits {
        set cells [expr {max($cells, int(ceil($deficit / [dict get $steps $scene])))}]
      }
      lappend options [list $cell $cost [expr {min($cells, 4)}] [dict get $steps slow]]
    }
    # the path's load pins from the endpoint back: the first whose setup slack takes all the cells of the
    # regular kind, else of the small kind; else the pin and kind that give most (the small kind at the first pin
    # that takes it, before the regular kind at a pin further back, ended hold 3.6 ps worse after round 1, run
    # top-32)
    set pins {}
    foreach point [lreverse [dict get $paths $name]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
        continue
      }
      # a pin with no setup path in this mode reads an infinite slack; shift mode gives it 10 ns
      lappend pins [list $pin [expr {min([get_property $pin slack_max], 1000.0)}]]
    }
    set chosen {}
    set partial {}
    set partial_gain 0
    foreach option $options {
      lassign $option cell cost cells step
      foreach item $pins {
        lassign $item pin slack
        set take [expr {min($cells, int(floor(($slack - 1.0) / $cost)))}]
        if {$take >= $cells} {
          set chosen [list $pin $cell $cells]
          break
        }
        if {$take > 0 && $take * $step > $partial_gain} {
          set partial [list $pin $cell $take]
          set partial_gain [expr {$take * $step}]
        }
      }
      if {[llength $chosen] > 0} {
        break
      }
    }
    if {[llength $chosen] == 0} {
      incr short
      set chosen $partial
    }
    if {[llength $chosen] == 0} {
      continue
    }
    lassign $chosen pin cell cells
    if {$cell ne [lindex $cell_kinds 0 0]} {
      incr small
    }
    set at [near_rows [pin_location $pin]]
    for {set i 0} {$i < $cells} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location $at -buffer_name hold_fix -net_name hold_fix
    }
    incr fixed
    incr count_hold $cells
  }
  puts "hold round $round: [dict size $need] endpoints below the target, $fixed get delay cells ($small of the small kind), $short fewer than they need for lack of setup slack"
  return $fixed
}

# setup: a hold buffer on the path of an endpoint that misses setup on the exact figures is taken out where the
# hold that it gave is not needed: at each corner the session's hold slack through it, less its delay there, keeps
# 4 ps (the session read hold up to 3.3 ps better than sign-off, run top-30), and every endpoint behind it that the
# exact figures track at that corner keeps 1 ps. One buffer an endpoint and round, the slowest that may go.
# (Run top-32: on the path of gen_port[7].u_queue.full, 4.3 ps short, two hold buffers of 19.6 and 15.7 ps stood
# where hold had 16.7 ps to spare.)
proc fix_setup_removals {round} {
  set block [ord::get_db_block]
  set chosen [dict create]
  set misses 0
  if {[dict exists $::exact_ends [list setup slow]]} {
    dict for {name slack} [dict get $::exact_ends [list setup slow]] {
      if {$slack >= $::trim_setup_target || [string first / $name] < 0} {
        continue
      }
      incr misses
      set pin [exact_pin $name]
      set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
      set best ""
      set best_delay 0.0
      foreach point [get_property $path points] {
        set out [get_property $point pin]
        if {[get_property $out is_port] || [get_property $out direction] ne "output"} {
          continue
        }
        set inst [get_cells -of_objects $out]
        set inst_name [get_full_name $inst]
        if {![string match hold* $inst_name] || ![string match BUF* [get_property $inst ref_name]] || [dict exists $chosen $inst_name]} {
          continue
        }
        set input [get_pins -of_objects $inst -filter "direction == input"]
        set ok 1
        set late 0.0
        foreach scene {slow typical fast} {
          set hold_path [lindex [find_timing_paths -through $out -path_delay min -corner $scene] 0]
          if {$hold_path eq ""} {
            continue
          }
          set at_in ""
          set at_out ""
          foreach hold_point [get_property $hold_path points] {
            set hold_pin [get_property $hold_point pin]
            if {$hold_pin eq $input} {
              set at_in [get_property $hold_point arrival]
            } elseif {$hold_pin eq $out} {
              set at_out [get_property $hold_point arrival]
            }
          }
          if {$at_in eq "" || $at_out eq ""} {
            set ok 0
            break
          }
          set delay [expr {$at_out - $at_in}]
          if {[get_property $hold_path slack] - $delay < 4.0} {
            set ok 0
            break
          }
          if {[dict exists $::exact_ends [list hold $scene]]} {
            foreach end [get_fanout -from $out -endpoints_only] {
              set end_name [get_full_name $end]
              if {[dict exists $::exact_ends [list hold $scene] $end_name] && \
                  [dict get $::exact_ends [list hold $scene] $end_name] - $delay < 1.0} {
                set ok 0
                break
              }
            }
          }
          if {!$ok} {
            break
          }
          if {$scene eq "slow"} {
            set late $delay
          }
        }
        if {$ok && $late > $best_delay} {
          set best $inst_name
          set best_delay $late
        }
      }
      if {$best ne ""} {
        dict set chosen $best $name
      }
    }
  }
  set removed 0
  dict for {inst_name name} $chosen {
    set inst [get_cells -quiet [string map {[ \\[ ] \\]} $inst_name]]
    if {[llength $inst] != 1} {
      error "fix: hold buffer $inst_name not found"
    }
    set before [llength [$block getInsts]]
    remove_buffers $inst
    if {[llength [$block getInsts]] != $before - 1} {
      error "fix: removing $inst_name took [expr {$before - [llength [$block getInsts]]}] cells"
    }
    incr removed
  }
  puts "setup round $round: $misses endpoints below the target, $removed hold buffers taken out"
  return $removed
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
# a round that leaves router violations, loses hold, or loses more than 3 ps of setup for less hold, is taken back
# with its wires;
# returns 0 once a round is taken back or mends nothing
proc hold_round {round {trim_after 0}} {
  global figures count_hold count_slew route_args extraction
  lassign $figures setup hold
  set counts [list $count_hold $count_slew]
  set exact_before [list $::exact_ends $::exact_worst $::exact_count $::exact_total]
  trial_open
  edits_open
  # hold buffers come out only in the round after the threshold trims: taken out in every round, they moved the
  # rounds' results and left setup 2.9 ps and hold 2.4 ps worse at the end (run top-32)
  # the round after the threshold trims puts in no delay cell (its 4 cells moved other endpoints and the round
  # was undone, run top-32 form 6), only other drive strengths and removals
  if {$round > $::env(FIX_ROUNDS)} {
    set sized [trim_vt size]
    set ::size_trims $sized
    set fixed [expr {[llength $sized] + [fix_setup_removals $round]}]
  } else {
    set fixed [fix_hold $round]
  }
  incr fixed [fix_slew]
  set violations [edits_route $route_args $extraction]
  global_route -end_incremental
  set figures [timing "round $round" fix_$round]
  # a round's routing moves endpoints it does not touch by a ps or two; threshold trims, which change no wire,
  # mend those before the round is judged (run top-32 form 7: three cells of another size took setup from -1.5
  # to -1.3 ps and hold from -0.7 to -1.8 ps, and the round was undone)
  if {$trim_after} {
    set ::round_trims [trim_pass "$round"]
  }
  lassign $figures new_setup new_hold
  # more than 3 ps of setup may go only for more hold gained (run top-32: a first round took hold from -38.3 to
  # -23.2 ps for 3.4 ps of setup, and the threshold trims won setup back)
  if {$violations > 0 || $new_hold < $hold - 0.5 || ($new_setup < $setup - 3.0 && $new_hold - $hold < $setup - $new_setup)} {
    trial_close 0
    lassign $counts count_hold count_slew
    lassign $exact_before ::exact_ends ::exact_worst ::exact_count ::exact_total
    set figures [list $setup $hold]
    puts "round $round undone"
    return 0
  }
  trial_close 1
  expr {$fixed > 0}
}
for {set round 1} {$round <= $::env(FIX_ROUNDS)} {incr round} {
  if {![hold_round $round]} {
    break
  }
}
# threshold trims, with the rounds done: a cell on the path of an endpoint that still misses takes the next
# threshold of the same footprint, faster on a setup miss and slower on a hold miss, which needs no new wires
# Each endpoint within the window of the exact figures (15 ps) is tracked at its side and corner: its estimate is
# its exact slack moved by what the session's slack moved since. A trim stands if it gains on its endpoint, no
# tracked endpoint falls below its target or, already below it, by more than 0.25 ps (a faster cell on one input
# of a gate moves the arcs from the other inputs by about 0.1 ps), and the other side's slack at the cell's output
# moves by less than 12 ps, so that an endpoint beyond the window keeps 3 ps. (A fixed guard of 6 ps on hold at
# the cell's output, the first form, refused the trims that a pair of ingress inputs into one gate needed, run
# top-32.)
set trim_order {R L SL}
set trim_reach 12.0
proc session_slack {pin side scene} {
  set path [lindex [find_timing_paths -to $pin -path_delay [expr {$side eq "setup" ? "max" : "min"}] -corner $scene] 0]
  if {$path eq ""} {
    return 1e9
  }
  get_property $path slack
}
proc trim_target {side} {
  expr {$side eq "setup" ? $::trim_setup_target : $::hold_target}
}
proc trim_delay {side} {
  expr {$side eq "setup" ? "max" : "min"}
}
# the session's slack of an endpoint, and of its worst path through a pin
proc session_through {out pin side scene} {
  set path [lindex [find_timing_paths -through $out -to $pin -path_delay [trim_delay $side] -corner $scene] 0]
  if {$path eq ""} {
    return 1e9
  }
  get_property $path slack
}
# Each tracked endpoint keeps an estimate, its exact slack to begin with. A trim moves it by what the session's
# slack of the endpoint moved, or less: the session may rank another path first where sign-off's worst one runs
# through the trimmed cell, so the path through the cell is taken to lie as near the worst as the session's
# ranking may err (2 ps on setup and 4 ps on hold: on port paths the session read setup 1.4 ps worse and hold up
# to 3.3 ps better than sign-off, run top-30), and to move as the session's path through the cell moved. (The
# first form, which followed the endpoint's slack alone, lost 1.6 ps of setup on the exact figures over 86 trims;
# the second, which took the path through the cell as the worst, refused slowing an input buffer whose other
# loads had 6 ps of setup, run top-32.)
set trim_rank [dict create setup 2.0 hold 4.0]
# the masters of the same function and threshold in other drive strengths, nearest first: larger ones for a
# setup miss, smaller ones for a hold miss (sizes: the trims of the round after the threshold trims, which that
# round's routing places and wires)
proc trim_sizes {master side} {
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> function size fast vt]} {
    return {}
  }
  set found {}
  foreach cell [get_lib_cells -quiet "*/${function}x*_ASAP7_75t_$vt"] {
    set name [get_property $cell name]
    if {[regexp {^[A-Z][A-Za-z0-9]*?x([0-9]+)(f?)_ASAP7_75t_} $name -> other other_fast] && ![string match *xp* $name] && \
        ![string match *x1p* $name] && [lsearch -exact [lmap item $found {lindex $item 1}] $name] < 0} {
      if {($side eq "setup" && $other > $size) || ($side eq "hold" && $other < $size)} {
        lappend found [list [expr {abs($other - $size)}] $name]
      }
    }
  }
  lmap item [lsort -integer -index 0 $found] {lindex $item 1}
}
proc trim_vt {{mode threshold}} {
  global trim_order trim_reach trim_rank
  set estimate [dict create]
  set by_pin [dict create]
  dict for {key ends} $::exact_ends {
    lassign $key side scene
    dict for {name slack} $ends {
      if {[string first / $name] < 0} {
        continue
      }
      set pin [exact_pin $name]
      if {$pin eq ""} {
        error "trim: no pin $name in the session"
      }
      set entry [list $side $scene $name]
      dict set estimate $entry $slack
      dict lappend by_pin $name [list $entry $pin]
    }
  }
  set trims {}
  set passes [expr {$mode eq "size" ? 1 : 3}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set misses {}
    dict for {entry value} $estimate {
      if {$value < [trim_target [lindex $entry 0]]} {
        lappend misses [list $value $entry]
      }
    }
    set changed 0
    foreach miss [lsort -real -index 0 $misses] {
      set entry [lindex $miss 1]
      lassign $entry side scene name
      set pin [exact_pin $name]
      set path [lindex [find_timing_paths -to $pin -path_delay [trim_delay $side] -corner $scene] 0]
      foreach point [lreverse [get_property $path points]] {
        if {[dict get $estimate $entry] >= [trim_target $side]} {
          break
        }
        set out [get_property $point pin]
        if {[get_property $out is_port] || [get_property $out direction] ne "output" || [get_property $out is_clock]} {
          continue
        }
        set inst [get_cells -of_objects $out]
        set master [get_property $inst ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
          continue
        }
        set at [lsearch -exact $trim_order $vt]
        if {$side eq "setup"} {
          set choices [lmap flavour [lrange $trim_order [expr {$at + 1}] end] {set x $base$flavour}]
          set guard_property slack_min
        } else {
          set choices [lmap flavour [lreverse [lrange $trim_order 0 [expr {$at - 1}]]] {set x $base$flavour}]
          set guard_property slack_max
        }
        # a size changes the load on the cell's drivers too: their other endpoints count as behind it
        set sources [list $out]
        if {$mode eq "size"} {
          set choices [trim_sizes $master $side]
          foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
              lappend sources $driver
            }
          }
        }
        if {[llength $choices] == 0} {
          continue
        }
        # the tracked endpoints behind the cell (the trim's own among them), with the session's slacks before
        set behind {}
        set seen {}
        foreach end [concat {*}[lmap source $sources {get_fanout -from $source -endpoints_only}]] {
          if {[dict exists $seen [get_full_name $end]]} {
            continue
          }
          dict set seen [get_full_name $end] 1
          set end_name [get_full_name $end]
          if {[dict exists $by_pin $end_name]} {
            foreach item [dict get $by_pin $end_name] {
              lassign $item key end_pin
              lassign $key item_side item_scene
              lappend behind [list $key $end_pin [session_slack $end_pin $item_side $item_scene] \
                [session_through $out $end_pin $item_side $item_scene]]
            }
          }
        }
        set guard_before [get_property $out $guard_property]
        foreach choice $choices {
          replace_cell $inst $choice
          set ok [expr {[get_property $out $guard_property] >= $guard_before - $trim_reach}]
          set moved {}
          set gain 0.0
          foreach item $behind {
            lassign $item key end_pin end_before through_before
            lassign $key item_side item_scene
            set before [dict get $estimate $key]
            set gap [expr {max(0.0, $through_before - $end_before - [dict get $trim_rank $item_side])}]
            set after [expr {min($before + [session_slack $end_pin $item_side $item_scene] - $end_before, \
              $before + $gap + [session_through $out $end_pin $item_side $item_scene] - $through_before)}]
            set delta [expr {$after - $before}]
            if {$after < $before - 0.25 && $after < [trim_target $item_side]} {
              set ok 0
              break
            }
            if {$key eq $entry} {
              set gain $delta
            }
            lappend moved $key $after
          }
          if {$ok && $gain > 0.2} {
            foreach {key after} $moved {
              dict set estimate $key $after
            }
            lappend trims [list [get_full_name $inst] $master $choice]
            incr changed
            break
          }
          replace_cell $inst $master
        }
      }
    }
    puts "trim pass $pass ($mode): [llength $misses] tracked misses, $changed cells changed"
    if {$changed == 0} {
      break
    }
  }
  return $trims
}
# the trims change no wire: the exact figures are taken again on the same wires; trims that lose on them as a
# whole are taken back
proc trim_pass {label} {
  global figures
  lassign $figures setup hold
  set exact_before [list $::exact_ends $::exact_worst $::exact_count $::exact_total]
  set trims [trim_vt]
  set trimmed [timing "after the threshold trims $label ([llength $trims] cells)" fix_trim$label]
  if {[lindex $trimmed 0] < $setup - 0.5 || [lindex $trimmed 1] < $hold - 0.5} {
    foreach trim [lreverse $trims] {
      lassign $trim name from to
      replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $from
    }
    lassign $exact_before ::exact_ends ::exact_worst ::exact_count ::exact_total
    puts "threshold trims $label taken back"
    return {}
  }
  set figures $trimmed
  return $trims
}
set trims [trim_pass 1]
# trims free setup slack on some paths: one more round, with cells of another drive strength on the paths that
# still miss and hold buffers taken out of setup misses, and trims again
if {[dict get $::exact_count hold] > 0 || [dict get $::exact_count setup] > 0} {
  set ::size_trims {}
  set ::round_trims {}
  if {[hold_round [expr {$::env(FIX_ROUNDS) + 1}] 1]} {
    lappend trims {*}$::size_trims {*}$::round_trims
  }
}
# register trims: the misses left at registers and clock gates move their own capture clock (register_trims.tcl)
source [file join [file dirname [info script]] register_trims.tcl]
if {[dict get $::exact_count hold] > 0 || [dict get $::exact_count setup] > 0} {
  lappend trims {*}[register_trim_pass]
}
set file [open $::env(OUT_DIR)/reports/fix_trims.tsv w]
foreach trim $trims {
  puts $file [join $trim "\t"]
}
close $file
lassign $figures setup hold
puts "fix stage: $count_hold delay cells, $count_slew repeaters, [llength $trims] threshold and register trims"
# rings of wire that the rounds' routes of changed nets close (run top-34: two, on nets of the scan_en tree in the
# west strip) are opened by the router's finishing pass. The pass leaves alone the nets kept from repair, which
# the tree's nets are (scan_tree.tcl), so they are released for it and kept again after it
set kept {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept $net
    $net setDoNotTouch 0
  }
}
wiring_mend
foreach net $kept {
  $net setDoNotTouch 1
}
require_none [wiring_check] "wiring faults after the fix stage"

set reports $::env(OUT_DIR)/reports
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/fix_electrical.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/fix_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/fix_hold.rpt

write_db $::env(OUT_DIR)/10_fix.odb
