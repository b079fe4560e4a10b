source [file join [file dirname [info script]] libs.tcl]

read_verilog $::env(TOP_NETLIST)
link_design koeiachain_nhr
read_sdc $::env(TOP_SDC)

# outline from the slice abstract
set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster nhr_slice]
set slice_w [ord::dbu_to_microns [$slice_master getWidth]]
set slice_h [ord::dbu_to_microns [$slice_master getHeight]]
set site_w 0.054
set row_h 0.270

proc members {patterns} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc fence {name x0 y0 x1 y1 insts} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "fence %s: %d cells in %.1f x %.1f um" $name [llength $insts] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# the die is twice as tall as wide; the west strip takes up what the slice rows leave, within 15 to 25 um, and
# where a tall slice leaves less than that the row channels narrow from 8 um towards 4 um
set column_channel 10.0
set east_strip 8.0
set row_channel 8.0
set least_edge_strip 2.0
set die_h [expr {4 * $slice_h + 3 * $row_channel + 2 * $least_edge_strip}]
set die_w [expr {ceil($die_h / 2 / $site_w / 2) * 2 * $site_w}]
set west_strip [expr {$die_w - 2 * $slice_w - $column_channel - $east_strip}]
if {$west_strip < 15.0 || $west_strip > 25.0} {
  set west_strip [expr {min(25.0, max(15.0, $west_strip))}]
  set die_w [expr {floor(($west_strip + 2 * $slice_w + $column_channel + $east_strip) / $site_w / 2) * 2 * $site_w}]
  set west_strip [expr {$die_w - 2 * $slice_w - $column_channel - $east_strip}]
}
set die_h [expr {2 * $die_w}]
set row_channel [expr {min($row_channel, ($die_h - 4 * $slice_h - 2 * $least_edge_strip) / 3)}]
if {$row_channel < 4.0} {
  error "slices of $slice_w x $slice_h um leave row channels of $row_channel um in a 1:2 die"
}
set edge_strip [expr {($die_h - 4 * $slice_h - 3 * $row_channel) / 2}]
puts [format "outline %.3f x %.3f um, slice %.3f x %.3f um, west strip %.2f um, row channels %.2f um, north and south strips %.2f um" \
  $die_w $die_h $slice_w $slice_h $west_strip $row_channel $edge_strip]

# rows stop one site short of the die, so pins and end caps have room
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $site_w $row_h [expr {$die_w - $site_w}] [expr {$die_h - $row_h}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# slices, column A 0 to 3 and column B 4 to 7, north to south
set column_x [list $west_strip [expr {$west_strip + $slice_w + $column_channel}]]
foreach slice [get_cells u_slice*] {
  set name [get_full_name $slice]
  regexp {u_slice(\d+)} $name -> s
  set x [lindex $column_x [expr {$s / 4}]]
  set row [expr {$s % 4}]
  set y [expr {$die_h - $edge_strip - ($row + 1) * $slice_h - $row * $row_channel}]
  set x [expr {round($x / $site_w) * $site_w}]
  set y [expr {round($y / $row_h) * $row_h}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set box [[$block findInst $name] getBBox]
  dict set slice_box $s [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# keep-out ring around each slice: the tap halo across, one row above and below
# hard placement blockages, which global and detailed placement both keep clear
set dbu [$block getDbUnitsPerMicron]
set keepout_x 1.08
set keepout_y 0.27
dict for {s box} $slice_box {
  lassign $box x0 y0 x1 y1
  foreach {bx0 by0 bx1 by1} [list \
      [expr {$x0 - $keepout_x}] $y0 $x0 $y1 \
      $x1 $y0 [expr {$x1 + $keepout_x}] $y1 \
      [expr {$x0 - $keepout_x}] [expr {$y0 - $keepout_y}] [expr {$x1 + $keepout_x}] $y0 \
      [expr {$x0 - $keepout_x}] $y1 [expr {$x1 + $keepout_x}] [expr {$y1 + $keepout_y}]] {
    odb::dbBlockage_create $block [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
      [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
  }
}

# no rows in the row channels and edge strips under column B, nor in its keep-out ring
# column A's results cross column B there, and a repeater halfway could only stand in these 2 to 8 um rows,
# which then overflowed at global route; the crossings are driven from the column channel instead.
set column_b [dict get $slice_box 4]
set cut_x0 [expr {round(([lindex $column_b 0] - $keepout_x) * $dbu)}]
set cut_x1 [expr {round(([lindex $column_b 2] + $keepout_x) * $dbu)}]
foreach row [$block getRows] {
  set site [$row getSite]
  set step [$site getWidth]
  set box [$row getBBox]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL [expr {($cut_x0 - $x0) / $step}] $step
  set east [expr {$cut_x1 + ($step - ($cut_x1 - $x0) % $step) % $step}]
  odb::dbRow_create $block ${name}_east $site $east $y $orient HORIZONTAL [expr {($x1 - $east) / $step}] $step
}

# register fences
# a fence keeps every other cell out, so the transport fences are narrow bands along the slice's west edge
set halo 1.08
set east_x0 [expr {$die_w - $east_strip + $halo}]
set east_x1 [expr {$die_w - $site_w}]

# transport registers at half density once they are scan flops (a quarter more area), at least 2 um wide
foreach s [dict keys $slice_box] {
  lassign [dict get $slice_box $s] x0 y0 x1 y1
  set insts [members [list u_transport$s.*]]
  set width [expr {max(2.0, 1.25 * [cell_area $insts] / 0.5 / ($y1 - $y0))}]
  set width [expr {ceil($width / $site_w) * $site_w}]
  set edge [expr {$x0 - $halo}]
  fence transport$s [expr {$edge - $width}] $y0 $edge $y1 $insts
}

# result port registers of both slices of a row in the east strip beside that row
foreach s {0 1 2 3} {
  lassign [dict get $slice_box $s] x0 y0 x1 y1
  fence result_row$s $east_x0 $y0 $east_x1 $y1 [members [list u_result_port$s.* u_result_port[expr {$s + 4}].*]]
}

# logic that only a fence's cells, slices and ports touch joins that fence. Synthesis builds some of it at the top
# level without a module name, such as the inverter behind each QN pin, which would otherwise be kept out of the
# strip that its register stands in.
set absorbed 0
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set home ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
        continue
      }
      set region [$neighbour getRegion]
      if {$region eq "NULL" || ($home ne "" && $region ne $home)} {
        set home none
        break
      }
      set home $region
    }
    if {$home eq "none"} {
      break
    }
  }
  if {$home ne "" && $home ne "none"} {
    $home addInst $inst
    incr absorbed
  }
}

# a gate that drives only output ports joins the fence of a register that feeds it, so it stands by its pin
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set to_ports 1
  set home ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] == 0 || [llength [$net getITerms]] > 1} {
        set to_ports 0
      }
    } else {
      set source [$net getFirstOutput]
      if {$source ne "NULL" && [[$source getInst] getRegion] ne "NULL"} {
        set home [[$source getInst] getRegion]
      }
    }
  }
  if {$to_ports && $home ne ""} {
    $home addInst $inst
    incr absorbed
  }
}
puts "absorbed $absorbed cells into fences"

# pins
proc pins_along {names layer start step edge} {
  global die_w die_h
  set at $start
  foreach name $names {
    switch $edge {
      west {set location [list 0.1 $at]}
      east {set location [list [expr {$die_w - 0.1}] $at]}
      north {set location [list $at [expr {$die_h - 0.1}]]}
      south {set location [list $at 0.1]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# clock, scan clock and reset at mid-height of the west edge
set mid [expr {$die_h / 2}]
pins_along {rst_n clk scan_clk} M4 [expr {$mid - 1.0}] 1.0 west

# ingress ports on either side of the clocks, port 0 nearest the centre
set ingress_pitch 0.096
for {set p 0} {$p < 16} {incr p} {
  set names [concat [list "ing_valid\[$p\]" "ing_ready\[$p\]"] [bus ing_desc [expr {96 * $p}] [expr {96 * $p + 95}]]]
  set span [expr {[llength $names] * $ingress_pitch}]
  if {$p < 8} {
    pins_along $names M4 [expr {$mid + 3.0 + $p * $span}] $ingress_pitch west
  } else {
    pins_along $names M4 [expr {$mid - 3.0 - ($p - 7) * $span}] $ingress_pitch west
  }
}

# results beside their slice row, column B's group low where its outputs leave the slice
set result_pitch 0.096
set result_width [expr {32 * 16 + 104}]
foreach s [dict keys $slice_box] {
  lassign [dict get $slice_box $s] x0 y0 x1 y1
  set names [concat [list "res_valid\[$s\]"] [bus res_data [expr {$result_width * $s}] [expr {$result_width * $s + $result_width - 1}]]]
  set start [expr {$s < 4 ? $y0 + 80.0 : $y0 + 2.0}]
  pins_along $names M4 $start $result_pitch east
}

# test pins on the north and south edges above the strip or channel that their chain starts or ends in
# the top's chains 0 to 2 run down the west strip, 3 down the column channel and 4 to 7 down the east strip, so
# each chain starts at the north edge and ends at the south edge. The slices of the north half take their scan
# pins on the north edge, those of the south half on the south edge. The pins are on M3, which the grid leaves
# free (on M5 the channel's strap ran beside them), at the layer's own width, the only one its width table allows.
proc slice_bus {name slices} {
  set bits {}
  foreach s $slices {
    set bits [concat $bits [bus $name [expr {8 + 4 * $s}] [expr {11 + 4 * $s}]]]
  }
  return $bits
}

set test_pitch 0.384
set channel_x [expr {$west_strip + $slice_w + 1.0}]
set east_x [expr {$die_w - $east_strip + 0.5}]
pins_along [concat {scan_mode scan_en} [bus scan_in 0 2] [slice_bus scan_in {0 1}]] M3 2.0 $test_pitch north
pins_along [concat [bus scan_in 3 3] [slice_bus scan_in {4 5}] [slice_bus scan_out {0 1}]] M3 $channel_x $test_pitch north
pins_along [concat [bus scan_in 4 7] [slice_bus scan_out {4 5}]] M3 $east_x $test_pitch north
pins_along [concat [bus scan_out 0 2] [slice_bus scan_in {2 3}]] M3 2.0 $test_pitch south
pins_along [concat [bus scan_out 3 3] [slice_bus scan_in {6 7}] [slice_bus scan_out {2 3}]] M3 $channel_x $test_pitch south
pins_along [concat [bus scan_out 4 7] [slice_bus scan_out {6 7}]] M3 $east_x $test_pitch south

write_db $::env(OUT_DIR)/1_floorplan.odb
