{
  "top": "dgm_top",
  "files": [
    "rtl/dgm_pkg.sv",
    "rtl/dgm_allocator.sv",
    "rtl/dgm_apb_regs.sv",
    "rtl/dgm_batch_builder.sv",
    "rtl/dgm_batch_reader.sv",
    "rtl/dgm_batch_sort.sv",
    "rtl/dgm_clock_gate.sv",
    "rtl/dgm_clock_mux.sv",
    "rtl/dgm_clock_reset.sv",
    "rtl/dgm_crossbar.sv",
    "rtl/dgm_epoch.sv",
    "rtl/dgm_filter.sv",
    "rtl/dgm_filter_sets.sv",
    "rtl/dgm_gearbox_in.sv",
    "rtl/dgm_gearbox_out.sv",
    "rtl/dgm_pipe.sv",
    "rtl/dgm_pipe_cache.sv",
    "rtl/dgm_pipe_extract.sv",
    "rtl/dgm_pipe_hash.sv",
    "rtl/dgm_pipe_input.sv",
    "rtl/dgm_pipe_queue.sv",
    "rtl/dgm_ring_port.sv",
    "rtl/dgm_sram_128x64.sv",
    "rtl/dgm_sram_32x46.sv",
    "rtl/dgm_sync.sv",
    "rtl/dgm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dgm_tb",
    "files": [
      "model/dgm_model_pkg.sv",
      "tb/dgm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_pipe_rate",
      "+test=cache_window",
      "+test=filter_stale_set",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_link",
      "+test=reset_minimum",
      "+test=ring",
      "+test=apb_map",
      "+test=collisions"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dgm_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "dgm_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dgm_top.func.sdc",
      "constraints/dgm_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
