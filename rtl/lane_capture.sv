// Capture bank with two segment slots, written from the cap_ port and read by the search.
module lane_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cap_valid,
  input  logic [7:0]  cap_pair,
  input  logic [31:0] cap_data,
  input  logic [25:0] cap_seg,
  input  logic        cap_keep_head,
  output logic        cap_ready,
  input  logic        read_go,         // read the next pair at the next edge
  output logic        read_available,
  output logic        read_issued,     // bank reads at the next edge
  output logic        read_issued_first,
  output logic        read_issued_slot,
  input  logic        info_slot,
  output logic [25:0] info_segment,
  output logic        info_keep_head,
  output logic        capture_idle,
  output logic [31:0] pair             // bank pin register
);

  logic        cap_valid_q;
  logic [7:0]  cap_pair_q;
  logic [31:0] cap_data_q;
  logic [25:0] cap_seg_q;
  logic        cap_keep_head_q;
  logic        write_slot_q;
  logic        writing_q;              // a segment is partly written
  logic        read_slot_q;
  logic [7:0]  read_pair_q;
  logic [1:0]  full_q;
  logic [25:0] segment_q [2];
  logic        keep_head_q [2];
  logic        read_enable_q;
  logic [8:0]  read_address_q;
  logic [31:0] bank_read_data;
  logic        slot_written;
  logic        slot_read;
  logic [1:0]  next_full;
  logic        next_write_slot;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid_q <= 1'b0;
      cap_pair_q <= 8'd0;
      cap_data_q <= 32'd0;
      cap_seg_q <= 26'd0;
      cap_keep_head_q <= 1'b0;
    end else begin
      cap_valid_q <= cap_valid;
      cap_pair_q <= cap_pair;
      cap_data_q <= cap_data;
      cap_seg_q <= cap_seg;
      cap_keep_head_q <= cap_keep_head;
    end
  end

  // SLOT STATES
  assign slot_written = cap_valid_q & (cap_pair_q == 8'd255);
  assign slot_read = read_go & (read_pair_q == 8'd255);

  always_comb begin
    next_full = full_q;
    if (slot_read) begin
      next_full[read_slot_q] = 1'b0;
    end
    if (slot_written) begin
      next_full[write_slot_q] = 1'b1;
    end
  end

  assign next_write_slot = write_slot_q ^ slot_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q <= 2'b00;
      write_slot_q <= 1'b0;
      writing_q <= 1'b0;
      cap_ready <= 1'b0;
    end else begin
      full_q <= next_full;
      write_slot_q <= next_write_slot;
      writing_q <= (writing_q | cap_valid_q) & ~slot_written;
      cap_ready <= ~next_full[next_write_slot];
    end
  end

  // One clock gate a slot, opened as its segment's last pair is written.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_written && write_slot_q == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        segment_q[slot] <= 26'd0;
        keep_head_q[slot] <= 1'b0;
      end else begin
        segment_q[slot] <= cap_seg_q;
        keep_head_q[slot] <= cap_keep_head_q;
      end
    end
  end

  assign info_segment = segment_q[info_slot];
  assign info_keep_head = keep_head_q[info_slot];
  assign capture_idle = ~cap_valid_q & ~writing_q & ~|full_q;

  // READ SEQUENCE
  assign read_available = full_q[read_slot_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot_q <= 1'b0;
      read_pair_q <= 8'd0;
    end else if (read_go) begin
      read_slot_q <= read_slot_q ^ slot_read;
      read_pair_q <= read_pair_q + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      read_address_q <= 9'd0;
    end else begin
      read_enable_q <= read_go;
      read_address_q <= {read_slot_q, read_pair_q};
    end
  end

  assign read_issued = read_enable_q;
  assign read_issued_first = read_address_q[7:0] == 8'd0;
  assign read_issued_slot = read_address_q[8];

  // BANK
  sram_cbank u_bank (
    .clk           (clk),
    .write_enable  (cap_valid_q),
    .write_address ({write_slot_q, cap_pair_q}),
    .write_data    (cap_data_q),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (bank_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= 32'd0;
    end else begin
      pair <= bank_read_data;
    end
  end

endmodule
