// Core clock side of the register port, with the register map and the lane configuration bus.
module top_config #(
  parameter int RULES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             req_level,
  input  logic             hold_write,
  input  logic [15:0]      hold_addr,
  input  logic [31:0]      hold_wdata,
  output logic             ack_level,
  output logic [31:0]      rdata_hold,

  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [12:0]      cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,

  output logic             start_write,
  output logic [25:0]      seg_start,
  input  logic             running,
  input  logic             idle,
  input  logic             start_ignored,
  input  logic             start_taken,
  input  logic             word_taken,
  input  logic             hold_cycle,
  input  logic             record_sent,
  input  logic             match_stall,

  output logic [3:0]       expr_enable
);

  localparam logic [31:0] ID_VALUE = 32'h4453_4502;
  localparam logic [31:0] PARAMS_VALUE = {16'd0, 4'd4, 4'd4, 8'(RULES)};

  // REQUEST SYNCHRONISER

  logic req_seen;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_seen)
  );

  // ACCESS SEQUENCE

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_LANE
  } access_state_t;

  access_state_t state_q;
  logic          take;
  logic          access_write_q;
  logic [15:0]   access_addr_q;
  logic [31:0]   access_wdata_q;

  logic          take_clk;

  assign take = (state_q == ACCESS_IDLE) & req_seen & ~ack_level;

  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  // The held fields are stable while the synchronised request is high
  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write_q <= 1'b0;
      access_addr_q <= '0;
      access_wdata_q <= '0;
    end else begin
      access_write_q <= hold_write;
      access_addr_q <= hold_addr;
      access_wdata_q <= hold_wdata;
    end
  end

  // ADDRESS DECODE

  logic       is_local;
  logic       is_rule;
  logic       is_table;
  logic       lane_access;
  logic [1:0] read_lane;
  logic       decode_lane;
  logic       decode_local;

  assign is_local = access_addr_q[15:3] == 13'd0;
  assign is_rule = access_addr_q[15:12] == 4'h1;
  assign is_table = access_addr_q[15:14] == 2'b10;
  assign lane_access = is_rule | is_table;
  assign read_lane = is_table ? access_addr_q[13:12] : access_addr_q[11:10];
  assign decode_lane = (state_q == ACCESS_DECODE) & lane_access;
  assign decode_local = (state_q == ACCESS_DECODE) & ~lane_access;

  // LANE CONFIGURATION BUS

  logic [3:0]       cfg_valid_q;
  logic             cfg_write_q;
  logic [12:0]      cfg_addr_q;
  logic [31:0]      cfg_wdata_q;
  logic [3:0]       cfg_ack_q;
  logic [3:0][31:0] cfg_rdata_q;
  logic [3:0]       lane_select;
  logic [3:0]       pending_q;
  logic [3:0]       pending_left;
  logic [1:0]       read_lane_q;

  // Writes go to every lane and reads to the addressed one
  assign lane_select = access_write_q ? 4'b1111 : 4'(1 << read_lane);
  assign pending_left = pending_q & ~cfg_ack_q;

  logic             decode_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= '0;
      pending_q <= '0;
    end else if (decode_lane) begin
      cfg_valid_q <= lane_select;
      pending_q <= lane_select;
    end else begin
      cfg_valid_q <= '0;
      pending_q <= pending_left;
    end
  end

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_lane),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      read_lane_q <= '0;
    end else begin
      cfg_write_q <= access_write_q;
      cfg_addr_q <= is_table ? {1'b1, access_addr_q[11:0]} : {5'd0, access_addr_q[7:0]};
      cfg_wdata_q <= access_wdata_q;
      read_lane_q <= read_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack_q <= '0;
      cfg_rdata_q <= '0;
    end else begin
      cfg_ack_q <= cfg_ack;
      cfg_rdata_q <= cfg_rdata;
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_write = cfg_write_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

  // CONTROL REGISTERS

  logic        start_write_q;
  logic [25:0] seg_start_q;
  logic        local_write;
  logic        seg_start_clk;

  assign local_write = decode_local & access_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_write_q <= 1'b0;
    end else begin
      start_write_q <= local_write & (access_addr_q == 16'h0002) & access_wdata_q[0];
    end
  end

  clock_gate u_seg_start_gate (
    .clk         (clk),
    .enable      (local_write & (access_addr_q == 16'h0004)),
    .test_enable (scan_en),
    .gated_clk   (seg_start_clk)
  );

  always_ff @(posedge seg_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_start_q <= '0;
    end else begin
      seg_start_q <= access_wdata_q[25:0];
    end
  end

  assign start_write = start_write_q;
  assign seg_start = seg_start_q;

  // EXPRESSION ENABLE

  // The enables are held inverted, so that the core reset enables every
  // expression with the plain reset flops of the rest of the map.
  logic [3:0] expr_disable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expr_disable_q <= '0;
    end else if (local_write & (access_addr_q == 16'h0008)) begin
      expr_disable_q <= ~access_wdata_q[3:0];
    end
  end

  assign expr_enable = ~expr_disable_q;

  // STREAM COUNTERS

  logic [31:0] word_count_q;
  logic [31:0] record_count_q;
  logic [31:0] hold_count_q;

  logic        record_count_clk;
  logic        hold_count_clk;

  // An event that comes with the START already belongs to the new stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count_q <= '0;
    end else if (start_taken) begin
      word_count_q <= {31'd0, word_taken};
    end else if (word_taken) begin
      word_count_q <= word_count_q + 32'd1;
    end
  end

  // The record and hold counts change only on their events and a START
  clock_gate u_record_count_gate (
    .clk         (clk),
    .enable      (start_taken | record_sent),
    .test_enable (scan_en),
    .gated_clk   (record_count_clk)
  );

  always_ff @(posedge record_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count_q <= '0;
    end else if (start_taken) begin
      record_count_q <= {31'd0, record_sent};
    end else begin
      record_count_q <= record_count_q + 32'd1;
    end
  end

  clock_gate u_hold_count_gate (
    .clk         (clk),
    .enable      (start_taken | hold_cycle),
    .test_enable (scan_en),
    .gated_clk   (hold_count_clk)
  );

  always_ff @(posedge hold_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count_q <= '0;
    end else if (start_taken) begin
      hold_count_q <= {31'd0, hold_cycle};
    end else begin
      hold_count_q <= hold_count_q + 32'd1;
    end
  end

  // READ DATA

  logic [31:0] local_rdata;
  logic        is_enable;

  assign is_enable = access_addr_q == 16'h0008;

  always_comb begin
    case (access_addr_q[2:0])
      3'd0: local_rdata = ID_VALUE;
      3'd1: local_rdata = PARAMS_VALUE;
      3'd2: local_rdata = '0;
      3'd3: local_rdata = {28'd0, match_stall, start_ignored, idle, running};
      3'd4: local_rdata = {6'd0, seg_start_q};
      3'd5: local_rdata = word_count_q;
      3'd6: local_rdata = record_count_q;
      3'd7: local_rdata = hold_count_q;
    endcase
  end

  // FINISH AND ACKNOWLEDGE

  logic finish_lane;

  assign finish_lane = (state_q == ACCESS_LANE) & (pending_left == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= ACCESS_IDLE;
      ack_level <= 1'b0;
    end else if (take) begin
      state_q <= ACCESS_DECODE;
    end else if (decode_lane) begin
      state_q <= ACCESS_LANE;
    end else if (decode_local | finish_lane) begin
      state_q <= ACCESS_IDLE;
      ack_level <= 1'b1;
    end else if (!req_seen) begin
      ack_level <= 1'b0;
    end
  end

  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (decode_local | finish_lane),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // No reset here, so a core reset cannot change the data while the
  // register port side may be sampling it.
  always_ff @(posedge rdata_clk) begin
    if (decode_local) begin
      if (access_write_q) begin
        rdata_hold <= 32'd0;
      end else if (is_local) begin
        rdata_hold <= local_rdata;
      end else if (is_enable) begin
        rdata_hold <= {28'd0, expr_enable};
      end else begin
        rdata_hold <= 32'd0;
      end
    end else begin
      rdata_hold <= access_write_q ? 32'd0 : cfg_rdata_q[read_lane_q];
    end
  end

endmodule
