{
  "top": "nhr_slice",
  "files": [
    "rtl/nhr_pkg.sv",
    "rtl/lib/nhr_clock_gate.sv",
    "rtl/lib/nhr_sram_256x64.sv",
    "rtl/lib/nhr_sram_256x128.sv",
    "rtl/slice/nhr_slice.sv",
    "rtl/slice/nhr_slice_chain_level.sv",
    "rtl/slice/nhr_slice_expansion_level.sv",
    "rtl/slice/nhr_slice_hash_residues.sv",
    "rtl/slice/nhr_slice_merge_control.sv",
    "rtl/slice/nhr_slice_merge_stage1.sv",
    "rtl/slice/nhr_slice_merge_stage2.sv",
    "rtl/slice/nhr_slice_nhg_level.sv",
    "rtl/slice/nhr_slice_root_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nhr_tb",
    "files": [
      "rtl/lib/nhr_clock_mux.sv",
      "rtl/lib/nhr_sync.sv",
      "rtl/top/koeiachain_nhr.sv",
      "rtl/top/nhr_alloc_node.sv",
      "rtl/top/nhr_alloc_pair_cell.sv",
      "rtl/top/nhr_allocator.sv",
      "rtl/top/nhr_dispatch.sv",
      "rtl/top/nhr_frame_counter.sv",
      "rtl/top/nhr_ingress_queue.sv",
      "rtl/top/nhr_result_port.sv",
    "rtl/top/nhr_scan_pipe.sv",
      "rtl/top/nhr_thermometer_add.sv",
      "rtl/top/nhr_transport.sv",
      "rtl/top/nhr_write_assembler.sv",
      "rtl/top/nhr_write_buffer.sv",
      "model/nhr_model_pkg.sv",
      "tb/nhr_bench_pkg.sv",
      "tb/nhr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=load25",
      "+test=idle",
      "+test=writes",
      "+test=port0",
      "+test=pairing",
      "+test=resolve",
      "+test=fairness",
      "+test=reset",
      "+test=start",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nhr_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nhr_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}