name,figure,value
nhr_slice,bench_full_load_end_ns,6910
nhr_slice,bench_full_load_start_ns,5887
nhr_slice,bench_latency_max_cycles,16
nhr_slice,bench_lookups_per_128,127
nhr_slice,cell_area_um2,3181.75
nhr_slice,core_area_um2,25619.7
nhr_slice,die_area_um2,25967.1
nhr_slice,excepted_endpoints,0
nhr_slice,exceptions,2
nhr_slice,hold_slack_ns,0.009429
nhr_slice,period_ns,0.6667
nhr_slice,power_mw,79.5706
nhr_slice,setup_slack_ns,0.00781
nhr_slice,synth_cells,13916
nhr_slice,timed_endpoints,23478
nhr_slice,wire_length_um,325981
