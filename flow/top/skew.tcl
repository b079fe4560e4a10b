source [file join [file dirname [info script]] libs.tcl]

# the ports' registers brought within the skew limit on the extracted wires of the routed top, ahead of the ECO
# stage's repairs, which then time the tree as it stays
# The balance stage prices the trunks by estimate, and the scan stages at the die's edges came 39 to 45 ps after
# the mean of the ports' registers at SS and up to 62 ps after it at FF, on leaves that routed longer than priced
# (runs top-24 and top-signoff-07). Here each port register that lies further from the mean than the stage's limit,
# at SS or at FF, gets a delay cell removed from its branch or added to it, where that moves no other port
# register of the branch past the limit; then the changed nets are routed again. FF arrivals come from a session
# of their own (skew_fast.tcl).
read_db $::env(OUT_DIR)/9_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set extraction "-ext_model_file $platform/rcx_patterns.rules"
set limit $::env(SKEW_LIMIT)

proc nominal_timing {name} {
  signoff_parasitics $name
  read_sdc $::env(TOP_SDC)
  foreach kind {-cell_delay -net_delay} {
    foreach side {-early -late} {
      set_timing_derate $side 1.0 $kind
    }
  }
}

# a clock pin's arrival as the skew check reads it: the middle of its early and late rising arrival (at FF the
# two stood 20 ps apart at a scan stage, and the late one alone read the scan stages 8 ps better than sign-off)
proc pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc slow_arrival {name} {
  pin_arrival [get_pins $name]
}

# the ports' registers: flops that an input reaches or that reach an output, without clock gates and slices
proc port_registers {} {
  set names [dict create]
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![string match *DF* $master]} {
      continue
    }
    dict set names "[get_full_name $cell]/CLK" 1
  }
  return [dict keys $names]
}

# deviation from the mean at each corner
proc deviations {registers fast} {
  set slow_values [lmap name $registers {slow_arrival $name}]
  set fast_values [lmap name $registers {dict get $fast $name}]
  set slow_mean [expr {[tcl::mathop::+ {*}$slow_values] / [llength $slow_values]}]
  set fast_mean [expr {[tcl::mathop::+ {*}$fast_values] / [llength $fast_values]}]
  set result [dict create]
  foreach name $registers slow $slow_values fast $fast_values {
    dict set result $name [list [expr {$slow - $slow_mean}] [expr {$fast - $fast_mean}]]
  }
  return $result
}

proc worst_of {deviation} {
  lassign $deviation slow fast
  expr {max(abs($slow), abs($fast))}
}

proc skew_summary {label devs} {
  global limit
  set slow_values {}
  set fast_values {}
  dict for {name deviation} $devs {
    lappend slow_values [lindex $deviation 0]
    lappend fast_values [lindex $deviation 1]
  }
  set over 0
  dict for {name deviation} $devs {
    if {[worst_of $deviation] > $limit} {
      incr over
    }
  }
  puts [format "%s: %d port registers, SS %.1f to %.1f ps, FF %.1f to %.1f ps, %d beyond %.1f ps" $label \
    [dict size $devs] [tcl::mathfunc::min {*}$slow_values] [tcl::mathfunc::max {*}$slow_values] \
    [tcl::mathfunc::min {*}$fast_values] [tcl::mathfunc::max {*}$fast_values] $over $limit]
}

# database instances by the timer's names, which carry no escapes
set odb_of [dict create]
foreach inst [$block getInsts] {
  dict set odb_of [string map {\\ {}} [$inst getName]] $inst
}
proc odb_iterm {name} {
  global odb_of
  set cut [string last / $name]
  [dict get $odb_of [string range $name 0 [expr {$cut - 1}]]] findITerm [string range $name [expr {$cut + 1}] end]
}

# the clock path of a register: the stages that drive it, nearest first
proc clock_path {name} {
  global root
  set iterm [odb_iterm $name]
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getName] ne [$root getName]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend path $inst
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# port registers below a stage
proc registers_below {inst ports} {
  set found {}
  set output [stage_output $inst]
  if {$output eq "NULL"} {
    return $found
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[stage_output $load] ne "NULL"} {
      set found [concat $found [registers_below $load $ports]]
    } else {
      set name "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"
      if {[dict exists $ports $name]} {
        lappend found $name
      }
    }
  }
  return $found
}

# a shift is kept if it leaves no register of the branch beyond the limit that was within it, and makes none
# of those beyond it worse
proc shift_helps {devs names slow fast target} {
  foreach name $names {
    set before [worst_of [dict get $devs $name]]
    lassign [dict get $devs $name] s f
    set after [worst_of [list [expr {$s + $slow}] [expr {$f + $fast}]]]
    if {$after > max($before, $::limit) + 0.01} {
      return 0
    }
  }
  lassign [dict get $devs $target] s f
  expr {[worst_of [list [expr {$s + $slow}] [expr {$f + $fast}]]] < [worst_of [dict get $devs $target]] - 1.0}
}

proc apply_shift {devs_name names slow fast} {
  upvar $devs_name devs
  foreach name $names {
    lassign [dict get $devs $name] s f
    dict set devs $name [list [expr {$s + $slow}] [expr {$f + $fast}]]
  }
}

nominal_timing skew_before
set fast [dict create]
set file [open $::env(OUT_DIR)/reports/skew_fast_arrivals.tsv]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    lassign [split $line "\t"] name value
    dict set fast $name $value
  }
}
close $file
set registers [port_registers]
set ports [dict create]
foreach name $registers {
  dict set ports $name 1
}
set devs [deviations $registers $fast]
skew_summary "routed" $devs

# what one delay cell adds, the median of those that the balance stage put in
set slow_steps {}
set fast_steps {}
foreach inst [$block getInsts] {
  if {[string match clock_delay* [$inst getName]]} {
    set a "[$inst getName]/A"
    set y "[$inst getName]/Y"
    if {[dict exists $fast $a] && [dict exists $fast $y] && [slow_arrival $a] ne "" && [slow_arrival $y] ne ""} {
      lappend slow_steps [expr {[slow_arrival $y] - [slow_arrival $a]}]
      lappend fast_steps [expr {[dict get $fast $y] - [dict get $fast $a]}]
    }
  }
}
set slow_step [lindex [lsort -real $slow_steps] [expr {[llength $slow_steps] / 2}]]
set fast_step [lindex [lsort -real $fast_steps] [expr {[llength $fast_steps] / 2}]]
puts [format "a delay cell adds %.1f ps at SS and %.1f ps at FF (median of %d)" $slow_step $fast_step [llength $slow_steps]]

# the plan, worst register first
set removals {}
set additions {}
set swaps {}
set db [ord::get_db]
set order [lsort -real -decreasing -index 1 [lmap name $registers {list $name [worst_of [dict get $devs $name]]}]]
foreach entry $order {
  lassign $entry name
  if {[worst_of [dict get $devs $name]] <= $limit} {
    continue
  }
  lassign [dict get $devs $name] s f
  set path [clock_path $name]
  set moved 0
  if {$s + $f > 0} {
    # late: the nearest delay cell on its path whose branch can move earlier
    foreach inst $path {
      set cell [$inst getName]
      if {![string match clock_delay* $cell] || [lsearch -exact $removals $cell] >= 0} {
        continue
      }
      set slow [expr {[slow_arrival $cell/A] - [slow_arrival $cell/Y]}]
      set fast_shift [expr {[dict get $fast $cell/A] - [dict get $fast $cell/Y]}]
      set below [registers_below $inst $ports]
      if {[shift_helps $devs $below $slow $fast_shift $name]} {
        lappend removals $cell
        apply_shift devs $below $slow $fast_shift
        set moved 1
        break
      }
    }
    # else a buffer of its path in the fastest flavour, nearest first: same cell outline and pins, so no wire
    # changes; the shift is timed at SS and taken at FF in the ratio of a delay cell's delays
    foreach inst $path {
      if {$moved} {
        break
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF\w+_ASAP7_75t_)[RL]$} $master -> stem]} {
        continue
      }
      set faster [$db findMaster ${stem}SL]
      if {$faster eq "NULL"} {
        continue
      }
      set before [slow_arrival $name]
      set old [$inst getMaster]
      $inst swapMaster $faster
      set slow [expr {[slow_arrival $name] - $before}]
      set fast_shift [expr {$slow * $fast_step / $slow_step}]
      set below [registers_below $inst $ports]
      if {$slow < -1.0 && [shift_helps $devs $below $slow $fast_shift $name]} {
        lappend swaps [$inst getName]
        apply_shift devs $below $slow $fast_shift
        set moved 1
      } else {
        $inst swapMaster $old
      }
    }
  } else {
    # early: a delay cell in front of the highest stage whose branch can move later, else at its own pin
    set target_pin ""
    set target_below [list $name]
    foreach inst $path {
      set below [registers_below $inst $ports]
      if {![shift_helps $devs $below $slow_step $fast_step $name]} {
        break
      }
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set target_pin "[string map {\\ {}} [$inst getName]]/$input"
      set target_below $below
    }
    if {$target_pin eq "" && [shift_helps $devs [list $name] $slow_step $fast_step $name]} {
      set target_pin $name
    }
    if {$target_pin ne "" && [lsearch -exact $additions $target_pin] < 0} {
      lappend additions $target_pin
      apply_shift devs $target_below $slow_step $fast_step
    }
  }
}
skew_summary "as planned" $devs
puts "skew: [llength $removals] delay cells out, [llength $additions] in, [llength $swaps] buffers in the fastest flavour"
set left [lsort -real -decreasing -index 1 [lmap name $registers {list $name [worst_of [dict get $devs $name]]}]]
foreach entry [lrange $left 0 9] {
  lassign $entry name worst
  if {$worst > $limit} {
    lassign [dict get $devs $name] s f
    puts [format "beyond the limit as planned: %s SS %.1f ps FF %.1f ps" $name $s $f]
  }
}

edits_open
foreach cell $removals {
  set instance [get_cells $cell]
  if {[llength $instance] != 1} {
    error "skew: no single buffer named $cell"
  }
  remove_buffers $instance
}
foreach pin $additions {
  delay [odb_iterm $pin] 1
}
if {[llength $removals] + [llength $additions] > 0} {
  require_none [edits_route "-droute_end_iter $::env(ROUTE_ITERATIONS)" $extraction] "router violations after the skew edits"
}
global_route -end_incremental
require_none [wiring_check] "wiring faults after the skew edits"

nominal_timing skew_after
set slow_values [lmap name $registers {slow_arrival $name}]
set slow_mean [expr {[tcl::mathop::+ {*}$slow_values] / [llength $slow_values]}]
set over 0
foreach value $slow_values {
  if {abs($value - $slow_mean) > $limit} {
    incr over
  }
}
puts [format "after the skew stage at SS: %.1f to %.1f ps from the mean, %d beyond %.1f ps" \
  [expr {[tcl::mathfunc::min {*}$slow_values] - $slow_mean}] [expr {[tcl::mathfunc::max {*}$slow_values] - $slow_mean}] \
  $over $limit]

read_sdc $::env(TOP_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(OUT_DIR)/9_skew.odb
