name,figure,value
koeiachain_nhr,bench_full_load_end_ns,6910
koeiachain_nhr,bench_full_load_start_ns,5887
koeiachain_nhr,bench_latency_max_cycles,16
koeiachain_nhr,bench_lookups_per_128,127
koeiachain_nhr,cell_area_um2,8339.38
koeiachain_nhr,core_area_um2,243699
koeiachain_nhr,die_area_um2,243982
koeiachain_nhr,excepted_endpoints,12
koeiachain_nhr,exceptions,11
koeiachain_nhr,hold_slack_ns,1.3e-05
koeiachain_nhr,max_delays_ns,3.333
koeiachain_nhr,period_ns,0.6667
koeiachain_nhr,power_mw,735.633
koeiachain_nhr,setup_slack_ns,0.000652
koeiachain_nhr,synth_cells,22758
koeiachain_nhr,timed_endpoints,53576
koeiachain_nhr,wire_length_um,1.31025e+06
nhr_slice,bench_full_load_end_ns,6910
nhr_slice,bench_full_load_start_ns,5887
nhr_slice,bench_latency_max_cycles,16
nhr_slice,bench_lookups_per_128,127
nhr_slice,cell_area_um2,3186.34
nhr_slice,core_area_um2,25619.7
nhr_slice,die_area_um2,25967.1
nhr_slice,excepted_endpoints,0
nhr_slice,exceptions,2
nhr_slice,hold_slack_ns,0.003312
nhr_slice,period_ns,0.6667
nhr_slice,power_mw,81.3239
nhr_slice,setup_slack_ns,0.002854
nhr_slice,synth_cells,13916
nhr_slice,timed_endpoints,23478
nhr_slice,wire_length_um,329068
