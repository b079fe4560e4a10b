# the whole chip in OpenSTA, the timer that sign-off runs, with every slice's netlist and parasitics in place
# one corner a session, as sign-off times it: with several corners loaded, the ports' reference register is
# chosen once for all of them (the flat run of the layout of commit 9195896, SS and FF in one session, read
# setup -25.4 ps and hold -29.0 ps where sign-off read -1.5 and -0.66 ps)
set corner $::env(FLAT_CORNER)
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design koeiachain_nhr

# parasitics, the kit's one extraction
read_spef $::env(FLAT_TOP_SPEF)
foreach slice [get_cells u_slice*] {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}
report_parasitic_annotation -report_unannotated

# port budgets count from the top's own registers, as in the top's own timing
# the helper that the constraints source would take the mean over the slices' registers too, so once it is sourced
# it is replaced by the reference pin that the top's session chose.
proc top_reference {args} {
  proc ::at_mean_arrival {clock} {
    set pin [get_pins [string map {[ \\[ ] \\]} $::env(FLAT_REFERENCE_$clock)]]
    puts "port budgets of $clock from [get_full_name $pin]"
    return [list -clock $clock -reference_pin $pin]
  }
}
trace add execution source leave top_reference
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
trace remove execution source leave top_reference
set_propagated_clock [all_clocks]

# the macros have typical views only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

foreach side {max min} {
  set base $::env(FLAT_OUT)/$::env(FLAT_MODE)_${corner}_${side}
  report_checks -path_delay $side -group_path_count 1 -format json > $base.json
  report_checks -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end > $base.end
  report_checks -path_delay $side -group_path_count 5 -digits 2 > $base.rpt
}
