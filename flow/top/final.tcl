source [file join [file dirname [info script]] libs.tcl]
# the final reports read the functional constraints as sign-off does
unset ::scan_setup_timed

read_db $::env(OUT_DIR)/10_fix.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set final $::env(OUT_DIR)/final
set reports $::env(OUT_DIR)/reports
file mkdir $final $reports

# fill: decaps first, then fillers, in the rows of the strips, channels and row gaps
filler_placement {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# checks on the routed top: antennas, the router's own rule check, wiring
require_none [check_antennas -report_file $reports/final_antennas.rpt] "antenna violations"
detailed_route -check_only -output_drc $reports/final_drc.rpt
require_none [router_violation_count $reports/final_drc.rpt] "router violations"
require_none [wiring_check] "wiring faults"

# the final wires as sign-off extracts them (OpenROAD's extractor on the DEF), which the SPEF below hands on to
# flat timing and the power runs; the layout tool's own extraction read the register trunks with about 5% less
# capacitance (run top-25)
source [file join [file dirname [info script]] parasitics.tcl]
signoff_parasitics final_extract
read_sdc $::env(TOP_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/final_hold.rpt
report_design_area

write_db $final/koeiachain_nhr.odb
write_def $final/koeiachain_nhr.def
write_verilog $final/koeiachain_nhr.v
file copy -force $::env(OUT_DIR)/final_extract.spef $final/koeiachain_nhr.spef
