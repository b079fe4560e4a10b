# register trims, the fix stage's last step: an endpoint at a register or a clock gate that still misses after the
# threshold trims moves its capture clock, with cells of the same footprint only, so that no wire changes
# The misses left by the threshold trims (run top-32) end at registers whose paths have no cell left to trim: a
# data path of super-low-threshold cells only, or an input whose hold and setup share every gate. What still
# moves there is the register's own clock, the clock delay cells in front of its clock pin that serve it alone:
#   a hold miss: one of them a threshold faster, so that the register captures earlier;
#   a setup miss: one of them the hold buffer of the same footprint (HB2xp67, about 20 ps late at SS where the
#     small buffer gives 22), with the others faster, so that it captures later by what the window allows;
#   and the register itself in another threshold (a slower register has a longer hold time and a later output).
# A change moves every path that the register captures and every path that it launches; a clock gate moves the
# registers behind it too. Each set of changes (at most two cells at once) is judged on the tracked endpoints
# that it moves, as the threshold trims judge theirs: the estimate of each is its exact slack moved by what the
# session's slack moved, and for a path that the register launches, by no more than its path through the
# register's output moved, allowing for the session's ranking. The set chosen gives the best worst margin over
# those endpoints; endpoints beyond the window (15 ps on the exact figures) may lose up to the reach of the
# threshold trims (12 ps), or more where the session still reads them beyond the window (a register's scan input
# has some 500 ps of setup slack in functional mode). The exact figures are taken again afterwards, and trims that lose on them as a whole
# are taken back.
# The hold buffer's pins contain the small buffer's pin spines, where the router's vias on those cells land, so the
# wires stay connected; the stage's wiring check and sign-off's layout checks see the result.

# a cell's pin by its library name
proc cell_pin {inst name} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# the clock delay cells in front of a register's clock pin that serve that register alone, nearest first
set register_trim_clock_cells {^(BUFx2|HB2xp67)_ASAP7_75t_(R|L|SL)$}
proc own_clock_cells {inst} {
  set cells {}
  set pin [cell_pin $inst CLK]
  while {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $loads] != 1 || [llength $drivers] != 1} {
      break
    }
    set cell [get_cells -of_objects $drivers]
    if {![regexp $::register_trim_clock_cells [get_property $cell ref_name]]} {
      break
    }
    lappend cells $cell
    set pin [cell_pin $cell A]
  }
  return $cells
}

# the other masters that a cell may take: a clock delay cell any of the two kinds at any threshold, a register or a
# clock gate its other thresholds
proc register_trim_choices {inst} {
  set master [get_property $inst ref_name]
  set choices {}
  if {[regexp $::register_trim_clock_cells $master]} {
    foreach kind {BUFx2 HB2xp67} {
      foreach vt {R L SL} {
        lappend choices ${kind}_ASAP7_75t_$vt
      }
    }
  } elseif {[regexp {^((SDF|DFF|ICG)[A-Za-z0-9]*_ASAP7_75t_)(R|L|SL)$} $master -> base]} {
    foreach vt {R L SL} {
      lappend choices $base$vt
    }
  }
  lsearch -all -inline -not -exact $choices $master
}

# the registers that a change at an instance moves: the register itself, or a clock gate's registers
proc trim_registers {inst} {
  if {![string match ICG* [get_property $inst ref_name]]} {
    return [list $inst]
  }
  set registers {}
  set seen {}
  foreach end [get_fanout -from [cell_pin $inst GCLK] -endpoints_only] {
    set cell [get_cells -of_objects $end]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]] && ![dict exists $seen [get_full_name $cell]]} {
      dict set seen [get_full_name $cell] 1
      lappend registers $cell
    }
  }
  return $registers
}

# the endpoints a change at an instance moves: {pin captured|launched output}; a register's own inputs capture, the
# endpoints behind its outputs are launched (a path from a register back to itself moves at both ends alike, and
# counts as captured)
proc trim_scope {inst} {
  set registers [trim_registers $inst]
  set own {}
  foreach register [concat [list $inst] $registers] {
    dict set own [get_full_name $register] 1
  }
  set scope [dict create]
  foreach register [concat [list $inst] $registers] {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {CLK}} {
        dict set scope [get_full_name $pin] [list $pin captured ""]
      }
    }
  }
  foreach register $registers {
    foreach out [get_pins -of_objects $register -filter "direction == output"] {
      foreach end [get_fanout -from $out -endpoints_only] {
        set name [get_full_name $end]
        if {[dict exists $scope $name]} {
          continue
        }
        if {[dict exists $own [get_full_name [get_cells -quiet -of_objects $end]]]} {
          dict set scope $name [list $end captured ""]
        } else {
          dict set scope $name [list $end launched $out]
        }
      }
    }
  }
  return $scope
}

# the session's figures of a scope: {name side scene} -> {endpoint slack, slack through the launching output}
proc scope_figures {scope keys} {
  set figures [dict create]
  foreach key $keys {
    lassign $key name side scene
    lassign [dict get $scope $name] pin kind out
    set through ""
    if {$kind eq "launched"} {
      set through [session_through $out $pin $side $scene]
    }
    dict set figures $key [list [session_slack $pin $side $scene] $through]
  }
  return $figures
}

# an endpoint beyond the window may lose up to the reach, or more while the session reads it beyond the window still
set register_trim_window 15.0
proc register_trims {} {
  global trim_reach trim_rank register_trim_window
  # tracked endpoints and their estimates, from the exact figures
  set estimate [dict create]
  dict for {key ends} $::exact_ends {
    lassign $key side scene
    dict for {name slack} $ends {
      if {[string first / $name] >= 0} {
        dict set estimate [list $name $side $scene] $slack
      }
    }
  }
  set trims {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set misses {}
    dict for {key value} $estimate {
      if {$value < [trim_target [lindex $key 1]]} {
        lappend misses [list $value $key]
      }
    }
    set changed 0
    set done {}
    foreach miss [lsort -real -index 0 $misses] {
      set key [lindex $miss 1]
      lassign $key name side scene
      if {[dict get $estimate $key] >= [trim_target $side]} {
        continue
      }
      set pin [exact_pin $name]
      if {$pin eq "" || [get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {![regexp {^(SDF|DFF|ICG)} [get_property $inst ref_name]] || [dict exists $done [get_full_name $inst]]} {
        continue
      }
      dict set done [get_full_name $inst] 1
      set scope [trim_scope $inst]
      # tracked and untracked entries of the scope
      set tracked {}
      set untracked {}
      dict for {end_name item} $scope {
        foreach {end_side end_scene} {setup slow hold slow hold typical hold fast} {
          set end_key [list $end_name $end_side $end_scene]
          if {[dict exists $estimate $end_key]} {
            lappend tracked $end_key
          } else {
            lappend untracked $end_key
          }
        }
      }
      set before [scope_figures $scope $tracked]
      # the margin of a set of changes: the worst tracked endpoint of the scope, its estimate less its target
      set margin_now 1e9
      foreach end_key $tracked {
        set margin_now [expr {min($margin_now, [dict get $estimate $end_key] - [trim_target [lindex $end_key 1]])}]
      }
      # the cells that may change and their masters; sets of one or two changes
      set cells [concat [own_clock_cells $inst] [list $inst]]
      set singles {}
      foreach cell $cells {
        foreach choice [register_trim_choices $cell] {
          lappend singles [list $cell [get_property $cell ref_name] $choice]
        }
      }
      set sets [lmap single $singles {list $single}]
      for {set i 0} {$i < [llength $singles]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $singles]} {incr j} {
          if {[lindex $singles $i 0] ne [lindex $singles $j 0]} {
            lappend sets [list [lindex $singles $i] [lindex $singles $j]]
          }
        }
      }
      set best ""
      foreach set_ $sets {
        foreach change $set_ {
          replace_cell [lindex $change 0] [lindex $change 2]
        }
        set margin 1e9
        set moved {}
        set own_after ""
        foreach end_key $tracked {
          lassign $end_key end_name end_side end_scene
          lassign [dict get $scope $end_name] end_pin kind out
          lassign [dict get $before $end_key] end_before through_before
          set value [dict get $estimate $end_key]
          set end_after [session_slack $end_pin $end_side $end_scene]
          set after [expr {$value + $end_after - $end_before}]
          if {$kind eq "launched"} {
            set gap [expr {max(0.0, $through_before - $end_before - [dict get $trim_rank $end_side])}]
            set after [expr {min($after, $value + $gap + [session_through $out $end_pin $end_side $end_scene] - $through_before)}]
          }
          if {$end_key eq $key} {
            set own_after $after
          }
          lappend moved $end_key $after
          set margin [expr {min($margin, $after - [trim_target $end_side])}]
        }
        foreach change [lreverse $set_] {
          replace_cell [lindex $change 0] [lindex $change 1]
        }
        # the best margin wins; a set of two changes must win by more than 0.25 ps over one
        if {$own_after ne "" && $own_after > [dict get $estimate $key] + 0.2 && $margin > $margin_now + 0.2} {
          set better [expr {$best eq "" || $margin > [lindex $best 0] + ([llength $set_] > [llength [lindex $best 1]] ? 0.25 : 0.0)}]
          if {$better} {
            set best [list $margin $set_ $moved]
          }
        }
      }
      if {$best eq ""} {
        puts "register trim: no change mends $name ($side at $scene, [format %.2f [dict get $estimate $key]] ps)"
        continue
      }
      lassign $best margin set_ moved
      # the endpoints beyond the window keep what the reach allows
      set far_before [scope_figures $scope $untracked]
      foreach change $set_ {
        replace_cell [lindex $change 0] [lindex $change 2]
      }
      set far ""
      foreach end_key $untracked {
        lassign $end_key end_name end_side end_scene
        set end_pin [lindex [dict get $scope $end_name] 0]
        set end_after [session_slack $end_pin $end_side $end_scene]
        set end_before [lindex [dict get $far_before $end_key] 0]
        if {$end_after < $end_before - $trim_reach && $end_after < $register_trim_window} {
          set far [format "%s (%s at %s, %.2f -> %.2f ps in the session)" $end_name $end_side $end_scene $end_before $end_after]
          break
        }
      }
      if {$far ne ""} {
        foreach change [lreverse $set_] {
          replace_cell [lindex $change 0] [lindex $change 1]
        }
        puts "register trim: the change for $name moves $far"
        continue
      }
      foreach {end_key after} $moved {
        dict set estimate $end_key $after
      }
      foreach change $set_ {
        lassign $change cell from to
        lappend trims [list [get_full_name $cell] $from $to]
        puts "register trim for $name ($side at $scene): [get_full_name $cell] $from -> $to, worst margin of its\
          endpoints [format %.2f $margin_now] -> [format %.2f $margin] ps"
      }
      incr changed
    }
    puts "register trim pass $pass: [llength $misses] tracked misses, $changed endpoints changed"
    if {$changed == 0} {
      break
    }
  }
  return $trims
}

# the trims change no wire: the exact figures are taken again; trims that lose on them as a whole are taken back
proc register_trim_pass {} {
  global figures
  lassign $figures setup hold
  set exact_before [list $::exact_ends $::exact_worst $::exact_count $::exact_total]
  # the session's parasitics of this layout (a round taken back leaves those of its own wires)
  signoff_parasitics fix_registers
  read_sdc $::env(TOP_SDC)
  set trims [register_trims]
  if {[llength $trims] == 0} {
    return {}
  }
  set trimmed [timing "after the register trims ([llength $trims] cells)" fix_registers_trimmed]
  lassign $trimmed new_setup new_hold
  if {$new_setup < $setup - 0.5 || $new_hold < $hold - 0.5 || min($new_setup, $new_hold) < min($setup, $hold)} {
    foreach trim [lreverse $trims] {
      lassign $trim name from to
      replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $from
    }
    lassign $exact_before ::exact_ends ::exact_worst ::exact_count ::exact_total
    puts "register trims taken back"
    return {}
  }
  set figures $trimmed
  return $trims
}
