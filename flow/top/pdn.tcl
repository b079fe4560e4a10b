source [file join [file dirname [info script]] libs.tcl]

read_db $::env(OUT_DIR)/2_scan.odb

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 pairs over the slice middles
# M7 runs in pairs of one VDD and one VSS strap. The sign-off analysis takes the current of each slice supply
# pin at the pin's middle, so a pair stands over the middle of every slice, and the pitch is stretched from its
# setting until the pairs meet the middles of both slice columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middles {}
foreach slice [get_cells u_slice*] {
  set box [[$block findInst [get_full_name $slice]] getBBox]
  lappend middles [expr {([$box xMin] + [$box xMax]) / 2}]
}
set middles [lsort -unique -integer $middles]
set span [expr {[lindex $middles end] - [lindex $middles 0]}]
set m7_width 0.544
set m7_gap $::env(GRID_M7_GAP)
set m7_pitch [expr {round($::env(GRID_M7_PITCH) * $dbu)}]
if {$span > 0} {
  set m7_pitch [expr {round(double($span) / max(1, round(double($span) / $m7_pitch)))}]
}
set pair_half [expr {round(($m7_width + $m7_gap) * $dbu / 2)}]
set m7_offset [expr {([lindex $middles 0] - [[$block getCoreArea] xMin] - $pair_half) % $m7_pitch}]
puts [format "M7 pairs every %.3f um, first strap at %.3f um from the core edge" \
  [expr {$m7_pitch / double($dbu)}] [expr {$m7_offset / double($dbu)}]]

# M5 pairs in the column channel
# In the strips and channels the rails reach M6 only through the M5 straps, so the M5 pattern is shifted until
# the column channel holds two pairs, half a pitch either side of its middle. The east strip, about 30 pitches
# further east, then holds two pairs as well.
set column_a_east 0
set column_b_west [[$block getDieArea] xMax]
foreach slice [get_cells u_slice*] {
  set box [[$block findInst [get_full_name $slice]] getBBox]
  if {[$box xMin] + [$box xMax] < [lindex $middles 0] + [lindex $middles end]} {
    set column_a_east [expr {max($column_a_east, [$box xMax])}]
  } else {
    set column_b_west [expr {min($column_b_west, [$box xMin])}]
  }
}
set m5_width 0.12
set m5_gap 0.072
set m5_pitch [expr {round($::env(GRID_M5_PITCH) * $dbu)}]
set channel_middle [expr {($column_a_east + $column_b_west) / 2}]
set m5_offset [expr {($channel_middle - $m5_pitch / 2 - [[$block getCoreArea] xMin] \
  - round(($m5_width + $m5_gap) * $dbu / 2)) % $m5_pitch}]

# core grid
# M9 and M8 form one mesh of both nets over the whole die, so that every bump spreads its current in both
# directions. Their straps are as wide as the kit allows, and straps over 1 um wide must stand 1 um apart.
# M7 lands on the slices' M6 supply pins and on the top's own M6 straps.
set upper_pitch $::env(GRID_UPPER_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_gap -pitch [expr {$m5_pitch / double($dbu)}] \
  -offset [expr {$m5_offset / double($dbu)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_gap -pitch [expr {$m7_pitch / double($dbu)}] \
  -offset [expr {$m7_offset / double($dbu)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing [expr {$upper_pitch / 2 - 2.0}] -pitch $upper_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$upper_pitch / 2 - 2.0}] -pitch $upper_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices take M7 on their M6 supply pins
define_pdn_grid -name slice -macro -cells nhr_slice -voltage_domains CORE -halo 0.5
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# the top's M6 straps stop at the slices, whose own M6 straps are their supply pins
# pdngen cuts straps at obstructions, so M6 is blocked over each slice while it runs, and freed again for the
# top's signals.
set m6 [[[ord::get_db] getTech] findLayer M6]
set m6_blocks {}
foreach slice [get_cells u_slice*] {
  set box [[$block findInst [get_full_name $slice]] getBBox]
  lappend m6_blocks [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen

foreach obstruction $m6_blocks {
  odb::dbObstruction_destroy $obstruction
}

# bump pads
# The bump array is centred on the die, and VDD and VSS alternate along its rows and columns. Each pad
# becomes a pin over the M9 straps of its net beneath it, in place of the whole straps, so that the grid is
# fed where the bumps land.
set die [$block getDieArea]
set bump_pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set half_pad [expr {round($::env(BUMP_PAD) * $dbu / 2)}]
set columns [expr {[$die dx] / $bump_pitch + 1}]
set rows [expr {[$die dy] / $bump_pitch + 1}]
set first_x [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $bump_pitch) / 2}]
set m9 [[[ord::get_db] getTech] findLayer M9]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps($name) {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps($name) $box
      }
    }
  }
  set terminal($name) [lindex [$net getBTerms] 0]
  foreach pin [$terminal($name) getBPins] {
    odb::dbBPin_destroy $pin
  }
}

for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set pin [odb::dbBPin_create $terminal($name)]
    foreach box $straps($name) {
      set x0 [expr {max([$box xMin], $x - $half_pad)}]
      set x1 [expr {min([$box xMax], $x + $half_pad)}]
      set y0 [expr {max([$box yMin], $y - $half_pad)}]
      set y1 [expr {min([$box yMax], $y + $half_pad)}]
      if {$x0 < $x1 && $y0 < $y1} {
        odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
      }
    }
    if {[llength [$pin getBoxes]] == 0} {
      error "no $name strap under the bump at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
    }
    $pin setPlacementStatus FIRM
  }
}
puts "bumps: $columns columns, $rows rows, [llength [$terminal(VDD) getBPins]] VDD and [llength [$terminal(VSS) getBPins]] VSS"

write_db $::env(OUT_DIR)/3_pdn.odb
