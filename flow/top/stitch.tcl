source [file join [file dirname [info script]] libs.tcl]

read_db $::env(OUT_DIR)/4_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# clock gates copied down to the registers they clock
# a result port's gate clocks 617 registers over a whole row of the east strip, and the tree behind it came 150 to
# 350 ps after the ungated registers. Each gate is copied, with the same enable, until every copy clocks at most
# $gate_limit registers that stand together, so that each copy drives its registers without a tree of its own.
# The copies are made before the chains, which then run through each copy's registers in turn.
set gate_limit $::env(GATE_LIMIT)
set copies 0
foreach gate [get_cells *u_icg] {
  set gate [$block findInst [get_full_name $gate]]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $gate} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [$box yMin] [$box xMin] $iterm]
    }
  }
  set count [llength $sinks]
  set parts [expr {($count + $gate_limit - 1) / $gate_limit}]
  set sinks [lsort -integer -index 0 [lsort -integer -index 1 $sinks]]
  for {set part 1} {$part < $parts} {incr part} {
    set group [lrange $sinks [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$part"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy$part"]
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $group {
      [lindex $sink 2] connect $net
      set y [expr {$y + [lindex $sink 0]}]
      set x [expr {$x + [lindex $sink 1]}]
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    if {[$gate getRegion] ne "NULL"} {
      [$gate getRegion] addInst $copy
    }
    incr copies
  }
}
puts "clock gate copies: $copies"
global_connect


# logic columns from the slice placement: west strip, column channel, east strip
# The column channel also takes the row channels over column A, which hold about 400 dispatch and write buffer
# registers, so that its single chain gets a full share and not only the channel's transport registers.
set slice_x {}
foreach slice [get_cells u_slice*] {
  set box [[$block findInst [get_full_name $slice]] getBBox]
  lappend slice_x [$box xMin] [$box xMax]
}
set slice_x [lsort -integer -unique $slice_x]
set column_a_west [lindex $slice_x 0]
set column_b_mid [expr {([lindex $slice_x 2] + [lindex $slice_x 3]) / 2}]

proc column_of {x} {
  global column_a_west column_b_mid
  return [expr {$x < $column_a_west ? 0 : ($x < $column_b_mid ? 1 : 2)}]
}

# each chain runs down the column that its scan_in pin stands above
set column_chains {{} {} {}}
for {set k 0} {$k < $chains} {incr k} {
  set pin_box [[lindex [[$block findBTerm "scan_in\[$k\]"] getBPins] 0] getBBox]
  set column [column_of [$pin_box xMin]]
  lset column_chains $column [concat [lindex $column_chains $column] $k]
}

# flops by column and by 2 um band from north to south
set band [expr {2 * $dbu}]
set bands {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend bands [list [column_of $x] [expr {-($y / $band)}]] [list $x $inst]
  incr scan_flops
}

# in every band the column's chains share its flops by x, so they run side by side as lanes
# Each lane takes what it still lacks of an equal part of the column's flops so far, so that rounding in bands of a
# few flops does not always fall to the first lane.
set chain_flops [dict create]
foreach k [concat {*}$column_chains] {
  dict set chain_flops $k {}
}
set column_flops {0 0 0}
foreach key [lsort -integer -index 1 [dict keys $bands]] {
  set column [lindex $key 0]
  set lanes [lindex $column_chains $column]
  set row [lsort -integer -index 0 [dict get $bands $key]]
  set count [llength $row]
  lset column_flops $column [expr {[lindex $column_flops $column] + $count}]
  set share [expr {double([lindex $column_flops $column]) / [llength $lanes]}]
  set wants [lmap k $lanes {expr {max(0.0, $share - [llength [dict get $chain_flops $k]])}}]
  set total [tcl::mathop::+ {*}$wants]
  set sizes {}
  set fractions {}
  foreach want $wants {
    set quota [expr {$want * $count / $total}]
    lappend sizes [expr {int($quota)}]
    lappend fractions [expr {$quota - int($quota)}]
  }
  set left [expr {$count - [tcl::mathop::+ {*}$sizes]}]
  foreach j [lrange [lsort -real -decreasing -indices $fractions] 0 [expr {$left - 1}]] {
    lset sizes $j [expr {[lindex $sizes $j] + 1}]
  }
  set i 0
  foreach k $lanes size $sizes {
    foreach item [lrange $row $i [expr {$i + $size - 1}]] {
      dict lappend chain_flops $k [lindex $item 1]
    }
    incr i $size
  }
}

# a column with fewer flops than its chains' share takes the north end of its western neighbour's lanes
# Where global placement leaves few flops in the row channels over column A, the column channel's single chain
# came out 25% short of the mean (913 flops against 1,220, run top-signoff-07). Those flops lead its chain, from
# north to south, and one long step then joins them to the column's own.
set target [expr {$scan_flops / $chains}]
for {set column 1} {$column < 3} {incr column} {
  set lanes [lindex $column_chains $column]
  set donors [lindex $column_chains [expr {$column - 1}]]
  if {[llength $lanes] == 0 || [llength $donors] == 0} {
    continue
  }
  set have [tcl::mathop::+ {*}[lmap k $lanes {llength [dict get $chain_flops $k]}]]
  set lack [expr {$target * [llength $lanes] - $have}]
  if {$lack <= 0.05 * $target * [llength $lanes]} {
    continue
  }
  set taken {}
  while {[llength $taken] < $lack} {
    set moved 0
    foreach k $donors {
      set flops [dict get $chain_flops $k]
      if {[llength $taken] < $lack && [llength $flops] > $target} {
        lappend taken [lindex $flops 0]
        dict set chain_flops $k [lrange $flops 1 end]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  set share [expr {([llength $taken] + [llength $lanes] - 1) / [llength $lanes]}]
  set i 0
  foreach k $lanes {
    dict set chain_flops $k [concat [lrange $taken $i [expr {$i + $share - 1}]] [dict get $chain_flops $k]]
    incr i $share
  }
  puts "column $column took [llength $taken] flops from the north end of column [expr {$column - 1}]"
}

# registers under one gate copy follow each other in a chain, so that a shift step seldom crosses between two
# branches of the clock tree and needs a hold buffer
dict for {k flops} $chain_flops {
  set groups [dict create]
  foreach flop $flops {
    set clock [[$flop findITerm CLK] getNet]
    set driver [[$clock getFirstOutput] getInst]
    set key [expr {[string match ICG* [[$driver getMaster] getName]] ? [$clock getName] : [$flop getName]}]
    dict lappend groups $key $flop
  }
  dict set chain_flops $k [concat {*}[dict values $groups]]
}

# the synchronizer's second stage follows its first, so the first stage feeds no other flop
set meta [$block findInst {u_reset_sync.meta$_DFF_P_}]
set sync_q [$block findInst {u_reset_sync.q$_DFF_P_}]
if {$meta eq "NULL" || $sync_q eq "NULL"} {
  error "the reset synchronizer's flops are not found under their synthesized names"
}
dict for {k flops} $chain_flops {
  dict set chain_flops $k [lsearch -all -inline -not -exact $flops $sync_q]
}
dict for {k flops} $chain_flops {
  set at [lsearch -exact $flops $meta]
  if {$at >= 0} {
    dict set chain_flops $k [linsert $flops [expr {$at + 1}] $sync_q]
  }
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# stitch
for {set k 0} {$k < $chains} {incr k} {
  set chain [dict get $chain_flops $k]
  set scan_in [[$block findBTerm "scan_in\[$k\]"] getNet]
  [[lindex $chain 0] findITerm SI] connect $scan_in
  for {set i 1} {$i < [llength $chain]} {incr i} {
    [[lindex $chain $i] findITerm SI] connect [output_net [lindex $chain [expr {$i - 1}]]]
  }

  # the port's tie-off buffer from synthesis now repeats the chain's last flop
  set scan_out [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
      set tie_net [[$port_buffer findITerm A] getNet]
      [$port_buffer findITerm A] connect [output_net [lindex $chain end]]
      if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  puts "chain $k: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

set stitched 0
dict for {k flops} $chain_flops {
  incr stitched [llength $flops]
}
if {$stitched != $scan_flops} {
  error "$stitched of $scan_flops scan flops stitched"
}

write_db $::env(OUT_DIR)/5_stitched.odb
