source [file join [file dirname [info script]] libs.tcl]

read_db $::env(OUT_DIR)/3_pdn.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}

global_placement -timing_driven -density 0.6

write_db $::env(OUT_DIR)/4_global.odb
