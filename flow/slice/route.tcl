source flow/slice/open.tcl

# global route and repair on its wires
# the overflow left is mostly single tracks over macros, which the detailed router settles or reports
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $::env(BUILD_DIR)/reports/route_congestion.rpt
estimate_parasitics -global_routing
stage_report groute_before_repair
global_route -start_incremental

# scan_en as a free net for repair
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_report groute
write_db $::env(BUILD_DIR)/groute.odb

# detailed route
detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# the port budgets' reference register is chosen when the constraints are read: choose it again on
# extracted wires, as sign-off does
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
stage_report route_before_sizing

# sizing on extracted wires
# cells are only resized, so the router has just their pins to route again
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
stage_report route
write_db $::env(BUILD_DIR)/route.odb
write_def $::env(BUILD_DIR)/route.def
