# core clock
create_clock -name clk -period 666.7 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls held in functional mode
# scan_mode selects clk at the clock mux, and scan_en closes every scan path and opens every clock gate to its
# enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low while scan is off; the clock mux is built from and-or gates whose consensus term would
# otherwise let it gate clk.
set_case_analysis 0 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress ports
set ingress_inputs [get_ports {ing_valid[*] ing_desc[*]}]
set_input_delay {*}$outside -max 300 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 300 [get_ports {ing_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ing_ready[*]}]

# result ports
set result_outputs [get_ports {res_valid[*] res_data[*]}]
set_output_delay {*}$outside -max 330 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# test ports, timed as functional ports while scan is off
set test_inputs [get_ports {scan_in[*] scan_mode scan_en}]
set_input_delay {*}$outside -max 300 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 330 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# Setup from the scan inputs into the scan flops' SI pins is false in this mode: scan_en is held at 0 above, so
# every scan flop takes its D pin and a scan input reaches no register's state through SI. Shift mode times these
# paths against scan_clk with the shift budgets, and their hold stays checked here as at every clocked port.
# scripts/check_scan_deselect.py proves on the layout that SE is at 0 in this mode at every SI pin that a scan
# input reaches. The scan flops exist only after the layout's scan swap, hence the first condition. The layout's
# stages up to the ECO set ::scan_setup_timed and time these paths as well, a stricter reading: the placement and
# the clock tree then do not move with the exception (dropped from placement on, it left the routed top at
# -108.6 ps where it had been -43.9 ps, run top-31), and the fix stage, which pads hold, and sign-off drop it.
set scan_si_pins [get_pins -quiet */SI]
if {[llength $scan_si_pins] > 0 && ![info exists ::scan_setup_timed]} {
  set_false_path -setup -from [get_ports {scan_in[*]}] -to $scan_si_pins
}

# asynchronous reset
# rst_n is asynchronous and enters only the two-flop synchronizer, so it gets no input delay. The bound keeps
# its wire short, and hold has no meaning on it.
set_max_delay 333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
