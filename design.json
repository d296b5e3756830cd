{
  "top": "salina_rb",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "aclk", "period_ns": 14.284, "target_ns": 14.284}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "salina_rb_tb",
    "files": ["model/rb_model_pkg.sv", "tb/salina_rb_tb.sv"],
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
      "+test=reset_both",
      "+test=empty"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rb_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/salina_rb.func.sdc"]},
  "goal": {"figure": "bench_request_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
