// Memory stream intake that writes segment pairs into the lanes' capture banks.
module top_feed (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             mem_valid,
  output logic             mem_ready,
  input  logic [63:0]      mem_data,

  input  logic             start_write,    // CTRL write with START set
  input  logic [25:0]      seg_start,
  input  logic             merge_empty,
  output logic             running,
  output logic             idle,
  output logic             start_ignored,
  output logic             start_taken,
  output logic             start_accepted,
  output logic             word_taken,
  output logic             hold_cycle,

  output logic [3:0]       cap_valid,
  output logic [3:0][7:0]  cap_pair,
  output logic [3:0][31:0] cap_data,
  output logic [3:0][25:0] cap_seg,
  output logic [3:0]       cap_keep_head,
  input  logic [3:0]       cap_ready,
  input  logic [3:0]       cap_idle
);

  // LANE STATUS REGISTERS

  logic [3:0] cap_ready_q;
  logic [3:0] cap_idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_ready_q <= '0;
      cap_idle_q <= '0;
    end else begin
      cap_ready_q <= cap_ready;
      cap_idle_q <= cap_idle;
    end
  end

  // SEQUENCE STATE

  logic        running_q;
  logic        start_ignored_q;
  logic [7:0]  pair_q;          // pair index within the segment pair
  logic        upper_q;         // 0 writes lanes 0 and 1, 1 writes lanes 2 and 3
  logic [25:0] seg_q;           // segment written to the lower lane of the pair
  logic [25:0] seg_upper_q;     // seg_q + 1, kept apart to take the adder off the lane path
  logic        keep_head_q;

  logic            head_valid_q;
  logic [3:0][3:0] head_valid_lane_q;  // copies of head_valid_q, four for each lane's capture registers
  logic [1:0]      head_valid_pair_q;  // copies of head_valid_q for each lane pair's index
  logic            skid_valid_q;
  logic            mem_ready_q;

  logic accept;
  logic target_ready;
  logic issue_ready;
  logic issue;
  logic last_pair;
  logic start_accept;

  assign accept = mem_valid & mem_ready_q;
  assign last_pair = &pair_q;

  // Lane status is read only before pair 0, and a lane pair's next pair 0
  // comes at least 256 words after its last write, so the registered copy
  // of cap_ready has long settled by then.
  assign target_ready = upper_q ? &cap_ready_q[3:2] : &cap_ready_q[1:0];
  assign issue_ready = (pair_q != 8'd0) | target_ready;
  assign issue = head_valid_q & issue_ready;

  // A lane lowers cap_idle a few cycles after the first pair of a segment
  // reaches it, while the pair index is still above 0.
  assign idle = (pair_q == 8'd0) & ~head_valid_q & ~skid_valid_q & (&cap_idle_q) & merge_empty;
  assign start_accept = start_write & idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      start_ignored_q <= 1'b0;
    end else if (start_write) begin
      running_q <= running_q | idle;
      start_ignored_q <= ~idle;
    end
  end

  // The pair index is already 0 whenever a START is accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= '0;
      upper_q <= 1'b0;
      seg_q <= '0;
      seg_upper_q <= 26'd1;
      keep_head_q <= 1'b0;
    end else if (start_accept) begin
      upper_q <= 1'b0;
      seg_q <= seg_start;
      seg_upper_q <= seg_start + 26'd1;
      keep_head_q <= 1'b1;
    end else if (issue) begin
      pair_q <= pair_q + 8'd1;
      if (last_pair) begin
        upper_q <= ~upper_q;
        seg_q <= seg_q + 26'd2;
        seg_upper_q <= seg_upper_q + 26'd2;
        keep_head_q <= 1'b0;
      end
    end
  end

  // SKID BUFFER

  logic [63:0] head_data_q;
  logic [63:0] skid_data_q;
  logic        head_valid_d;
  logic        skid_valid_d;
  logic        head_from_mem;
  logic        head_from_skid;
  logic        skid_from_mem;

  always_comb begin
    head_valid_d = head_valid_q;
    skid_valid_d = skid_valid_q;
    head_from_mem = 1'b0;
    head_from_skid = 1'b0;
    skid_from_mem = 1'b0;
    if (issue) begin
      if (skid_valid_q) begin
        head_from_skid = 1'b1;
        skid_valid_d = 1'b0;
      end else if (accept) begin
        head_from_mem = 1'b1;
      end else begin
        head_valid_d = 1'b0;
      end
    end else if (accept) begin
      if (head_valid_q) begin
        skid_from_mem = 1'b1;
        skid_valid_d = 1'b1;
      end else begin
        head_from_mem = 1'b1;
        head_valid_d = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_valid_lane_q <= '0;
      head_valid_pair_q <= '0;
      skid_valid_q <= 1'b0;
      mem_ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_d;
      head_valid_lane_q <= {16{head_valid_d}};
      head_valid_pair_q <= {2{head_valid_d}};
      skid_valid_q <= skid_valid_d;
      mem_ready_q <= (running_q | start_accept) & ~skid_valid_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data_q <= '0;
      skid_data_q <= '0;
    end else begin
      if (head_from_mem) begin
        head_data_q <= mem_data;
      end else if (head_from_skid) begin
        head_data_q <= skid_data_q;
      end
      if (skid_from_mem) begin
        skid_data_q <= mem_data;
      end
    end
  end

  // CAPTURE WRITE REGISTERS

  // Lanes of one pair are written together, so they share valid and index
  logic [1:0]       write_pair;
  logic [1:0]       pair_valid_q;
  logic [1:0][7:0]  pair_index_q;
  logic [3:0][31:0] cap_data_q;
  logic [3:0][25:0] cap_seg_q;
  logic             keep_head_lane0_q;

  assign write_pair = {issue & upper_q, issue & ~upper_q};

  // Load enables by group
  // The capture registers sit at the lanes' pins, far apart along the spine. Each group of about 16 takes its
  // enable from its own copy of head_valid_q, so that no single net reaches all of them.
  logic [1:0]       pair_ready;
  logic [1:0]       index_write;
  logic [3:0][3:0]  lane_write;        // data low, data high, segment low, segment high
  logic [3:0][31:0] lane_data;
  logic [3:0][25:0] lane_seg;

  assign pair_ready = {issue_ready & upper_q, issue_ready & ~upper_q};
  assign index_write = head_valid_pair_q & pair_ready;
  assign lane_data = {2{head_data_q}};
  assign lane_seg = {seg_upper_q, seg_q, seg_upper_q, seg_q};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_write[l] = head_valid_lane_q[l] & {4{pair_ready[l/2]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= '0;
      pair_index_q <= '0;
      cap_data_q <= '0;
      cap_seg_q <= '0;
      keep_head_lane0_q <= 1'b0;
    end else begin
      pair_valid_q <= write_pair;
      for (int p = 0; p < 2; p++) begin
        if (index_write[p]) begin
          pair_index_q[p] <= pair_q;
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (lane_write[l][0]) begin
          cap_data_q[l][15:0] <= lane_data[l][15:0];
        end
        if (lane_write[l][1]) begin
          cap_data_q[l][31:16] <= lane_data[l][31:16];
        end
        if (lane_write[l][2]) begin
          cap_seg_q[l][12:0] <= lane_seg[l][12:0];
        end
        if (lane_write[l][3]) begin
          cap_seg_q[l][25:13] <= lane_seg[l][25:13];
        end
      end
      if (index_write[0]) begin
        keep_head_lane0_q <= keep_head_q;
      end
    end
  end

  // The first segment after a START always goes to lane 0
  assign cap_valid = {pair_valid_q[1], pair_valid_q[1], pair_valid_q[0], pair_valid_q[0]};
  assign cap_pair = {pair_index_q[1], pair_index_q[1], pair_index_q[0], pair_index_q[0]};
  assign cap_data = cap_data_q;
  assign cap_seg = cap_seg_q;
  assign cap_keep_head = {3'b000, keep_head_lane0_q};

  // STATUS AND COUNT EVENTS

  logic start_taken_q;
  logic word_taken_q;
  logic hold_cycle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_taken_q <= 1'b0;
      word_taken_q <= 1'b0;
      hold_cycle_q <= 1'b0;
    end else begin
      start_taken_q <= start_accept;
      word_taken_q <= accept;
      hold_cycle_q <= running_q & mem_valid & ~mem_ready_q;
    end
  end

  assign mem_ready = mem_ready_q;
  assign start_accepted = start_accept;
  assign running = running_q;
  assign start_ignored = start_ignored_q;
  assign start_taken = start_taken_q;
  assign word_taken = word_taken_q;
  assign hold_cycle = hold_cycle_q;

endmodule
