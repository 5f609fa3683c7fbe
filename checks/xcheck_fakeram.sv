`timescale 1ns/1ps

package xcheck_state;
  bit sram_checks_armed = 1'b0;
  int sram_unknown_controls = 0;
endpackage

module fakeram_256x64
  import xcheck_state::*;
(
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // controls
  always @(posedge clk) begin
    if (sram_checks_armed && ($isunknown(ce_in) || ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      if (sram_unknown_controls < 8) begin
        $display("%m: unknown control at %0.3f ns: ce_in %b, we_in %b, addr_in %h", $realtime, ce_in, we_in, addr_in);
      end
      sram_unknown_controls++;
    end
  end

  // The output is unknown after a write, after a cycle without access and after any unknown control, so that
  // a design that samples it then shows X downstream rather than a value that the macro does not promise.
  // It changes 20 ps after the edge, like the flops, so that registers behind a deeper clock branch never
  // take it at the same edge.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= #0.02 memory[addr_in];
    end else begin
      rd_out <= #0.02 'x;
    end
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (int row = 0; row < 256; row++) memory[row] <= 'x;
    end
  end

endmodule
