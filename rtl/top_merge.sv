// Round-robin merge of the four lanes' match records onto the match stream.
module top_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       rec_valid,
  input  logic [3:0][63:0] rec_data,
  output logic [3:0]       rec_credit,

  output logic             match_valid,
  input  logic             match_ready,
  output logic [63:0]      match_data,

  output logic             merge_empty,
  output logic             record_sent,
  input  logic             stall_clear,
  output logic             match_stall,

  input  logic [3:0]       expr_enable
);

  // LANE RECORD REGISTERS

  logic [3:0]       rec_valid_q;
  logic [3:0][63:0] rec_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid_q <= '0;
      rec_data_q <= '0;
    end else begin
      rec_valid_q <= rec_valid;
      rec_data_q <= rec_data;
    end
  end

  // RECORD BUFFERS

  // Each lane holds at most four records in flight against its credits, so
  // a buffer never overflows and takes every record that arrives.
  logic [3:0][3:0][63:0] entry_q;
  logic [3:0][1:0]       write_pointer_q;
  logic [3:0][1:0]       read_pointer_q;
  logic [3:0][2:0]       count_q;
  logic [3:0]            request;
  logic [3:0]            pop;

  // One clock gate an entry, opened by the write to it. Its enable takes the
  // place of the 64 selects that each entry's bits had.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rec_valid_q[lane] && write_pointer_q[lane] == 2'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_q[lane][entry] <= '0;
        end else begin
          entry_q[lane][entry] <= rec_data_q[lane];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (rec_valid_q[lane]) begin
          write_pointer_q[lane] <= write_pointer_q[lane] + 2'd1;
        end
        if (pop[lane]) begin
          read_pointer_q[lane] <= read_pointer_q[lane] + 2'd1;
        end
        count_q[lane] <= count_q[lane] + {2'b00, rec_valid_q[lane]} - {2'b00, pop[lane]};
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      request[lane] = count_q[lane] != 3'd0;
    end
  end

  // ROUND-ROBIN CHOICE

  // A record leaves its lane buffer only while the skid register is empty,
  // so match_ready steers the output register alone and never the choice.
  logic [1:0]  last_q;
  logic        grant_any;
  logic [1:0]  grant_lane;
  logic [63:0] grant_data;
  logic        take_record;
  logic        match_valid_q;
  logic [63:0] match_data_q;
  logic        skid_valid_q;
  logic [63:0] skid_data_q;

  // The lane after the last one served comes first
  always_comb begin
    grant_any = 1'b0;
    grant_lane = last_q;
    for (int offset = 4; offset >= 1; offset--) begin
      if (request[2'(last_q + 2'(offset))]) begin
        grant_any = 1'b1;
        grant_lane = 2'(last_q + 2'(offset));
      end
    end
  end

  assign grant_data = entry_q[grant_lane][read_pointer_q[grant_lane]];
  assign take_record = grant_any & ~skid_valid_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pop[lane] = take_record & (grant_lane == 2'(lane));
    end
  end

  // EXPRESSION MASK

  // A record is masked as it leaves its lane buffer. One left with no flag is
  // dropped there, unless it is a heartbeat, and still frees its entry and
  // returns its credit.
  logic [31:0] flag_mask;
  logic [63:0] send_data;
  logic        heartbeat;
  logic        send_record;

  assign flag_mask = {{8{expr_enable[3]}}, {8{expr_enable[2]}}, {8{expr_enable[1]}}, {8{expr_enable[0]}}};
  assign send_data = {grant_data[63:32], grant_data[31:0] & flag_mask};
  assign heartbeat = grant_data[61:32] == 30'd0;
  assign send_record = take_record & ((send_data[31:0] != 32'd0) | heartbeat);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= '0;
    end else if (take_record) begin
      last_q <= grant_lane;
    end
  end

  // MATCH STREAM REGISTERS

  logic output_free;

  assign output_free = ~match_valid_q | match_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid_q <= 1'b0;
      match_data_q <= '0;
      skid_valid_q <= 1'b0;
      skid_data_q <= '0;
    end else if (skid_valid_q) begin
      if (match_ready) begin
        match_data_q <= skid_data_q;
        skid_valid_q <= 1'b0;
      end
    end else if (output_free) begin
      match_valid_q <= send_record;
      if (take_record) begin
        match_data_q <= send_data;
      end
    end else if (take_record) begin
      skid_valid_q <= send_record;
      skid_data_q <= send_data;
    end
  end

  // CREDITS AND EVENTS

  logic [3:0] rec_credit_q;
  logic       record_sent_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_credit_q <= '0;
      record_sent_q <= 1'b0;
    end else begin
      rec_credit_q <= pop;
      record_sent_q <= match_valid_q & match_ready;
    end
  end

  // MATCH STALL FLAG

  // Cleared by an accepted START, which needs an empty merge, so a stall and
  // a clear never come in the same cycle.
  logic match_stall_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_stall_q <= 1'b0;
    end else if (match_valid_q & ~match_ready) begin
      match_stall_q <= 1'b1;
    end else if (stall_clear) begin
      match_stall_q <= 1'b0;
    end
  end

  assign match_stall = match_stall_q;
  assign rec_credit = rec_credit_q;
  assign record_sent = record_sent_q;
  assign match_valid = match_valid_q;
  assign match_data = match_data_q;
  assign merge_empty = ~(|rec_valid_q) & ~(|request) & ~match_valid_q & ~skid_valid_q;

endmodule
