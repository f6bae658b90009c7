// Scan shift through all nineteen chains of the top netlist and the lanes inside it.
module scan_top_tb;

  localparam time PERIOD = 40ns;           // both clocks shift at 25 MHz

  logic        clk = 1'b0;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Both clocks come from the tester in phase, so chain 18 on reg_clk shifts with the others.
  dse_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .reg_clk     (clk),
    .reg_rst_n   (1'b1),
    .mem_valid   (1'b0),
    .mem_ready   (),
    .mem_data    (64'd0),
    .match_valid (),
    .match_ready (1'b0),
    .match_data  (),
    .pass_in     (144'd0),
    .pass_out    (),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_driver #(.CHAINS(19)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
