// Top level of the DFA search engine with four search lanes.
module dse_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         mem_valid,
  output logic         mem_ready,
  input  logic [63:0]  mem_data,

  output logic         match_valid,
  input  logic         match_ready,
  output logic [63:0]  match_data,

  input  logic [143:0] pass_in,
  output logic [143:0] pass_out,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  // Keep equal to the lane's default RULES, because PARAMS reports it
  localparam int LANE_RULES = 21;

  // RESETS

  logic rst_core_n;
  logic reg_rst_core_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_rst_reg (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_core_n)
  );

  // CAPTURE BUS

  top_pass u_pass (
    .clk      (clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // LANE CONNECTIONS

  logic [3:0]       cap_valid;
  logic [3:0][7:0]  cap_pair;
  logic [3:0][31:0] cap_data;
  logic [3:0][25:0] cap_seg;
  logic [3:0]       cap_keep_head;
  logic [3:0]       cap_ready;
  logic [3:0]       cap_idle;
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [12:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       rec_valid;
  logic [3:0][63:0] rec_data;
  logic [3:0]       rec_credit;

  // MEMORY STREAM

  logic        start_write;
  logic [25:0] seg_start;
  logic        merge_empty;
  logic        running;
  logic        idle;
  logic        start_ignored;
  logic        start_taken;
  logic        start_accepted;
  logic        word_taken;
  logic        hold_cycle;

  top_feed u_feed (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .mem_valid     (mem_valid),
    .mem_ready     (mem_ready),
    .mem_data      (mem_data),
    .start_write   (start_write),
    .seg_start     (seg_start),
    .merge_empty   (merge_empty),
    .running       (running),
    .idle          (idle),
    .start_ignored (start_ignored),
    .start_taken   (start_taken),
    .start_accepted (start_accepted),
    .word_taken    (word_taken),
    .hold_cycle    (hold_cycle),
    .cap_valid     (cap_valid),
    .cap_pair      (cap_pair),
    .cap_data      (cap_data),
    .cap_seg       (cap_seg),
    .cap_keep_head (cap_keep_head),
    .cap_ready     (cap_ready),
    .cap_idle      (cap_idle)
  );

  // MATCH STREAM

  logic       record_sent;
  logic       match_stall;
  logic [3:0] expr_enable;

  top_merge u_merge (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_credit  (rec_credit),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data),
    .merge_empty (merge_empty),
    .record_sent (record_sent),
    .stall_clear (start_accepted),
    .match_stall (match_stall),
    .expr_enable (expr_enable)
  );

  // REGISTER PORT

  logic        req_level;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_level;
  logic [31:0] rdata_hold;

  top_regs u_regs (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_core_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_level  (ack_level),
    .rdata_hold (rdata_hold)
  );

  top_config #(
    .RULES (LANE_RULES)
  ) u_config (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .req_level     (req_level),
    .hold_write    (hold_write),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .ack_level     (ack_level),
    .rdata_hold    (rdata_hold),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .start_write   (start_write),
    .seg_start     (seg_start),
    .running       (running),
    .idle          (idle),
    .start_ignored (start_ignored),
    .start_taken   (start_taken),
    .word_taken    (word_taken),
    .hold_cycle    (hold_cycle),
    .record_sent   (record_sent),
    .match_stall   (match_stall),
    .expr_enable   (expr_enable)
  );

  // LANES

  // Each lane's four chains pass straight to their own scan ports. The top's
  // own chains are stitched at scan insertion, so their outputs are low here.
  dse_lane u_lane0 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .cap_valid     (cap_valid[0]),
    .cap_pair      (cap_pair[0]),
    .cap_data      (cap_data[0]),
    .cap_seg       (cap_seg[0]),
    .cap_keep_head (cap_keep_head[0]),
    .cap_ready     (cap_ready[0]),
    .cap_idle      (cap_idle[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .rec_valid     (rec_valid[0]),
    .rec_data      (rec_data[0]),
    .rec_credit    (rec_credit[0])
  );

  dse_lane u_lane1 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .cap_valid     (cap_valid[1]),
    .cap_pair      (cap_pair[1]),
    .cap_data      (cap_data[1]),
    .cap_seg       (cap_seg[1]),
    .cap_keep_head (cap_keep_head[1]),
    .cap_ready     (cap_ready[1]),
    .cap_idle      (cap_idle[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .rec_valid     (rec_valid[1]),
    .rec_data      (rec_data[1]),
    .rec_credit    (rec_credit[1])
  );

  dse_lane u_lane2 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .cap_valid     (cap_valid[2]),
    .cap_pair      (cap_pair[2]),
    .cap_data      (cap_data[2]),
    .cap_seg       (cap_seg[2]),
    .cap_keep_head (cap_keep_head[2]),
    .cap_ready     (cap_ready[2]),
    .cap_idle      (cap_idle[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .rec_valid     (rec_valid[2]),
    .rec_data      (rec_data[2]),
    .rec_credit    (rec_credit[2])
  );

  dse_lane u_lane3 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .cap_valid     (cap_valid[3]),
    .cap_pair      (cap_pair[3]),
    .cap_data      (cap_data[3]),
    .cap_seg       (cap_seg[3]),
    .cap_keep_head (cap_keep_head[3]),
    .cap_ready     (cap_ready[3]),
    .cap_idle      (cap_idle[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .rec_valid     (rec_valid[3]),
    .rec_data      (rec_data[3]),
    .rec_credit    (rec_credit[3])
  );

  assign scan_out[18:16] = 3'b000;

endmodule
