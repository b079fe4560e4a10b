source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] fences.tcl]

read_db $::env(OUT_DIR)/6_placed.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}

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

# registers far from their gate's others
# Placement took a few write-word registers into the column channel, 160 um from the rest of their gate copy in
# the west strip. Their leaf came 150 ps after the others and held back the delay that the register trunk shares
# (run top-24). Such registers move to a gate of their own beside them, with the same clock, enable and test
# enable.
set far_limit [expr {40 * [$block getDbUnitsPerMicron]}]
set far_groups [dict create]
foreach gate [get_cells *u_icg*] {
  set inst [$block findInst [get_full_name $gate]]
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] < 4} {
    continue
  }
  set xs [lsort -integer [lmap iterm $loads {[[$iterm getInst] getBBox] xMin}]]
  set ys [lsort -integer [lmap iterm $loads {[[$iterm getInst] getBBox] yMin}]]
  set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
  set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    if {abs([$box xMin] - $middle_x) + abs([$box yMin] - $middle_y) > $far_limit} {
      set key [list [$inst getName] [[[$inst findITerm ENA] getNet] getName] [[$iterm getInst] getRegion]]
      dict lappend far_groups $key $iterm
    }
  }
}
set far_count 0
set far_by_enable [dict create]
dict for {key loads} $far_groups {
  lassign $key gate_name enable region
  set group [list $enable $region]
  if {![dict exists $far_by_enable $group]} {
    dict set far_by_enable $group [list $gate_name {}]
  }
  dict set far_by_enable $group [list [lindex [dict get $far_by_enable $group] 0] \
    [concat [lindex [dict get $far_by_enable $group] 1] $loads]]
}
set far_clusters {}
dict for {group entry} $far_by_enable {
  lassign $group enable region
  lassign $entry gate_name loads
  set clusters {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] x y members
      if {abs([$box xMin] - $x) + abs([$box yMin] - $y) <= $far_limit} {
        lset clusters $i [list $x $y [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list [$box xMin] [$box yMin] [list $iterm]]
    }
  }
  foreach cluster $clusters {
    lappend far_clusters [list $gate_name $region [lindex $cluster 2]]
  }
}
foreach cluster $far_clusters {
  lassign $cluster gate_name region loads
  set gate [$block findInst $gate_name]
  set name "${gate_name}_far$far_count"
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "${name}_clock"]
  [$copy findITerm GCLK] connect $net
  set x 0
  set y 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
    set box [[$iterm getInst] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  $copy setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $copy setPlacementStatus PLACED
  if {$region ne "NULL"} {
    $region addInst $copy
  }
  incr far_count
  puts "gate $name for [llength $loads] registers"
}
# the copies' supply pins join VDD and VSS by the grid stage's connection rules, as every other cell's did
global_connect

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

# sinks of the top by fence, free ones by the nearest slice row and by strip: the west strip, the row channels
# of column A, the column channel and the east strip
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
  } elseif {$x < [lindex $column_a 2]} {
    set group free_rows$row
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

# trunks from the clock mux
# The slices and the top's own registers have trunks of their own, both split at the mux. The delay that matches
# the slices' insertion is then put on the register trunk, as high in it as its latest sinks allow, so that paths
# between the top's registers share it and part late, at a row node. Both trunks have the same shape: per column a node at the
# middle of each pair of slice rows, reached through one repeater, so that every row sees the same buffers and
# the same wire at every corner. Repeaters stand at most 90 um apart, except where a wire crosses column B,
# which has no rows.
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

# register taps of a row: its transport fence and the free registers of that row, by column and strip
# the registers in column A's row channels hang on column A's trunk, 50 um from them, where column B's is over
# 100 um away: fed from the column channel they came 40 ps after the estimate (run top-15)
proc register_loads {column row} {
  set s [expr {$column eq "a" ? $row : $row + 4}]
  switch $column {
    a {return [concat [list [tap_pin transport$s]] [free_taps [list free_west$row free_rows$row]]]}
    b {return [concat [list [tap_pin transport$s]] [free_taps [list free_channel$row]]]}
    e {return [concat [list [tap_pin result_row$row]] [free_taps [list free_east$row]]]}
  }
}

# one column: from its mid node up and down through a repeater to the node between two rows
# loads_of returns the loads of a row; with row_nodes each row gets a node of its own at its pin height
proc column_tree {net x prefix loads_of row_nodes} {
  global slice_rows root_y
  foreach {half first second} {north 0 1 south 2 3} {
    set loads [concat [{*}$loads_of $first] [{*}$loads_of $second]]
    set middle [expr {([lindex $slice_rows $first] + [lindex $slice_rows $second]) / 2}]
    set repeat [expr {($root_y + $middle) / 2}]
    set node [branch $net $loads [list $x $repeat] ${prefix}_${half}_repeat]
    set node [branch $node $loads [list $x $middle] ${prefix}_$half]
    if {$row_nodes} {
      foreach row [list $first $second] {
        branch $node [{*}$loads_of $row] [list $x [lindex $slice_rows $row]] ${prefix}_row$row
      }
    }
  }
}

proc slice_pin {first row} {
  list [get_pins u_slice[expr {$first + $row}]/clk]
}

set repeat_x [expr {($root_x + $channel_x) / 2}]
set slice_pins {}
foreach s {0 1 2 3 4 5 6 7} {
  lappend slice_pins [get_pins u_slice$s/clk]
}
set register_pins {}
foreach pin [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"] {
  if {[lsearch -exact [lmap load $slice_pins {get_full_name $load}] [get_full_name $pin]] < 0} {
    lappend register_pins $pin
  }
}
set slices [branch [get_nets [$root getName]] $slice_pins [list $root_x $root_y] slices]
set registers [branch [get_nets [$root getName]] $register_pins [list $root_x [expr {$root_y + 1.35}]] registers]

# slice trunk: column A takes one node at the mux where column B has its repeater in the middle row channel
set column_a_pins [lrange $slice_pins 0 3]
set column_b_pins [lrange $slice_pins 4 7]
set net [branch $slices $column_a_pins [list $root_x [expr {$root_y - 1.35}]] slices_a_start]
column_tree [branch $net $column_a_pins [list $west_x $root_y] slices_a] $west_x slices_a {slice_pin 0} 0
set net [branch $slices $column_b_pins [list $repeat_x $root_y] slices_b_repeat]
column_tree [branch $net $column_b_pins [list $channel_x $root_y] slices_b] $channel_x slices_b {slice_pin 4} 0

# register trunk: the same shape, a node for each row, and the east strip behind column B's middle node
set east_pins {}
set column_a_registers {}
set column_b_registers {}
foreach row {0 1 2 3} {
  set east_pins [concat $east_pins [register_loads e $row]]
  set column_a_registers [concat $column_a_registers [register_loads a $row]]
  set column_b_registers [concat $column_b_registers [register_loads b $row]]
}
set net [branch $registers $column_a_registers [list $root_x [expr {$root_y + 2.7}]] registers_a_start]
column_tree [branch $net $column_a_registers [list $west_x $root_y] registers_a] $west_x registers_a {register_loads a} 1
set net [branch $registers [concat $column_b_registers $east_pins] [list $repeat_x $root_y] registers_b_repeat]
set net [branch $net [concat $column_b_registers $east_pins] [list $channel_x $root_y] registers_b]
column_tree [branch $net $column_b_registers [list $channel_x [expr {$root_y + 1.35}]] registers_b_column] \
  $channel_x registers_b {register_loads b} 1
set net [branch $net $east_pins [list [expr {$channel_x + 1.5}] $root_y] registers_e_cross]
column_tree [branch $net $east_pins [list $east_x $root_y] registers_e] $east_x registers_e {register_loads e} 1

# the trunk's nets at twice the width and spacing, which takes about a third off their wire delay
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net [$block getNets] {
  if {[string match clock_* [$net getName]] && ![string match clock_tap_* [$net getName]] \
      && ![string match clock_delay* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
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

write_db $::env(OUT_DIR)/8_tree.odb
