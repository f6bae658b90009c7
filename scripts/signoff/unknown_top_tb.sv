// Four-state run of the top after both resets, in which no control output may be unknown.
module unknown_top_tb;

  localparam time CORE_PERIOD = 7.5ns;
  localparam time PORT_PERIOD = 25ns;
  localparam int  CORE_RESET  = 20;        // clk cycles, over the specified least of 16
  localparam int  PORT_RESET  = 14;        // reg_clk cycles, over the specified least of 12
  localparam int  SETTLE      = 4;         // reg_clk cycles for both synchronisers to release
  localparam int  WATCH       = 400;       // clk cycles watched after the resets
  localparam int  ACK_TIMEOUT = 200;       // reg_clk cycles

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic         mem_ready;
  logic         match_valid;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         watching = 1'b0;
  int           checks = 0;
  int           unknown = 0;

  initial $timeformat(-9, 1, " ns", 0);

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(PORT_PERIOD / 2) reg_clk = ~reg_clk;

  dse_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .mem_valid   (1'b0),
    .mem_ready   (mem_ready),
    .mem_data    (64'd0),
    .match_valid (match_valid),
    .match_ready (1'b1),
    .match_data  (),
    .pass_in     (144'd0),
    .pass_out    (),
    .reg_req     (reg_req),
    .reg_write   (1'b0),
    .reg_addr    (reg_addr),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (19'd0),
    .scan_out    ()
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

  // CORE CLOCK OUTPUTS
  always @(negedge clk) begin
    if (watching) begin
      expect_known("mem_ready", mem_ready);
      expect_known("match_valid", match_valid);
      expect_known("u_lane0.rec_valid", dut.u_lane0.rec_valid);
      expect_known("u_lane1.rec_valid", dut.u_lane1.rec_valid);
      expect_known("u_lane2.rec_valid", dut.u_lane2.rec_valid);
      expect_known("u_lane3.rec_valid", dut.u_lane3.rec_valid);
      expect_known("u_lane0.cap_ready", dut.u_lane0.cap_ready);
      expect_known("u_lane1.cap_ready", dut.u_lane1.cap_ready);
      expect_known("u_lane2.cap_ready", dut.u_lane2.cap_ready);
      expect_known("u_lane3.cap_ready", dut.u_lane3.cap_ready);
      expect_known("u_lane0.cap_idle", dut.u_lane0.cap_idle);
      expect_known("u_lane1.cap_idle", dut.u_lane1.cap_idle);
      expect_known("u_lane2.cap_idle", dut.u_lane2.cap_idle);
      expect_known("u_lane3.cap_idle", dut.u_lane3.cap_idle);
      expect_known("u_lane0.cfg_ack", dut.u_lane0.cfg_ack);
      expect_known("u_lane1.cfg_ack", dut.u_lane1.cfg_ack);
      expect_known("u_lane2.cfg_ack", dut.u_lane2.cfg_ack);
      expect_known("u_lane3.cfg_ack", dut.u_lane3.cfg_ack);
    end
  end

  // REGISTER PORT OUTPUTS
  always @(negedge reg_clk) begin
    if (watching) begin
      expect_known("reg_ack", reg_ack);
    end
  end

  // One register read, so that the acknowledge and a lane's configuration port both move.
  task automatic read_register(logic [15:0] address);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $error("UNKNOWN no acknowledge for address %h", address);
    end
    $display("READ %h gives %h", address, reg_rdata);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    fork
      begin
        repeat (CORE_RESET) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (PORT_RESET) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    repeat (SETTLE) @(negedge reg_clk);
    watching = 1'b1;

    repeat (WATCH / 2) @(negedge clk);
    read_register(16'h0000);
    read_register(16'h1000);
    repeat (WATCH / 2) @(negedge clk);

    $display("UNKNOWN done: %0d checks, %0d unknown", checks, unknown);
    $finish;
  end

endmodule
