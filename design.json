{
  "top": "salina_rb6",
  "files": [
    "rtl/rb_axi_slave.sv",
    "rtl/rb_candidate_slots.sv",
    "rtl/rb_clock_gate.sv",
    "rtl/rb_collector.sv",
    "rtl/rb_counters.sv",
    "rtl/rb_geometry.sv",
    "rtl/rb_ingest.sv",
    "rtl/rb_lane.sv",
    "rtl/rb_own_fifo.sv",
    "rtl/rb_reset_sync.sv",
    "rtl/rb_scale.sv",
    "rtl/rb_scoreboard.sv",
    "rtl/rb_seed_buffer.sv",
    "rtl/rb_share_input.sv",
    "rtl/rb_share_output.sv",
    "rtl/rb_sorter.sv",
    "rtl/rb_sram_256x16.sv",
    "rtl/rb_sram_256x64.sv",
    "rtl/rb_table_bridge.sv",
    "rtl/rb_table_front.sv",
    "rtl/rb_union.sv",
    "rtl/salina_rb6.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "aclk",
      "period_ns": 14.284,
      "target_ns": 14.284
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "salina_rb6_tb",
    "files": [
      "model/rb_model_pkg.sv",
      "tb/rb_bench_pkg.sv",
      "tb/salina_rb6_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=share",
      "+test=share_timeout",
      "+test=share_stall",
      "+test=tables",
      "+test=answers",
      "+test=reset_clk",
      "+test=reset_aclk",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=empty,own_backlog,own_order",
      "+test=first_event,share_ahead,share_held,share_late,share_rate +share_rate_events=100 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/salina_rb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_request_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
