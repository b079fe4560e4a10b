rtl/nhr_pkg.sv
rtl/lib/nhr_clock_gate.sv
rtl/lib/nhr_clock_mux.sv
rtl/lib/nhr_sram_256x128.sv
rtl/lib/nhr_sram_256x64.sv
rtl/lib/nhr_sync.sv
rtl/top/koeiachain_nhr.sv
rtl/top/nhr_alloc_node.sv
rtl/top/nhr_alloc_pair_cell.sv
rtl/top/nhr_allocator.sv
rtl/top/nhr_dispatch.sv
rtl/top/nhr_frame_counter.sv
rtl/top/nhr_ingress_queue.sv
rtl/top/nhr_result_port.sv
rtl/top/nhr_scan_pipe.sv
rtl/top/nhr_thermometer_add.sv
rtl/top/nhr_transport.sv
rtl/top/nhr_write_assembler.sv
rtl/top/nhr_write_buffer.sv
rtl/slice/nhr_slice.sv
rtl/slice/nhr_slice_chain_level.sv
rtl/slice/nhr_slice_expansion_level.sv
rtl/slice/nhr_slice_hash_residues.sv
rtl/slice/nhr_slice_merge_control.sv
rtl/slice/nhr_slice_merge_stage1.sv
rtl/slice/nhr_slice_merge_stage2.sv
rtl/slice/nhr_slice_nhg_level.sv
rtl/slice/nhr_slice_root_gate.sv
sim/ICGx2_ASAP7_75t_R.v
sim/fakeram_256x128.v
sim/fakeram_256x64.v
model/nhr_model_pkg.sv
tb/nhr_bench_pkg.sv
tb/nhr_tb.sv
