set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

# one corner a session, the slices by their own view at the same corner
# with several corners loaded the fast view gets the slow clock-to-output, which hides hold misses above
# the platform's list of the corner's libraries, as sign-off reads them (the kit ships a second release of one
# fast library, which a pattern would also take)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEW_SLICE_LIB)

read_db $::env(VIEW_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# the kit has one set of extraction rules, which serves every corner; the wires as sign-off extracts them
# (OpenROAD's extractor), and a gate's inputs that carry one signal timed one by one, as sign-off's timer does
set views $::env(VIEW_DIR)
file mkdir $views
source $::env(PNR_TIMING_HOOKS)
timing_like_signoff
source [file join [file dirname [info script]] parasitics.tcl]
signoff_parasitics view_$corner
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name koeiachain_nhr_$corner $views/koeiachain_nhr_$corner.lib

# abstract, wires and netlist once, with the slow view
# the level above routes nothing over the top and feeds its grid from bumps, so every layer in use is blocked whole
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/koeiachain_nhr.lef
  file copy -force $::env(OUT_DIR)/view_$corner.spef $views/koeiachain_nhr.spef
  write_verilog $views/koeiachain_nhr.v
  write_sdc -map_hpins $views/koeiachain_nhr.sdc
}
