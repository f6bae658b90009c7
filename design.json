{
  "top": "dse_top",
  "files": [
    "rtl/sram_tbank.sv",
    "rtl/sram_cbank.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_step.sv",
    "rtl/lane_classify.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_control.sv",
    "rtl/lane_records.sv",
    "rtl/dse_lane.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/top_pass.sv",
    "rtl/top_feed.sv",
    "rtl/top_merge.sv",
    "rtl/top_regs.sv",
    "rtl/top_config.sv",
    "rtl/dse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dse_tb",
    "files": [
      "tb/dse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=dense",
      "+test=table_access,match_stall",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +seed=2",
      "+test=backpressure",
      "+test=start",
      "+test=heartbeat,heartbeat_bits",
      "+test=stall_resume,rule_classes",
      "+test=expr_enable,rule_registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dse_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "dse_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dse_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_new_symbols_per_cycle",
    "claimed": 3.75
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
