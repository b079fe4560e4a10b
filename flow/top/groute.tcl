source [file join [file dirname [info script]] libs.tcl]

read_db $::env(OUT_DIR)/6_placed.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}

# signals up to M7, the slices' M6 straps and the top's M7 straps take their share by themselves
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set reports $::env(OUT_DIR)/reports
file mkdir $reports
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/groute_setup.rpt

write_db $::env(OUT_DIR)/7_groute.odb
