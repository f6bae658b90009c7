// Reset synchroniser that aligns both assertion and release to the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // The raw reset only feeds a D chain, with no asynchronous clear, so every
  // register of the domain enters and leaves reset on the same clock edge.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  // Scan controls the resets directly from the port
  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
