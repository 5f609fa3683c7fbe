`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int ALTERNATING = 64;
  localparam int WALKING = 32;

  localparam int EDGES = LONGEST_CHAIN + ALTERNATING + 2 * WALKING + 16;

  // bit entered before edge k: alternating, a walking one, a walking zero, then alternating again,
  // shifted by the chain number so that two crossed chains differ
  function automatic bit pattern(int chain, int k);
    if (k <= ALTERNATING) return bit'((k + chain) % 2);
    if (k <= ALTERNATING + WALKING) return k == ALTERNATING + 1 + chain;
    if (k <= ALTERNATING + 2 * WALKING) return k != ALTERNATING + WALKING + 1 + chain;
    return bit'((k + chain) % 2);
  endfunction

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // mode shift, 100 MHz
  always #5 clk = ~clk;

  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      scan_in[chain] = pattern(chain, 1);
    end

    for (int k = 1; k <= EDGES; k++) begin
      @(posedge clk);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        bit expected;
        entered = k - chain_length(chain) + 1;
        if (entered >= 1) begin
          expected = pattern(chain, entered) ^ chain_inverted(chain);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d edge %0d: scan_out %b, expected %b (bit entered before edge %0d)",
                       chain, k, scan_out[chain], expected, entered);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, k + 1);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0s, %0d bits compared, %0d mismatches", chain, chain_length(chain),
               chain_inverted(chain) ? "inverted" : "not inverted", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < ALTERNATING + 2 * WALKING) failed++;
    end
    $display("%0d edges shifted", EDGES);
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
