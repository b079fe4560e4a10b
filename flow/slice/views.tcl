source flow/slice/open.tcl

# one corner a session, so that each view carries its own corner's clock-to-output
set views $::env(BUILD_DIR)/views
file mkdir $views
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $views/$::env(DESIGN)_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef $views/$::env(DESIGN).raw.lef
  # the abstract takes the routed shapes in its edge bands from the DEF of the same layout
  puts [exec python3 flow/slice/abstract.py $views/$::env(DESIGN).raw.lef $views/$::env(DESIGN).lef \
    $::env(BUILD_DIR)/final/$::env(DESIGN).def $::env(TECH_LEF)]
  write_spef $views/$::env(DESIGN).spef
  write_verilog $views/$::env(DESIGN).v
  write_sdc -map_hpins $views/$::env(DESIGN).sdc
}
