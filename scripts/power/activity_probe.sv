module activity_probe;
  timeunit 1ns;
  timeprecision 1ps;

  // The testbench measures throughput over this window, in words accepted from the memory stream and clk cycles.
  localparam int WINDOW_START_WORD = 512;
  localparam int WINDOW_CYCLES = 4 * 512;

  // SAMPLED NETS
  logic [3:0]  bank_read [4];                // one bit an expression
  logic [23:0] state [4];                    // six bits an expression
  logic [23:0] classes [4];
  logic [3:0]  capture_write;
  logic [3:0]  capture_read;

`define PROBE_STEP(lane, step) \
  assign bank_read[lane][step] = dse_tb.dut.u_lane``lane.u_step``step.bank_enable \
                                 && !dse_tb.dut.u_lane``lane.u_step``step.bank_write; \
  assign state[lane][6 * step +: 6] = dse_tb.dut.u_lane``lane.u_step``step.state_q;

`define PROBE_LANE(lane) \
  `PROBE_STEP(lane, 0) \
  `PROBE_STEP(lane, 1) \
  `PROBE_STEP(lane, 2) \
  `PROBE_STEP(lane, 3) \
  assign classes[lane] = dse_tb.dut.u_lane``lane.u_classify.classes; \
  assign capture_write[lane] = dse_tb.dut.u_lane``lane.u_capture.u_bank.write_enable; \
  assign capture_read[lane] = dse_tb.dut.u_lane``lane.u_capture.u_bank.read_enable;

  `PROBE_LANE(0)
  `PROBE_LANE(1)
  `PROBE_LANE(2)
  `PROBE_LANE(3)

  // COUNTS
  // Index 0 counts the whole run, as the power analysis sees it, and index 1 the window.
  longint cycles [2];
  longint reads [2][4][4];
  longint state_toggles [2][4][4];
  longint class_toggles [2][4][4];
  longint writes [2][4];
  longint captures [2][4];
  longint pass_toggles [2];
  logic [23:0] state_last [4];
  logic [23:0] classes_last [4];
  logic [143:0] pass_last;
  int window_left;
  bit window_open;
  realtime window_start_ns;
  realtime window_end_ns;

  initial begin
    window_left = WINDOW_CYCLES;
    window_open = 1'b0;
  end

  always @(posedge dse_tb.clk) begin
    if (!window_open && window_left > 0 && dse_tb.words_accepted >= WINDOW_START_WORD) begin
      window_open = 1'b1;
      window_start_ns = $realtime;
    end
    for (int span = 0; span < 2; span++) begin
      if (span == 1 && !window_open)
        continue;
      cycles[span]++;
      pass_toggles[span] += $countones(dse_tb.pass_in ^ pass_last);
      for (int lane = 0; lane < 4; lane++) begin
        writes[span][lane] += capture_write[lane];
        captures[span][lane] += capture_read[lane];
        for (int step = 0; step < 4; step++) begin
          reads[span][lane][step] += bank_read[lane][step];
          state_toggles[span][lane][step] += $countones(state[lane][6 * step +: 6] ^ state_last[lane][6 * step +: 6]);
          class_toggles[span][lane][step] += $countones(classes[lane][6 * step +: 6] ^ classes_last[lane][6 * step +: 6]);
        end
      end
    end
    if (window_open) begin
      window_left--;
      if (window_left == 0) begin
        window_open = 1'b0;
        window_end_ns = $realtime;
      end
    end
    pass_last = dse_tb.pass_in;
    for (int lane = 0; lane < 4; lane++) begin
      state_last[lane] = state[lane];
      classes_last[lane] = classes[lane];
    end
  end

  // REPORT
  final begin
    $display("PROBE window %.3f %.3f ns", window_start_ns, window_end_ns);
    for (int span = 0; span < 2; span++) begin
      $display("PROBE %s cycles %0d pass_toggles %0d", span ? "window" : "run", cycles[span], pass_toggles[span]);
      for (int lane = 0; lane < 4; lane++) begin
        $display("PROBE %s lane %0d capture_writes %0d capture_reads %0d", span ? "window" : "run", lane,
                 writes[span][lane], captures[span][lane]);
        for (int step = 0; step < 4; step++)
          $display("PROBE %s lane %0d expression %0d reads %0d state_toggles %0d class_toggles %0d",
                   span ? "window" : "run", lane, step, reads[span][lane][step], state_toggles[span][lane][step],
                   class_toggles[span][lane][step]);
      end
    end
  end

endmodule
