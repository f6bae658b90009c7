// Match records for groups of four steps, queued and sent against credits.
module lane_records (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step_done,       // step_flags hold one step's flags
  input  logic        step_first,
  input  logic [7:0]  step_flags,      // 2 bits an expression, first symbol low
  input  logic [25:0] segment,
  input  logic        keep_head,
  output logic        queue_full,
  output logic        records_idle,
  input  logic        rec_credit,
  output logic        rec_valid,
  output logic [63:0] rec_data
);

  localparam int DEPTH = 8;
  localparam int GATED_ENTRIES = 7;

  logic        rec_credit_q;
  logic [25:0] segment_q;
  logic        keep_head_q;
  logic [7:0]  next_pair_q;
  logic [31:0] group_flags_q;
  logic        record_push_q;
  logic [63:0] record_q;
  logic [63:0] queue_q [DEPTH];
  logic [2:0]  write_pointer_q;
  logic [2:0]  read_pointer_q;
  logic [3:0]  count_q;
  logic [2:0]  credits_q;
  logic [25:0] record_segment;
  logic        record_keep_head;
  logic [7:0]  pair;
  logic [5:0]  group;
  logic [31:0] step_bits;
  logic [31:0] group_flags;
  logic [31:0] reported_flags;
  logic        heartbeat;
  logic        push;
  logic        send;
  logic        record_clk;
  logic        send_clk;

  // STEP FLAGS
  assign record_segment = step_first ? segment : segment_q;
  assign record_keep_head = step_first ? keep_head : keep_head_q;
  assign pair = step_first ? 8'd0 : next_pair_q;
  assign group = pair[7:2];

  // Flag pairs are placed at constant offsets chosen by a compare. A write at
  // a variable offset elaborates to a shift by a negative amount, and some
  // simulators read that back from a written netlist as a shift by zero.
  always_comb begin
    step_bits = 32'd0;
    for (int e = 0; e < 4; e++) begin
      for (int p = 0; p < 4; p++) begin
        if (pair[1:0] == 2'(p)) begin
          step_bits[8 * e + 2 * p +: 2] = step_flags[2 * e +: 2];
        end
      end
    end
  end

  assign group_flags = (pair[1:0] == 2'd0) ? step_bits : group_flags_q | step_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_q <= 26'd0;
      keep_head_q <= 1'b0;
      next_pair_q <= 8'd0;
      group_flags_q <= 32'd0;
    end else if (step_done) begin
      segment_q <= record_segment;
      keep_head_q <= record_keep_head;
      next_pair_q <= pair + 8'd1;
      group_flags_q <= group_flags;
    end
  end

  // RECORD
  // Groups 0 to 3 repeat the previous segment's tail and report nothing,
  // unless the segment is the first of a stream. Group 0 still gives a record
  // every 2^24 segments so that the host can extend the segment number.
  assign reported_flags = (group < 6'd4 && !record_keep_head) ? 32'd0 : group_flags;
  assign heartbeat = group == 6'd0 && record_segment[23:0] == 24'd0;
  assign push = step_done & (pair[1:0] == 2'd3) & (|reported_flags | heartbeat);

  // The record is registered before it enters the queue, which keeps the
  // flag collection apart from the wide queue write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_push_q <= 1'b0;
    end else begin
      record_push_q <= push;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_q <= 64'd0;
    end else begin
      record_q <= {record_segment, group, reported_flags};
    end
  end

  // QUEUE
  // One clock gate an entry, opened by the write to it. The last entry keeps
  // the free clock and its hold path, because the lane's starting utilization
  // leaves no room to take out the hold logic of all eight.
  assign send = count_q != 4'd0 && credits_q != 3'd0;
  assign queue_full = count_q == 4'(DEPTH);

  for (genvar i = 0; i < GATED_ENTRIES; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (record_push_q && write_pointer_q == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_q[i] <= 64'd0;
      end else begin
        queue_q[i] <= record_q;
      end
    end
  end

  for (genvar i = GATED_ENTRIES; i < DEPTH; i++) begin : g_free_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_q[i] <= 64'd0;
      end else if (record_push_q && write_pointer_q == 3'(i)) begin
        queue_q[i] <= record_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 3'd0;
      read_pointer_q <= 3'd0;
      count_q <= 4'd0;
    end else begin
      write_pointer_q <= write_pointer_q + 3'(record_push_q);
      read_pointer_q <= read_pointer_q + 3'(send);
      count_q <= count_q + 4'(record_push_q) - 4'(send);
    end
  end

  // CREDITS AND OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_credit_q <= 1'b0;
      credits_q <= 3'd4;
      rec_valid <= 1'b0;
    end else begin
      rec_credit_q <= rec_credit;
      credits_q <= credits_q + 3'(rec_credit_q) - 3'(send);
      rec_valid <= send;
    end
  end

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= 64'd0;
    end else begin
      rec_data <= queue_q[read_pointer_q];
    end
  end

  assign records_idle = count_q == 4'd0 && !record_push_q && !rec_valid;

endmodule
