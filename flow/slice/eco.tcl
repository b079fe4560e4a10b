source flow/slice/open.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# repair on extracted wires: each round is routed and extracted again, and a round that leaves timing
# worse is taken back. The setup margin covers the difference between the flow's own extraction and
# reference edge and sign-off's, which read 10 ps apart on the input paths (run slice-signoff-06).
set extraction "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"

# the port budgets refer to the register nearest the mean clock arrival, which is chosen when the
# constraints are read: read them again on extracted wires, so that the choice is sign-off's (read on
# estimated wires it fell 12.6 ps before sign-off's and hid a 9 ps setup miss at the inputs)
extract_parasitics -for_timing {*}$extraction
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
stage_report eco_before_repair
routed_timing_repair $extraction $::env(ECO_SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(ECO_ROUNDS) \
  "-bottom_routing_layer M2 -top_routing_layer M5 -droute_time_limit $::env(ROUTE_TIME_LIMIT)"
if {[wiring_check] != 0} {
  error "ECO: the wiring has faults"
}

extract_parasitics -for_timing {*}$extraction
stage_report eco
write_db $::env(BUILD_DIR)/eco.odb
write_def $::env(BUILD_DIR)/eco.def
