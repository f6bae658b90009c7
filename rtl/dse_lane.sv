// Search lane: one capture bank and four expressions stepped in lockstep.
module dse_lane #(
  parameter int RULES = 21
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        cap_valid,
  input  logic [7:0]  cap_pair,
  input  logic [31:0] cap_data,
  input  logic [25:0] cap_seg,
  input  logic        cap_keep_head,
  output logic        cap_ready,
  output logic        cap_idle,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [12:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_credit
);

  logic          read_go;
  logic          read_available;
  logic          read_issued;
  logic          read_issued_first;
  logic          read_issued_slot;
  logic          info_slot;
  logic [25:0]   info_segment;
  logic          info_keep_head;
  logic          capture_idle;
  logic [31:0]   pair;
  logic          rule_write;
  logic [1:0]    rule_expression;
  logic [4:0]    rule_index;
  logic          rule_part;
  logic [31:0]   rule_data;
  logic [31:0]   rule_read_data;
  logic [23:0]   classes;
  logic          step_fire;
  logic          step_first;
  logic [23:0]   step_class;
  logic [3:0]    bank_fire;
  logic          bank_write;
  logic [8:0]    bank_word;
  logic          bank_half;
  logic [31:0]   bank_wdata;
  logic [127:0]  bank_read_data;
  logic [7:0]    step_flags;
  logic          step_done;
  logic          step_done_first;
  logic [25:0]   segment;
  logic          keep_head;
  logic          queue_full;
  logic          records_idle;
  logic [4:0]    unused_test;

  // SCAN
  // Chains are stitched after placement, which replaces this tie.
  assign scan_out = 4'd0;
  assign unused_test = {test_mode, scan_in};

  // CAPTURE
  lane_capture u_capture (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cap_valid         (cap_valid),
    .cap_pair          (cap_pair),
    .cap_data          (cap_data),
    .cap_seg           (cap_seg),
    .cap_keep_head     (cap_keep_head),
    .cap_ready         (cap_ready),
    .read_go           (read_go),
    .read_available    (read_available),
    .read_issued       (read_issued),
    .read_issued_first (read_issued_first),
    .read_issued_slot  (read_issued_slot),
    .info_slot         (info_slot),
    .info_segment      (info_segment),
    .info_keep_head    (info_keep_head),
    .capture_idle      (capture_idle),
    .pair              (pair)
  );

  // CLASSIFY
  lane_classify #(
    .RULES (RULES)
  ) u_classify (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pair            (pair),
    .rule_write      (rule_write),
    .rule_expression (rule_expression),
    .rule_index      (rule_index),
    .rule_part       (rule_part),
    .rule_data       (rule_data),
    .rule_read_data  (rule_read_data),
    .classes         (classes)
  );

  // CONTROL
  lane_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .cap_idle          (cap_idle),
    .read_available    (read_available),
    .read_issued       (read_issued),
    .read_issued_first (read_issued_first),
    .read_issued_slot  (read_issued_slot),
    .read_go           (read_go),
    .info_slot         (info_slot),
    .info_segment      (info_segment),
    .info_keep_head    (info_keep_head),
    .capture_idle      (capture_idle),
    .classes           (classes),
    .rule_write        (rule_write),
    .rule_expression   (rule_expression),
    .rule_index        (rule_index),
    .rule_part         (rule_part),
    .rule_data         (rule_data),
    .rule_read_data    (rule_read_data),
    .step_fire         (step_fire),
    .step_first        (step_first),
    .step_class        (step_class),
    .bank_fire         (bank_fire),
    .bank_write        (bank_write),
    .bank_word         (bank_word),
    .bank_half         (bank_half),
    .bank_wdata        (bank_wdata),
    .bank_read_data    (bank_read_data),
    .step_done         (step_done),
    .step_done_first   (step_done_first),
    .segment           (segment),
    .keep_head         (keep_head),
    .queue_full        (queue_full),
    .records_idle      (records_idle)
  );

  // EXPRESSIONS
  lane_step u_step0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .step_fire  (step_fire),
    .step_first (step_first),
    .step_class (step_class[5:0]),
    .cfg_fire   (bank_fire[0]),
    .cfg_write  (bank_write),
    .cfg_word   (bank_word),
    .cfg_half   (bank_half),
    .cfg_wdata  (bank_wdata),
    .flags      (step_flags[1:0]),
    .read_data  (bank_read_data[31:0])
  );

  lane_step u_step1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .step_fire  (step_fire),
    .step_first (step_first),
    .step_class (step_class[11:6]),
    .cfg_fire   (bank_fire[1]),
    .cfg_write  (bank_write),
    .cfg_word   (bank_word),
    .cfg_half   (bank_half),
    .cfg_wdata  (bank_wdata),
    .flags      (step_flags[3:2]),
    .read_data  (bank_read_data[63:32])
  );

  lane_step u_step2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .step_fire  (step_fire),
    .step_first (step_first),
    .step_class (step_class[17:12]),
    .cfg_fire   (bank_fire[2]),
    .cfg_write  (bank_write),
    .cfg_word   (bank_word),
    .cfg_half   (bank_half),
    .cfg_wdata  (bank_wdata),
    .flags      (step_flags[5:4]),
    .read_data  (bank_read_data[95:64])
  );

  lane_step u_step3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .step_fire  (step_fire),
    .step_first (step_first),
    .step_class (step_class[23:18]),
    .cfg_fire   (bank_fire[3]),
    .cfg_write  (bank_write),
    .cfg_word   (bank_word),
    .cfg_half   (bank_half),
    .cfg_wdata  (bank_wdata),
    .flags      (step_flags[7:6]),
    .read_data  (bank_read_data[127:96])
  );

  // RECORDS
  lane_records u_records (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .step_done    (step_done),
    .step_first   (step_done_first),
    .step_flags   (step_flags),
    .segment      (segment),
    .keep_head    (keep_head),
    .queue_full   (queue_full),
    .records_idle (records_idle),
    .rec_credit   (rec_credit),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data)
  );

endmodule
