// Segment sequencing, the class queue that feeds the loops, and configuration access.
module lane_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [12:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         cap_idle,
  input  logic         read_available,
  input  logic         read_issued,
  input  logic         read_issued_first,
  input  logic         read_issued_slot,
  output logic         read_go,
  output logic         info_slot,
  input  logic [25:0]  info_segment,
  input  logic         info_keep_head,
  input  logic         capture_idle,
  input  logic [23:0]  classes,
  output logic         rule_write,
  output logic [1:0]   rule_expression,
  output logic [4:0]   rule_index,
  output logic         rule_part,
  output logic [31:0]  rule_data,
  input  logic [31:0]  rule_read_data,
  output logic         step_fire,
  output logic         step_first,
  output logic [23:0]  step_class,
  output logic [3:0]   bank_fire,
  output logic         bank_write,
  output logic [8:0]   bank_word,
  output logic         bank_half,
  output logic [31:0]  bank_wdata,
  input  logic [127:0] bank_read_data,
  output logic         step_done,
  output logic         step_done_first,
  output logic [25:0]  segment,
  output logic         keep_head,
  input  logic         queue_full,
  input  logic         records_idle
);

  // Four class pairs cover the six cycles from a pop to the refilled entry
  // with one to spare, so the loops never wait at full rate.
  localparam int DEPTH = 4;

  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [12:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        busy_q;
  logic        fired_q;
  logic        request_write_q;
  logic [12:0] request_address_q;
  logic [31:0] request_data_q;
  logic        table_reading_q;
  logic        table_select_q;
  logic        request_table;
  logic        rule_done;
  logic        bank_go;
  logic        write_done;
  logic        access_done;
  logic [31:0] table_read_data;
  logic        request_clk;
  logic        rdata_load;
  logic        rdata_clk;

  logic        access_q;
  logic        access_first_q;
  logic        access_slot_q;
  logic        pair_q;
  logic        pair_first_q;
  logic        pair_slot_q;
  logic        classify_q;
  logic        classify_first_q;
  logic        classify_slot_q;
  logic [23:0] queue_class_q [DEPTH];
  logic [DEPTH-1:0] queue_first_q;
  logic [DEPTH-1:0] queue_slot_q;
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  count_q;
  logic [2:0]  in_flight;
  logic        head_first;
  logic        step_go;

  logic [1:0]  step_index_q;
  logic [1:0]  next_step_index;
  logic        reading_q;
  logic        reading_first_q;
  logic        select_q;
  logic        select_first_q;
  logic        loop_busy;
  logic        search_idle;
  logic        segment_load;
  logic        segment_clk;

  // CONFIGURATION PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= 13'd0;
      cfg_wdata_q <= 32'd0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_valid_q),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write_q <= 1'b0;
      request_address_q <= 13'd0;
      request_data_q <= 32'd0;
    end else begin
      request_write_q <= cfg_write_q;
      request_address_q <= cfg_addr_q;
      request_data_q <= cfg_wdata_q;
    end
  end

  assign request_table = request_address_q[12];

  // RULE ACCESS
  // A rule access completes in the first cycle of the request.
  assign rule_done = busy_q & ~request_table;
  assign rule_write = rule_done & request_write_q;
  assign rule_expression = request_address_q[7:6];
  assign rule_index = request_address_q[5:1];
  assign rule_part = request_address_q[0];
  assign rule_data = request_data_q;

  // TABLE ACCESS
  // The bank is taken only for an edge that starts no step, which is at most
  // one cycle away, so the search never waits for the host.
  assign bank_go = busy_q & request_table & ~fired_q & ~step_go;
  assign bank_write = request_write_q;
  assign bank_word = request_address_q[9:1];
  assign bank_half = request_address_q[0];
  assign bank_wdata = request_data_q;
  assign write_done = |bank_fire & request_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_fire <= 4'd0;
      table_reading_q <= 1'b0;
      table_select_q <= 1'b0;
    end else begin
      bank_fire <= {4{bank_go}} & (4'd1 << request_address_q[11:10]);
      table_reading_q <= |bank_fire & ~request_write_q;
      table_select_q <= table_reading_q;
    end
  end

  always_comb begin
    table_read_data = 32'd0;
    for (int e = 0; e < 4; e++) begin
      table_read_data = table_read_data | bank_read_data[32 * e +: 32];
    end
  end

  // ACKNOWLEDGE
  assign access_done = rule_done | write_done | table_select_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      fired_q <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      busy_q <= cfg_valid_q | (busy_q & ~access_done);
      fired_q <= (fired_q | bank_go) & ~access_done;
      cfg_ack <= access_done;
    end
  end

  assign rdata_load = (rule_done & ~request_write_q) | table_select_q;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (rule_done & ~request_write_q) begin
      cfg_rdata <= rule_read_data;
    end else begin
      cfg_rdata <= table_read_data;
    end
  end

  // CAPTURE READS
  // A read is issued only while the pairs in flight and in the queue leave
  // room, so the queue never overflows and needs no back-pressure.
  assign in_flight = 3'(read_issued) + 3'(access_q) + 3'(pair_q) + 3'(classify_q);
  assign read_go = read_available && (in_flight + count_q) < 3'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      access_first_q <= 1'b0;
      access_slot_q <= 1'b0;
      pair_q <= 1'b0;
      pair_first_q <= 1'b0;
      pair_slot_q <= 1'b0;
      classify_q <= 1'b0;
      classify_first_q <= 1'b0;
      classify_slot_q <= 1'b0;
    end else begin
      access_q <= read_issued;
      access_first_q <= read_issued_first;
      access_slot_q <= read_issued_slot;
      pair_q <= access_q;
      pair_first_q <= access_first_q;
      pair_slot_q <= access_slot_q;
      classify_q <= pair_q;
      classify_first_q <= pair_first_q;
      classify_slot_q <= pair_slot_q;
    end
  end

  // CLASS QUEUE
  // The entries keep the free clock. Their hold logic is the dearest per bit
  // saved, and the lane's starting utilization leaves no room to take it out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_class_q[i] <= 24'd0;
      end
      queue_first_q <= '0;
      queue_slot_q <= '0;
    end else if (classify_q) begin
      queue_class_q[write_pointer_q] <= classes;
      queue_first_q[write_pointer_q] <= classify_first_q;
      queue_slot_q[write_pointer_q] <= classify_slot_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      write_pointer_q <= write_pointer_q + 2'(classify_q);
      read_pointer_q <= read_pointer_q + 2'(step_go);
      count_q <= count_q + 3'(classify_q) - 3'(step_go);
    end
  end

  // STEP ISSUE
  // A step that ends a group waits while the record queue is full. This is
  // the only hold, and it falls on a step boundary.
  assign head_first = queue_first_q[read_pointer_q];
  assign info_slot = queue_slot_q[read_pointer_q];
  assign next_step_index = head_first ? 2'd0 : step_index_q + 2'd1;
  assign step_go = !step_fire && count_q != 3'd0 && !(next_step_index == 2'd3 && queue_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_fire <= 1'b0;
      step_first <= 1'b0;
      step_class <= 24'd0;
      step_index_q <= 2'd0;
    end else begin
      step_fire <= step_go;
      if (step_go) begin
        step_first <= head_first;
        step_class <= queue_class_q[read_pointer_q];
        step_index_q <= next_step_index;
      end
    end
  end

  assign segment_load = step_go && head_first;

  clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (segment_load),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= 26'd0;
      keep_head <= 1'b0;
    end else begin
      segment <= info_segment;
      keep_head <= info_keep_head;
    end
  end

  // STEP RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      reading_first_q <= 1'b0;
      select_q <= 1'b0;
      select_first_q <= 1'b0;
      step_done <= 1'b0;
      step_done_first <= 1'b0;
    end else begin
      reading_q <= step_fire;
      reading_first_q <= step_first;
      select_q <= reading_q;
      select_first_q <= reading_first_q;
      step_done <= select_q;
      step_done_first <= select_first_q;
    end
  end

  // IDLE
  assign loop_busy = step_fire | reading_q | select_q | step_done;
  assign search_idle = in_flight == 3'd0 && count_q == 3'd0 && !loop_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_idle <= 1'b0;
    end else begin
      cap_idle <= capture_idle & records_idle & search_idle;
    end
  end

endmodule
