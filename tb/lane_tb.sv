module lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SETTINGS

  localparam int RESET_CYCLES = 16;
  localparam int ACK_CYCLES = 8;                 // input register to output register
  localparam int SETTLE_CYCLES = 200;
  localparam real WATCHDOG_NS = 200000.0;
  localparam int BUFFER_ENTRIES = 4;
  localparam int MAX_RECORDS = 256;

  // Only table word 0 is loaded. Rules are cleared by the reset, so every symbol is
  // class 0 and every step reads entry 0 of word 0, which stays in state 0.
  localparam logic [31:0] ENTRY [4] = '{32'h0000_00C0, 32'h0000_0080, 32'h0000_0040, 32'h0000_0000};
  localparam logic [31:0] GROUP_FLAGS = 32'h0055_AAFF;

  // PORTS

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic cap_valid;
  logic [7:0] cap_pair;
  logic [31:0] cap_data;
  logic [25:0] cap_seg;
  logic cap_keep_head;
  logic cap_ready;
  logic cap_idle;
  logic cfg_valid;
  logic cfg_write;
  logic [12:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic rec_valid;
  logic [63:0] rec_data;
  logic rec_credit;

  dse_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cap_valid(cap_valid),
    .cap_pair(cap_pair),
    .cap_data(cap_data),
    .cap_seg(cap_seg),
    .cap_keep_head(cap_keep_head),
    .cap_ready(cap_ready),
    .cap_idle(cap_idle),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_credit(rec_credit)
  );

  // BENCH STATE

  string test_name;
  int seed;
  real period_ns;
  int errors;
  logic [31:0] random_state;
  bit checks_on;

  logic [63:0] expected [0:MAX_RECORDS-1];
  int expected_total;
  int received;
  int held;                                      // records in the modelled top buffer
  int credit_interval;
  int credit_wait;
  bit searching;                                 // a record arrived since the last pair was written
  bit idle_seen;

  // PRNG

  function automatic logic [31:0] advance(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int pick(input int limit);
    random_state = advance(random_state);
    return int'(random_state % limit);
  endfunction

  // REPORTING

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL at %.3f ns: %s", $realtime, message);
    if (errors >= 10)
      finish_bench();
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_bench();
  end

  // CLOCK

  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CONFIGURATION

  // Inputs change at the falling edge, so the lane's input register takes them at the
  // next rising edge, and outputs are read at the falling edge after they change.
  task automatic cfg_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    @(negedge clk);
    cfg_valid <= 1'b0;
    cycles = 1;
    while (cfg_ack !== 1'b1) begin
      if (cycles > ACK_CYCLES) begin
        fail($sformatf("no cfg_ack within %0d cycles for %s of %h", ACK_CYCLES,
                       write ? "write" : "read", address));
        return;
      end
      @(negedge clk);
      cycles++;
    end
    read_data = cfg_rdata;
    @(negedge clk);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack longer than one cycle for %h", address));
  endtask

  function automatic logic [12:0] table_address(input int expression, input int word, input int half);
    return 13'h1000 | 13'(expression << 10) | 13'(word << 1) | 13'(half);
  endfunction

  task automatic load_table();
    logic [31:0] data;
    for (int expression = 0; expression < 4; expression++)
      cfg_access(1'b1, table_address(expression, 0, 0), ENTRY[expression], data);
    for (int expression = 0; expression < 4; expression++) begin
      cfg_access(1'b0, table_address(expression, 0, 0), '0, data);
      if (data !== ENTRY[expression])
        fail($sformatf("table word 0 of expression %0d reads %h, expected %h", expression, data,
                       ENTRY[expression]));
    end
  endtask

  // SEGMENTS

  task automatic expect_segment(input logic [25:0] segment, input bit keep_head);
    for (int group = 0; group < 64; group++)
      if (keep_head || group >= 4) begin
        expected[expected_total] = {segment, 6'(group), GROUP_FLAGS};
        expected_total++;
      end else if (group == 0 && segment[23:0] == 24'd0) begin
        expected[expected_total] = {segment, 6'd0, 32'd0};
        expected_total++;
      end
  endtask

  task automatic write_segment(input logic [25:0] segment, input bit keep_head);
    int waited;
    expect_segment(segment, keep_head);
    waited = 0;
    @(negedge clk);
    while (cap_ready !== 1'b1) begin
      if (waited++ > 20000) begin
        fail($sformatf("cap_ready stays low before segment %h", segment));
        finish_bench();
      end
      @(negedge clk);
    end
    for (int pair = 0; pair < 256; pair++) begin
      if (pick(8) == 0) begin
        cap_valid <= 1'b0;
        @(negedge clk);
      end
      cap_valid <= 1'b1;
      cap_pair <= 8'(pair);
      cap_data <= advance(random_state ^ 32'(pair));
      cap_seg <= segment;
      cap_keep_head <= keep_head;
      searching = 1'b0;
      idle_seen = 1'b0;
      @(negedge clk);
    end
    cap_valid <= 1'b0;
    cap_pair <= 8'(pick(256));
    cap_seg <= ~segment;
    cap_keep_head <= ~keep_head;
  endtask

  // TOP RECORD BUFFER

  // Models the top's four entries for this lane, freed at a chosen interval, so that the
  // lane's queue fills and the lane holds.
  always @(negedge clk) begin : record_buffer
    rec_credit <= 1'b0;
    if (checks_on) begin
      if ($isunknown({rec_valid, cap_ready, cap_idle, cfg_ack}))
        fail($sformatf("unknown output: rec_valid %b cap_ready %b cap_idle %b cfg_ack %b",
                       rec_valid, cap_ready, cap_idle, cfg_ack));
      if (rec_valid === 1'b1) begin
        if (held >= BUFFER_ENTRIES)
          fail($sformatf("record %h sent without a credit", rec_data));
        else if (received >= expected_total)
          fail($sformatf("record %h beyond the %0d expected", rec_data, expected_total));
        else if (rec_data !== expected[received])
          fail($sformatf("record %0d is %h, expected %h", received, rec_data, expected[received]));
        if (idle_seen)
          fail($sformatf("record %h after cap_idle was 1", rec_data));
        received++;
        held++;
        searching = 1'b1;
      end
      if (searching && cap_idle === 1'b1)
        idle_seen = 1'b1;
      if (held > 0) begin
        if (credit_wait >= credit_interval) begin
          rec_credit <= 1'b1;
          held--;
          credit_wait = 0;
        end else begin
          credit_wait++;
        end
      end
    end
  end

  // RUNS

  // The reset falls after the first edge, so that registers on gated clocks see it
  // from any start state.
  task automatic reset_lane();
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    checks_on = 1'b1;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (received < expected_total || held > 0) begin
      if (waited++ > 40 * MAX_RECORDS) begin
        fail($sformatf("%0d of %0d records received", received, expected_total));
        return;
      end
      @(negedge clk);
    end
    repeat (SETTLE_CYCLES) @(negedge clk);
    if (cap_idle !== 1'b1)
      fail("cap_idle still low after the last record");
    if (cap_ready !== 1'b1)
      fail("cap_ready still low with both slots searched");
    $display("%s: %0d records checked, one credit every %0d cycles", test_name, received,
             credit_interval + 1);
  endtask

  // Three segments through both slots with credits returned slowly. The last records of
  // each stream wait in the lane's queue after its search has ended, and cap_idle must
  // stay low until they have left.
  task automatic run_credits();
    credit_interval = 12 + pick(8);
    load_table();
    repeat (SETTLE_CYCLES) @(negedge clk);
    if (cap_idle !== 1'b1)
      fail("cap_idle low before any pair was written");
    write_segment(26'h012_3457, 1'b1);
    write_segment(26'h012_345B, 1'b0);
    write_segment(26'h100_0000, 1'b0);
    drain();
  endtask

  // MAIN

  initial begin : main
    errors = 0;
    checks_on = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cap_valid = 1'b0;
    cap_pair = '0;
    cap_data = '0;
    cap_seg = '0;
    cap_keep_head = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    rec_credit = 1'b0;
    expected_total = 0;
    received = 0;
    held = 0;
    credit_interval = 0;
    credit_wait = 0;
    searching = 1'b0;
    idle_seen = 1'b0;
    period_ns = 0.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "credits";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    random_state = advance(32'h5A17_0C3D ^ 32'(seed));
    $display("lane_tb: test %s, seed %0d, clk %.3f ns", test_name, seed, period_ns);

    reset_lane();
    case (test_name)
      "credits": run_credits();
      default: fail({"no run named ", test_name});
    endcase
    finish_bench();
  end

endmodule
