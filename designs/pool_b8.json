{
  "top": "pool_b8",
  "files": [
    "rtl/pool_pkg_b8.sv",
    "rtl/clock_gate.sv",
    "rtl/cluster.sv",
    "rtl/cluster_bank.sv",
    "rtl/completion_buffer.sv",
    "rtl/epoch_tracker.sv",
    "rtl/header_pipeline.sv",
    "rtl/lookup_distribution.sv",
    "rtl/lookup_input.sv",
    "rtl/pool.sv",
    "rtl/request_crossbar.sv",
    "rtl/reset_distribution.sv",
    "rtl/response_crossbar.sv",
    "rtl/response_merge.sv",
    "rtl/response_output.sv",
    "rtl/retire_port.sv",
    "rtl/retire_sequencer.sv",
    "rtl/slot_allocator.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_bitmap.sv",
    "rtl/sram_staging.sv",
    "rtl/staging_buffer.sv",
    "rtl/update_engine.sv",
    "rtl/update_port.sv",
    "rtl/valid_planes.sv",
    "rtl/write_scheduler.sv",
    "rtl/write_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pool_tb",
    "files": [
      "model/pool_model.sv",
      "tb/pool_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_mid",
      "+test=dr2_boundary",
      "+test=dr3_full_bank",
      "+test=dr4_reuse",
      "+test=dr6_one_bank",
      "+test=bank_fill",
      "+test=dr7_reset_commit",
      "+test=reset_uncounted",
      "+test=busy_runs",
      "+test=errors",
      "+test=full_banks"
    ],
    "defines": {
      "BANKS_8": "1"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/pool_model.sv",
  "macros": [
    "cluster_b8",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pool_b8/config.mk",
    "sdc": [
      "constraints/pool_func.sdc",
      "constraints/scan_off.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "BANKS_8": "1"
  }
}
