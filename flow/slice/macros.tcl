# macro columns
# seven columns hang below the write band; each 256x128 macro has a 256x64 macro below it but the last.
# Pins face west on R0 and east on MY, so the pin edges of columns 2 and 3, 4 and 5, 6 and 7 share a
# channel and column 1 faces the channel along the west edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc macros_matching {macros patterns} {
  set found {}
  foreach pattern $patterns {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# west to east in data-flow order. A lookup reads one list pair, so the two low macros share a channel and
# so do the two high ones: the pair mux and the list register then sit in the channel, and 128 bits leave it
# in place of 256. The tunnel and NHG banks face the inputs, the adjacency banks and the expansion macros
# stand nearest the merge and the outputs.
set upper [macros_matching $macros {u_tunnel.* u_list_pair*_low.* u_list_pair*_high.* u_exp_low.* u_exp_high.*}]
set lower [macros_matching $macros {u_nhg_bank*.* u_adj_bank*.*}]
if {[llength $upper] != 7 || [llength $lower] != 6 || [llength $macros] != 13} {
  error "macros: expected 7 upper and 6 lower of 13, found [llength $upper] and [llength $lower] of [llength $macros]"
}

# macro origins on the M4 track step, so that their pins meet tracks
# the lower macro of a column stands at least two tracks below the upper one: abutted, their M4 shapes at
# the pin edge broke the M4 spacing at every channel, which the router cannot mend
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set column_top [expr {[$core yMax] / double($dbu) - $write_band}]
set x [expr {$core_left + [lindex $channels 0]}]
for {set column 0} {$column < 7} {incr column} {
  set orient [expr {$column % 2 ? "MY" : "R0"}]
  set top_inst [lindex $upper $column]
  set top_height [expr {[[$top_inst getMaster] getHeight] / double($dbu)}]
  set y [expr {floor(($column_top - $top_height) / $track) * $track}]
  place_macro -macro_name [$top_inst getName] -location [list $x $y] -orientation $orient -exact
  if {$column < 6} {
    set bottom_inst [lindex $lower $column]
    set bottom_height [expr {[[$bottom_inst getMaster] getHeight] / double($dbu)}]
    place_macro -macro_name [$bottom_inst getName] -location [list $x [expr {$y - $row_gap - $bottom_height}]] \
      -orientation $orient -exact
  }
  set x [expr {$x + $column_width}]
  if {$column % 2 == 1} {
    set x [expr {$x + [lindex $channels [expr {($column + 1) / 2}]]}]
  }
}

# FIRM is written to DEF as FIXED
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# channels
# each channel holds the registers and muxes of the macros that face it; a density cap keeps other logic
# in the bands, where it does not load the pin escapes. With a band between the rows a channel is cut in
# two at the band, so that the band stays open to every net that crosses the slice.
set upper_bottom [expr {$column_top - 84.0}]
set column_bottom [expr {$upper_bottom - $row_gap - 42.0}]
if {$row_gap > 1.0} {
  set spans [list [list $upper_bottom $column_top] [list $column_bottom [expr {$upper_bottom - $row_gap}]]]
} else {
  set spans [list [list $column_bottom $column_top]]
}
set channel_left $core_left
foreach channel $channels {
  foreach span $spans {
    create_blockage -region [list $channel_left [lindex $span 0] [expr {$channel_left + $channel}] [lindex $span 1]] \
      -max_density $::env(CHANNEL_DENSITY)
  }
  set channel_left [expr {$channel_left + $channel + 2 * $column_width}]
}
