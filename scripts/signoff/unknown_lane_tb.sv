// Four-state run of the lane alone after its reset, in which no control output may be unknown.
module unknown_lane_tb;

  localparam time PERIOD      = 7.5ns;
  localparam int  RESET       = 20;        // clk cycles, over the specified least of 16
  localparam int  WATCH       = 400;       // clk cycles watched after the reset
  localparam int  ACK_TIMEOUT = 16;        // clk cycles, twice the lane's longest access

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cap_ready;
  logic        cap_idle;
  logic        cfg_ack;
  logic        rec_valid;
  logic        watching = 1'b0;
  int          checks = 0;
  int          unknown = 0;

  initial $timeformat(-9, 1, " ns", 0);

  always #(PERIOD / 2) clk = ~clk;

  dse_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (),
    .cap_valid     (1'b0),
    .cap_pair      (8'd0),
    .cap_data      (32'd0),
    .cap_seg       (26'd0),
    .cap_keep_head (1'b0),
    .cap_ready     (cap_ready),
    .cap_idle      (cap_idle),
    .cfg_valid     (cfg_valid),
    .cfg_write     (1'b0),
    .cfg_addr      (13'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (),
    .rec_valid     (rec_valid),
    .rec_data      (),
    .rec_credit    (1'b0)
  );

  task automatic expect_known(string name, logic value);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $error("UNKNOWN %s at %t", name, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      expect_known("rec_valid", rec_valid);
      expect_known("cap_ready", cap_ready);
      expect_known("cap_idle", cap_idle);
      expect_known("cfg_ack", cfg_ack);
    end
  end

  // The top releases the lane reset just after a rising edge, since its synchroniser aligns it to the clock.
  initial begin
    int waited;
    repeat (RESET) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    @(negedge clk);
    watching = 1'b1;

    repeat (WATCH / 2) @(negedge clk);
    cfg_valid = 1'b1;
    @(negedge clk);
    cfg_valid = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      $error("UNKNOWN no acknowledge for a rule read");
    end
    $display("READ rule 0 gives %h after %0d cycles", dut.cfg_rdata, waited);
    repeat (WATCH / 2) @(negedge clk);

    $display("UNKNOWN done: %0d checks, %0d unknown", checks, unknown);
    $finish;
  end

endmodule
