source flow/slice/open.tcl

# clock tree
# strong SLVT buffers only: the top pays every ps of this tree's latency again as derated latency on its
# port paths. The tree's own sink clusters are kept, because smaller ones (32 sinks within 50 um) hung
# branches across the macro columns, which the router takes round the macros at over 200 ps a branch.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -no_inverters -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $::env(BUILD_DIR)/reports/cts_skew.rpt
report_clock_latency_of_macros $::env(BUILD_DIR)/reports/cts_macro_clocks.rpt

# repair
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

stage_report cts
write_db $::env(BUILD_DIR)/cts.odb
write_def $::env(BUILD_DIR)/cts.def
