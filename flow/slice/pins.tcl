set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# the bands and the write band above the columns reach the west edge; the east column leaves a pocket
# below it for the outputs. Lookups enter below the upper row, in the band between the rows where there
# is one.
set band_top $die_top
set pocket_top $die_top
foreach inst $macros {
  set box [$inst getBBox]
  set band_top [expr {min($band_top, [$box yMin] / double($dbu) - $::env(MACRO_HALO))}]
  if {[$box xMax] >= [$core xMax] - $dbu} {
    set pocket_top [expr {min($pocket_top, [$box yMin] / double($dbu) - $::env(MACRO_HALO))}]
  }
}
if {$row_gap > 1.0} {
  set band_top [expr {$upper_bottom - $::env(MACRO_HALO)}]
}
# the 141 write pins take 8 um of the edge at two tracks apart, so under a lower write band they reach
# down beside the tunnel along the west channel
set write_bottom [expr {min($column_top + $::env(MACRO_HALO), $die_top - 8.0)}]

# clock at mid height of the west edge
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$die_top / 2}]] -force_to_die_boundary

# writes enter the write band, lookups and control the band below the columns
set writes [lmap port [get_ports {wr_*}] { get_name $port }]
set lookups [lmap port [get_ports {rst_n scan_en act_next req_* scan_in*}] { get_name $port }]
set outputs [lmap port [get_ports {res_* scan_out*}] { get_name $port }]
set_io_pin_constraint -pin_names $writes -region [format "left:%.3f-%.3f" $write_bottom $die_top]
set_io_pin_constraint -pin_names $lookups -region [format "left:0-%.3f" $band_top]
set_io_pin_constraint -pin_names $outputs -region [format "right:0-%.3f" $pocket_top]
place_pins -hor_layers {M2 M4} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks
