source [file join [file dirname [info script]] libs.tcl]

read_db $::env(OUT_DIR)/9_skew.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

# repair on extracted wires, each round routed and extracted again
# The port budgets count from the register nearest the mean arrival on extracted wires, as in sign-off. Read before
# extraction, the constraints named another register, and the flow read the ports about 20 ps better than sign-off
# (run top-23).
set extraction "-ext_model_file $platform/rcx_patterns.rules"
extract_parasitics -for_timing {*}$extraction
read_sdc $::env(TOP_SDC)
# setup first, with no hold work: where the hold buffers found no room the whole round was undone, its setup
# repair with it (run top-24: every round of both calls undone, setup left at -137 ps)
routed_timing_repair $extraction 0 -1000 $::env(ECO_ROUNDS) "-droute_end_iter $::env(ROUTE_ITERATIONS)"

# hold rounds judged on hold and limits alone
# The repair above undoes a round that loses total setup slack, even one that mends every hold miss and keeps
# the worst setup slack (run top-20: hold -36 to +0.2 ps, setup WNS unchanged, total 3% worse). Aimed at a setup
# slack far below the worst miss, no setup end counts as failing, so these rounds are kept for what they do to
# hold and limits; setup is still repaired where a round breaks it.
# None by default: the fix stage mends hold on sign-off's parasitics with a few cells at each miss, where these
# rounds' thousands of buffers at a 5 ps margin filled the strips' rows, and the fix stage's cells then found no
# room (run top-27: 4,578 sites short)
if {$::env(ECO_HOLD_ROUNDS) > 0} {
  routed_timing_repair $extraction $::env(ECO_HOLD_SETUP_FLOOR) 5 $::env(ECO_HOLD_ROUNDS) \
    "-droute_end_iter $::env(ROUTE_ITERATIONS)"
}
require_none [wiring_check] "wiring faults after the ECO"

set reports $::env(OUT_DIR)/reports
extract_parasitics -for_timing {*}$extraction
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/eco_electrical.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/eco_hold.rpt

write_db $::env(OUT_DIR)/10_eco.odb
write_def $::env(OUT_DIR)/10_eco.def
