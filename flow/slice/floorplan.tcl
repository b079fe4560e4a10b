source flow/slice/open.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# core size
# the channels, the bands and the write band above the columns are set by what must escape the macro pins
# and cross the partition on M2 and M4; the band below grows beyond that when the cells need more room at
# the target utilization, counted over the core less the macro footprints
set column_width 16.72
set track 0.048
set row_gap [expr {max(2 * $track, ceil($::env(MIDDLE_BAND_HEIGHT) / $track) * $track)}]
set column_height [expr {84.0 + $row_gap + 42.0}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFF[HL]QNx[123]_} [$master getName]]} {
    incr flop_count
  }
}

# the scan twin of each flop is 0.0729 um2 larger; taps and the growth through placement come on top
set scan_area [expr {$flop_count * 0.0729}]
set planned_area [expr {($cell_area + $scan_area) * (1.0 + $::env(TAP_SHARE)) * $::env(PLACE_GROWTH)}]
set free_area [expr {$planned_area / ($::env(CORE_UTIL) / 100.0)}]

set site_width 0.054
set row_height 0.27
set channels [lmap width $::env(CHANNEL_WIDTHS) { expr {round($width / $site_width) * $site_width} }]
set write_band $::env(WRITE_BAND_HEIGHT)
set core_width [expr {ceil((7 * $column_width + [tcl::mathop::+ {*}$channels]) / $site_width) * $site_width}]
set least_height [expr {$write_band + $column_height + $::env(BAND_HEIGHT)}]
set area_height [expr {($free_area + $macro_area) / $core_width}]
set core_height [expr {ceil(max($least_height, $area_height) / (2 * $row_height)) * 2 * $row_height}]
set margin $::env(CORE_MARGIN)
puts [format "floorplan: cells %.1f um2 (%d flops), planned %.1f um2, macros %.1f um2" \
  $cell_area $flop_count $planned_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.3f from pins and buses, %.3f from area at %s%%), channels %s um, rows %.3f um apart" \
  $core_width $core_height $least_height $area_height $::env(CORE_UTIL) $channels $row_gap]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source flow/slice/macros.tcl
source flow/slice/pins.tcl

# taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source flow/slice/pdn.tcl
source flow/slice/scan_swap.tcl

stage_report floorplan
write_db $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
