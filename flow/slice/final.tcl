source flow/slice/open.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set final $::env(BUILD_DIR)/final
file mkdir $final

# fill
# each threshold's rows take fill of their own implant
filler_placement {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# checks
require_none [check_antennas -report_file $::env(BUILD_DIR)/reports/final_antennas.rpt] "antenna violations"
detailed_route -check_only -output_drc $::env(BUILD_DIR)/reports/final_drc.rpt
require_none [router_violation_count $::env(BUILD_DIR)/reports/final_drc.rpt] "router violations"
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
stage_report final

write_db $final/$::env(DESIGN).odb
write_def $final/$::env(DESIGN).def
write_verilog $final/$::env(DESIGN).v
