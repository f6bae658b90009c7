rtl/sram_tbank.sv
rtl/sram_cbank.sv
rtl/clock_gate.sv
rtl/lane_step.sv
rtl/lane_classify.sv
rtl/lane_capture.sv
rtl/lane_control.sv
rtl/lane_records.sv
rtl/dse_lane.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/top_pass.sv
rtl/top_feed.sv
rtl/top_merge.sv
rtl/top_regs.sv
rtl/top_config.sv
rtl/dse_top.sv
