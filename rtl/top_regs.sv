// Register port side of the crossing, clocked by reg_clk.
module top_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_level,
  input  logic [31:0] rdata_hold
);

  // ACKNOWLEDGE SYNCHRONISER

  logic ack_seen;

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // HANDSHAKE

  // req_level and reg_ack carry the state: both low is idle, req_level high
  // waits for the clk side, reg_ack high waits for the host to drop reg_req.
  // A new request also waits until the acknowledge of the last one has
  // fallen, because a reset of either side can leave it raised.
  logic take;
  logic answer;
  logic answer_clk;
  logic take_clk;

  assign take = reg_req & ~req_level & ~reg_ack & ~ack_seen;
  assign answer = req_level & ack_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else if (take) begin
      req_level <= 1'b1;
    end else if (answer) begin
      req_level <= 1'b0;
      reg_ack <= 1'b1;
    end else if (reg_ack & ~reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // READ DATA

  clock_gate u_answer_gate (
    .clk         (reg_clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= rdata_hold;
    end
  end

  // FIELD HOLDING REGISTERS

  // No reset here, so a register port reset cannot change the fields while
  // the clk side may still be reading them.
  clock_gate u_take_gate (
    .clk         (reg_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    hold_write <= reg_write;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

endmodule
