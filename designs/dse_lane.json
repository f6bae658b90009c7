{
  "top": "dse_lane",
  "files": [
    "rtl/sram_tbank.sv",
    "rtl/sram_cbank.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_step.sv",
    "rtl/lane_classify.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_control.sv",
    "rtl/lane_records.sv",
    "rtl/dse_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dse_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/top_pass.sv",
      "rtl/top_feed.sv",
      "rtl/top_merge.sv",
      "rtl/top_regs.sv",
      "rtl/top_config.sv",
      "rtl/dse_top.sv",
      "tb/dse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=dense",
      "+test=table_access",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +seed=2",
      "+test=backpressure",
      "+test=start",
      "+test=heartbeat,heartbeat_bits",
      "+test=rule_registers,stall_resume",
      "+test=rule_classes,expr_enable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dse_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dse_lane.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
