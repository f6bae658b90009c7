rtl/sram_tbank.sv
rtl/sram_cbank.sv
rtl/clock_gate.sv
rtl/lane_step.sv
rtl/lane_classify.sv
rtl/lane_capture.sv
rtl/lane_control.sv
rtl/lane_records.sv
rtl/dse_lane.sv
