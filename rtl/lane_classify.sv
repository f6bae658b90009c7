// Masked-compare rules that classify both symbols of a pair for four expressions.
module lane_classify #(
  parameter int RULES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] pair,            // capture bank pin register
  input  logic        rule_write,
  input  logic [1:0]  rule_expression,
  input  logic [4:0]  rule_index,
  input  logic        rule_part,       // 0 mask and value, 1 enable and class
  input  logic [31:0] rule_data,
  output logic [31:0] rule_read_data,
  output logic [23:0] classes          // 6 bits an expression, first symbol low
);

  logic [15:0] value [4][RULES];
  logic [15:0] mask [4][RULES];
  logic        enable [4][RULES];
  logic [2:0]  rule_class [4][RULES];
  logic [23:0] next_classes;

  // RULE REGISTERS
  // Every rule part has its own clock gate, so the registers take rule_data
  // with no load enable in front of them.
  for (genvar e = 0; e < 4; e++) begin : g_expression
    for (genvar r = 0; r < RULES; r++) begin : g_rule
      logic        match_write;
      logic        low_clk;
      logic        high_clk;
      logic [15:0] value_q;
      logic [15:0] mask_q;
      logic        enable_q;
      logic [2:0]  class_q;

      assign match_write = rule_write & (rule_expression == e) & (rule_index == r);

      clock_gate u_low_gate (
        .clk         (clk),
        .enable      (match_write & ~rule_part),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      clock_gate u_high_gate (
        .clk         (clk),
        .enable      (match_write & rule_part),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      always_ff @(posedge low_clk or negedge rst_n) begin
        if (!rst_n) begin
          value_q <= 16'd0;
          mask_q <= 16'd0;
        end else begin
          value_q <= rule_data[15:0];
          mask_q <= rule_data[31:16];
        end
      end

      always_ff @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
          class_q <= 3'd0;
        end else begin
          enable_q <= rule_data[31];
          class_q <= rule_data[2:0];
        end
      end

      assign value[e][r] = value_q;
      assign mask[e][r] = mask_q;
      assign enable[e][r] = enable_q;
      assign rule_class[e][r] = class_q;
    end
  end

  // RULE READ
  always_comb begin
    logic [31:0] word;
    rule_read_data = 32'd0;
    for (int e = 0; e < 4; e++) begin
      for (int r = 0; r < RULES; r++) begin
        word = rule_part ? {enable[e][r], 28'd0, rule_class[e][r]} : {mask[e][r], value[e][r]};
        if (rule_expression == 2'(e) && rule_index == 5'(r)) begin
          rule_read_data = rule_read_data | word;
        end
      end
    end
  end

  // CLASSIFY
  // Lowest-numbered hit wins. Each rule is qualified by the absence of hits
  // below it and the classes are OR-ed, which keeps the depth logarithmic.
  always_comb begin
    logic [15:0]      symbol;
    logic [RULES-1:0] hit;
    logic [RULES-1:0] first_hit;
    logic [2:0]       symbol_class;
    next_classes = 24'd0;
    for (int e = 0; e < 4; e++) begin
      for (int s = 0; s < 2; s++) begin
        symbol = pair[16 * s +: 16];
        for (int r = 0; r < RULES; r++) begin
          hit[r] = enable[e][r] & (((symbol ^ value[e][r]) & mask[e][r]) == 16'd0);
        end
        for (int r = 0; r < RULES; r++) begin
          first_hit[r] = hit[r] & ~|(hit & RULES'((32'd1 << r) - 32'd1));
        end
        symbol_class = 3'd0;
        for (int r = 0; r < RULES; r++) begin
          symbol_class = symbol_class | ({3{first_hit[r]}} & rule_class[e][r]);
        end
        next_classes[6 * e + 3 * s +: 3] = symbol_class;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      classes <= 24'd0;
    end else begin
      classes <= next_classes;
    end
  end

endmodule
