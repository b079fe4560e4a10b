source [file join [file dirname [info script]] libs.tcl]

read_db $::env(OUT_DIR)/8_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}

# signals and clocks up to M7; M8 and M9 carry the grid alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set reports $::env(OUT_DIR)/reports
file mkdir $reports
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)
require_none [wiring_check] "wiring faults after routing"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(TOP_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/route_hold.rpt

write_db $::env(OUT_DIR)/9_route.odb
write_def $::env(OUT_DIR)/9_route.def
