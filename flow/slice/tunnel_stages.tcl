# tunnel word stages
# the tunnel words pass chain_tunnel, binding_tunnel and expansion_tunnel with no logic between them, from
# the tunnel macro in column 1 to the merge at the mouth of the east channel. The way runs down the west
# channel and east along the band; binding_tunnel is held to a box at a third of it and expansion_tunnel to
# one at two thirds, so that no hop crosses the slice alone.

# the words run east in the tallest macro-free band below the write band
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set band_bottom [$core yMin]
set band_top [$core yMin]
set free_from [$core yMin]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if {$low - $free_from > $band_top - $band_bottom} {
    set band_bottom $free_from
    set band_top $low
  }
  set free_from [expr {max($free_from, $high)}]
}
set band_middle [expr {($band_bottom + $band_top) / 2}]

set tunnel [[$block findInst u_tunnel.u_macro] getBBox]
set start_x [expr {([$core xMin] + [$tunnel xMin]) / 2}]
set start_y [expr {([$tunnel yMin] + [$tunnel yMax]) / 2}]
set end_x [$core xMin]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set end_x [expr {max($end_x, ([$box xMin] + [$box xMax]) / 2)}]
}
set drop [expr {$start_y - $band_middle}]
set way [expr {$drop + $end_x - $start_x}]

# each box holds its registers at half density
foreach {stage pattern share} {
  binding_tunnel u_expansion_level.binding_tunnel* 1
  expansion_tunnel u_merge_control.expansion_tunnel* 2
} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  if {![llength $members]} {
    error "tunnel stages: no cell matches $pattern"
  }
  set height [expr {min(sqrt($area), ($band_top - $band_bottom) / 2)}]
  set width [expr {2.0 * $area / $height}]

  set along [expr {$way * $share / 3.0}]
  if {$along <= $drop} {
    set x $start_x
    set y [expr {$start_y - $along}]
  } else {
    set x [expr {$start_x + $along - $drop}]
    set y $band_middle
  }
  set x0 [expr {round(max([$core xMin], min($x - $width / 2, [$core xMax] - $width)))}]
  set y0 [expr {round(max($band_bottom, min($y - $height / 2, $band_top - $height)))}]
  set x1 [expr {round($x0 + $width)}]
  set y1 [expr {round($y0 + $height)}]

  set region [odb::dbRegion_create $block $stage]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $stage]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "tunnel stages: %s, %d cells in (%.1f %.1f) - (%.1f %.1f) um" $stage [llength $members] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
