// One expression's transition bank and its two-cycle next-state loop.
module lane_step (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_fire,       // bank reads the step at the next edge
  input  logic        step_first,      // step starts a segment in state 0
  input  logic [5:0]  step_class,      // [2:0] first symbol, [5:3] second symbol
  input  logic        cfg_fire,        // configuration access at the next edge
  input  logic        cfg_write,
  input  logic [8:0]  cfg_word,
  input  logic        cfg_half,
  input  logic [31:0] cfg_wdata,
  output logic [1:0]  flags,           // [0] first symbol, [1] second symbol
  output logic [31:0] read_data        // zero unless this bank was read
);

  logic        reading_q;              // T0, the bank reads the step
  logic        select_q;               // T1, the pin register holds the entry
  logic        table_reading_q;
  logic        table_data_q;
  logic [2:0]  second_class_q;
  logic [5:0]  state_q;
  logic [63:0] entry_q;                // bank pin register
  logic [63:0] bank_read_data;
  logic [7:0]  entry;
  logic [5:0]  latest_state;
  logic [5:0]  address_state;
  logic        bank_enable;
  logic        bank_write;
  logic [8:0]  bank_address;
  logic [63:0] bank_write_mask;

  // LOOP PHASES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      select_q <= 1'b0;
      table_reading_q <= 1'b0;
      table_data_q <= 1'b0;
    end else begin
      reading_q <= step_fire;
      select_q <= reading_q;
      table_reading_q <= cfg_fire & ~cfg_write;
      table_data_q <= table_reading_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_class_q <= 3'd0;
    end else if (step_fire) begin
      second_class_q <= step_class[5:3];
    end
  end

  // PIN REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q <= 64'd0;
    end else begin
      entry_q <= bank_read_data;
    end
  end

  // NEXT STATE
  // The pin register holds this loop's entry only in T1, and a table read may
  // load it in any other cycle. The state is therefore taken from the pin
  // register in T1 alone and is kept in state_q from then on.
  assign entry = entry_q[8 * second_class_q +: 8];
  assign latest_state = select_q ? entry[5:0] : state_q;
  assign address_state = step_first ? 6'd0 : latest_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= 6'd0;
    end else begin
      state_q <= latest_state;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 2'b00;
    end else begin
      flags <= select_q ? entry[7:6] : 2'b00;
    end
  end

  // BANK ACCESS
  // Steps and configuration accesses never meet: cfg_fire is only raised for
  // an edge that is not a T0 edge.
  assign bank_enable = step_fire | cfg_fire;
  assign bank_write = cfg_fire & cfg_write;
  assign bank_address = cfg_fire ? cfg_word : {address_state, step_class[2:0]};
  assign bank_write_mask = cfg_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  sram_tbank u_bank (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data ({cfg_wdata, cfg_wdata}),
    .write_mask (bank_write_mask),
    .read_data  (bank_read_data)
  );

  // CONFIGURATION READ
  assign read_data = table_data_q ? (cfg_half ? entry_q[63:32] : entry_q[31:0]) : 32'd0;

endmodule
