source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] fences.tcl]

read_db $::env(OUT_DIR)/5_stitched.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}

# port buffers and electrical repair
# buffer_ports passes over clock inputs and inputs held by case analysis, so both clock pins get their buffer
# by hand; the clock tree stage builds no tree on the port side of the clock mux. scan_en is held too, and
# the timer then reads its net's slew far too low, so the case is lifted while repair builds its tree.
estimate_parasitics -placement
buffer_ports
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {port cell} {clk BUFx16f_ASAP7_75t_R scan_clk BUFx4_ASAP7_75t_R} {
  set pin_box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  insert_buffer -buffer_cell $cell -net [get_nets $port] \
    -load_pins [get_pins -of_objects [get_nets $port] -filter "direction == input"] \
    -location [list [expr {[$pin_box xMax] / double($dbu) + 1.0}] [expr {[$pin_box yMin] / double($dbu)}]] \
    -buffer_name input_$port -net_name input_$port
}

# wires of up to 250 um stay whole: the results of column A cross a column B slice in one span of 155 um, and a
# repeater halfway could only stand in a row channel or the south strip, which then overflowed at global route
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -max_wire_length 250
set_case_analysis 0 [get_ports scan_en]
join_fences

# legal placement and setup repair
detailed_placement

# the scan outputs of the middle slice rows are out of reach of their 330 ps budget in the functional mode, so the
# repair is told to close every other end rather than give up at the worst one
set_opt_config -close_reachable 1
estimate_parasitics -placement
repair_timing -setup
join_fences
detailed_placement

# strong drivers over the slices
# a wire over a slice has no room for a repeater on its way, and repair left small buffers driving such spans of
# 150 um and more at 110 to 140 ps; every buffer whose net spans over 80 um becomes the strongest one.
set block [ord::get_db_block]
proc upsize_long_drivers {} {
  global block
  set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
  set upsized 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUFx([0-9]+)} [[$inst getMaster] getName] -> drive] || $drive >= 12} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > 80 * [$block getDbUnitsPerMicron]} {
      $inst swapMaster $strong
      incr upsized
    }
  }
  puts "long-wire drivers upsized: $upsized"
}
upsize_long_drivers

# joining and upsizing moved and changed cells, so the paths are repaired once more, without undoing the upsizing,
# and the buffers that this repair adds are upsized in turn
estimate_parasitics -placement
repair_timing -setup -skip_size_down
upsize_long_drivers
join_fences
detailed_placement
check_placement

# placed timing
estimate_parasitics -placement
set reports $::env(OUT_DIR)/reports
file mkdir $reports
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt

write_db $::env(OUT_DIR)/6_placed.odb
write_def $::env(OUT_DIR)/6_placed.def
