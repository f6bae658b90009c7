// Shifts a random pattern into each chain and finds the delay at which it leaves.
module scan_shift_driver #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int WINDOW = 64;              // least number of compared bits

  int unsigned       cycles;
  int                seeds [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  function automatic bit follows(int chain, int delay, bit inverted);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= WINDOW) begin
      $fatal(1, "SCAN no cycle count given");
    end
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      seeds[chain] = 1009 * (chain + 1);
    end
    scan_in = '0;

    // SHIFT
    // Each bit is driven on the falling edge and the outputs are read just after it, so a chain of
    // length N shows the bit driven N cycles before.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $random(seeds[chain]) & 1;
      end
      sent[cycle] = scan_in;
      #1;
      seen[cycle] = scan_out;
    end

    // DELAYS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = 0;
      for (int delay = 0; delay <= cycles - WINDOW && !found; delay++) begin
        if (follows(chain, delay, 1'b0)) begin
          $display("SCAN chain %0d delay %0d inverted 0", chain, delay);
          found = 1;
        end else if (follows(chain, delay, 1'b1)) begin
          $display("SCAN chain %0d delay %0d inverted 1", chain, delay);
          found = 1;
        end
      end
      if (!found) begin
        $display("SCAN chain %0d broken", chain);
      end
    end
    $display("SCAN done after %0d cycles", cycles);
    $finish;
  end

endmodule
