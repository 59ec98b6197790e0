{
  "top": "mainsheet_idb",
  "files": [
    "rtl/idb_apb_regs.sv",
    "rtl/idb_burst_aligner.sv",
    "rtl/idb_clock_gate.sv",
    "rtl/idb_clock_mux.sv",
    "rtl/idb_credit_calendar.sv",
    "rtl/idb_desc_prefetch.sv",
    "rtl/idb_feedthrough.sv",
    "rtl/idb_ingress.sv",
    "rtl/idb_reasm_buffer.sv",
    "rtl/idb_reset_sync.sv",
    "rtl/idb_ring_manager.sv",
    "rtl/idb_sram_256x128.sv",
    "rtl/idb_sram_64x256.sv",
    "rtl/idb_sram_64x28.sv",
    "rtl/idb_sync.sv",
    "rtl/idb_write_engine.sv",
    "rtl/idb_write_tracker.sv",
    "rtl/mainsheet_idb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ilkn_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ilkn_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mainsheet_idb_tb",
    "files": [
      "model/idb_ref_model.sv",
      "tb/mainsheet_idb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_small",
      "+test=unaligned",
      "+test=offset2",
      "+test=short",
      "+test=ignore_xoff",
      "+test=ring_wrap",
      "+test=threshold_max",
      "+test=reset_core",
      "+test=reset_ilkn",
      "+test=reset_apb",
      "+test=mixed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/idb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_rx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
