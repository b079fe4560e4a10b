source flow/slice/open.tcl
source flow/slice/channel_regions.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source flow/slice/tunnel_stages.tcl

# global placement
keep_in_channels $block
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# the channel density caps steer global placement only; the legalizer would take them as hard blockages
# and fault the taps under them
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source flow/slice/scan_stitch.tcl
global_connect

# port buffers
# every input gets a buffer of its own before repair, which leaves these in place; otherwise a port such
# as wr_valid can end up driving a gate directly
buffer_ports -inputs

# repair
# scan_en is held constant by case analysis, and the timer then reads its net's slew far too low, so the
# case is lifted while repair builds the net's buffer tree
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -case_ports
set_case_analysis 0 [get_ports scan_en]
keep_in_channels $block
detailed_placement

# the regions steer placement only. Once the cells are legal they are dropped, so that every later repair,
# hold or clock buffer stays where it is put; the legalizer moves a cell out of any region it has not
# joined, and repair buffers in the channels were moved up to 60 um.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

repair_timing -setup
detailed_placement
check_placement

# keep-outs
# a hard halo of the macro halo setting on every side of each macro, which the DEF carries and every later
# legalization (clock tree, repair, the routed repair) honours. The floorplan cuts the rows back by the same
# width, so the halos hold no cell; they are set here and not in the floorplan because the global placer
# takes a halo as part of the macro, and the placement it then finds leaves the detailed route with
# violations at the channel mouths (runs slice-21 and slice-23)
set keepout [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $keepout $keepout $keepout $keepout
  }
}
check_placement

stage_report place
write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
