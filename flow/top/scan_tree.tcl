set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_net [[$block findBTerm scan_en] getNet]

# the buffers that repair left on scan_en at placement go, and their loads join the port's net
set old_buffers {}
set enable_loads {}
set nets [list $enable_net]
for {set i 0} {$i < [llength $nets]} {incr i} {
  foreach iterm [[lindex $nets $i] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUFx* $master]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match INVx* $master]} {
      error "scan_en passes an inverter ([$inst getName]), which the tree cannot take apart"
    } else {
      lappend enable_loads $iterm
    }
  }
}
foreach iterm $enable_loads {
  $iterm connect $enable_net
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan_en: [llength $enable_loads] loads, [llength $old_buffers] buffers taken out"

proc load_item {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] \
    [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# halves along the longer side, at a count that fills whole clusters, until each is small and close enough
proc split_loads {items fanout span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count <= $fanout && $dx + $dy <= $span} {
    return [list $items]
  }
  set items [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $items]
  set parts [expr {max(2, ($count + $fanout - 1) / $fanout)}]
  set cut [expr {$count * ($parts / 2) / $parts}]
  concat [split_loads [lrange $items 0 [expr {$cut - 1}]] $fanout $span] \
    [split_loads [lrange $items $cut end] $fanout $span]
}

# a buffer stands on the load nearest its cluster's centre, which is always a legal place, and not over a slice
proc nearest_load {items} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  set best [lindex $items 0]
  foreach item $items {
    if {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y) <
        abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} {
      set best $item
    }
  }
  lrange $best 0 1
}

proc drive {items cell name {at {}}} {
  if {$at eq {}} {
    set at [nearest_load $items]
  }
  set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$::enable_net getName]] \
    -load_pins [lmap item $items {lindex $item 2}] -location $at -buffer_name $name -net_name $name]
  lappend ::tree_buffers $buffer
  return $buffer
}

# three levels of clusters: up to 24 pins within 30 um, then 8 buffers within 100 um, then 6 within 160 um
set tree_buffers {}
set items [lmap iterm $enable_loads {load_item $iterm}]
foreach {fanout span cell} {24 30 BUFx4f_ASAP7_75t_R 8 100 BUFx8_ASAP7_75t_R 6 160 BUFx12f_ASAP7_75t_R} {
  set drivers {}
  foreach cluster [split_loads $items $fanout $span] {
    set buffer [drive $cluster $cell scan_enable]
    lappend drivers [load_item [[$block findInst [get_full_name $buffer]] findITerm A]]
  }
  puts "scan_en level: [llength $drivers] buffers for [llength $items] loads"
  set items $drivers
}

# spine from the port to the third level's buffers
# Each spine buffer stands beside one of them and drives it and at most two spine buffers further on, joined
# nearest first from the port (a spanning tree), so that no net of the spine is longer than the gap between two
# neighbouring clusters. The enable is a constant in both modes, so the spine's depth costs nothing.
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
set port_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
set port_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
set nodes [concat [list [list $port_x $port_y {}]] $items]
set children [dict create 0 {}]
set joined {0}
set waiting {}
for {set w 1} {$w < [llength $nodes]} {incr w} {
  lappend waiting $w
}
while {[llength $waiting] > 0} {
  set best {}
  foreach w $waiting {
    foreach j $joined {
      if {[llength [dict get $children $j]] >= 2} {
        continue
      }
      set length [expr {abs([lindex $nodes $w 0] - [lindex $nodes $j 0]) + abs([lindex $nodes $w 1] - [lindex $nodes $j 1])}]
      if {$best eq {} || $length < [lindex $best 2]} {
        set best [list $w $j $length]
      }
    }
  }
  lassign $best w j
  dict lappend children $j $w
  dict set children $w {}
  lappend joined $w
  set waiting [lsearch -all -inline -not -exact $waiting $w]
}

# built from the far ends back to the port, so that every load is still on the port's net when its driver is made
set spine [dict create]
foreach w [lreverse [lrange $joined 1 end]] {
  set loads [list [lindex $nodes $w]]
  foreach c [dict get $children $w] {
    lappend loads [dict get $spine $c]
  }
  set buffer [drive $loads BUFx16f_ASAP7_75t_R scan_enable_spine [lrange [lindex $nodes $w] 0 1]]
  dict set spine $w [list [lindex $nodes $w 0] [lindex $nodes $w 1] [get_pins [get_full_name $buffer]/A]]
}
puts "scan_en spine: [dict size $spine] buffers"

# the port buffer comes after the fences take in their buffers, or it would follow its load into one
join_fences
set loads [lmap c [dict get $children 0] {dict get $spine $c}]
set port_buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -net [get_nets [$enable_net getName]] \
  -load_pins [lmap item $loads {lindex $item 2}] -location [list $port_x $port_y] \
  -buffer_name input_scan_en -net_name input_scan_en]
lappend tree_buffers $port_buffer

# the tree is kept from later repairs, which hold scan_en at 0 and see no slew on it
set tree_nets [list $enable_net]
foreach buffer $tree_buffers {
  set inst [$block findInst [get_full_name $buffer]]
  $inst setDoNotTouch 1
  lappend tree_nets [[$inst findITerm Y] getNet]
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}

detailed_placement
check_placement

# slew of every pin on the tree at the slow corner, with the enable switching
set slew_limit 320.0
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set worst 0.0
set worst_pin ""
set over 0
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "scan_en tree: %d buffers, worst slew %.1f ps at %s, %d pins over %.0f ps" \
  [llength $tree_buffers] $worst $worst_pin $over $slew_limit]
set_case_analysis 0 [get_ports scan_en]
