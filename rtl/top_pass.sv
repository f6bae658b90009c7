// Two register stages that carry the capture bus across the block.
module top_pass #(
  parameter int WIDTH = 144
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pass_in,
  output logic [WIDTH-1:0] pass_out
);

  // Neither stage has a reset, so the bus keeps moving through a core reset
  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= pass_in;
    stage2_q <= stage1_q;
  end

  assign pass_out = stage2_q;

endmodule
