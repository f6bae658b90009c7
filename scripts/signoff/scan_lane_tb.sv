// Scan shift through the four chains of the lane netlist.
module scan_lane_tb;

  localparam time PERIOD = 40ns;           // shift clock, 25 MHz

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  dse_lane dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cap_valid     (1'b0),
    .cap_pair      (8'd0),
    .cap_data      (32'd0),
    .cap_seg       (26'd0),
    .cap_keep_head (1'b0),
    .cap_ready     (),
    .cap_idle      (),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (13'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .rec_valid     (),
    .rec_data      (),
    .rec_credit    (1'b0)
  );

  scan_shift_driver #(.CHAINS(4)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
