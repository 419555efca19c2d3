{
  "top": "dgm_top",
  "files": [
    "build/eco/src/rtl/dgm_pkg.sv",
    "build/eco/src/rtl/dgm_allocator.sv",
    "build/eco/src/rtl/dgm_apb_regs.sv",
    "build/eco/src/rtl/dgm_batch_builder.sv",
    "build/eco/src/rtl/dgm_batch_reader.sv",
    "build/eco/src/rtl/dgm_batch_sort.sv",
    "build/eco/src/rtl/dgm_clock_gate.sv",
    "build/eco/src/rtl/dgm_clock_mux.sv",
    "build/eco/src/rtl/dgm_clock_reset.sv",
    "build/eco/src/rtl/dgm_crossbar.sv",
    "build/eco/src/rtl/dgm_epoch.sv",
    "build/eco/src/rtl/dgm_filter.sv",
    "build/eco/src/rtl/dgm_filter_sets.sv",
    "build/eco/src/rtl/dgm_gearbox_in.sv",
    "build/eco/src/rtl/dgm_gearbox_out.sv",
    "build/eco/src/rtl/dgm_pipe.sv",
    "build/eco/src/rtl/dgm_pipe_cache.sv",
    "build/eco/src/rtl/dgm_pipe_extract.sv",
    "build/eco/src/rtl/dgm_pipe_hash.sv",
    "build/eco/src/rtl/dgm_pipe_input.sv",
    "build/eco/src/rtl/dgm_pipe_queue.sv",
    "build/eco/src/rtl/dgm_ring_port.sv",
    "build/eco/src/rtl/dgm_sram_128x64.sv",
    "build/eco/src/rtl/dgm_sram_32x46.sv",
    "build/eco/src/rtl/dgm_sync.sv",
    "build/eco/src/rtl/dgm_top.sv"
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
      "build/eco/src/model/dgm_model_pkg.sv",
      "build/eco/src/tb/dgm_tb.sv"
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
      "+test=collisions",
      "+test=eco_rehearsal"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/dgm_model_pkg.sv",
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
