module vmu_rob
  import vmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 ret_valid,
  input  logic [ROB_BITS-1:0]  ret_slot,
  input  logic [WORD_BITS-1:0] lane_word,
  input  logic                 emit_valid,
  input  logic [ROB_BITS-1:0]  emit_slot,
  input  logic                 emit_active,
  output logic [WORD_BITS-1:0] ld_data
);

  // entries
  logic [WORD_BITS-1:0] entry [ROB_ENTRIES];

  for (genvar i = 0; i < ROB_ENTRIES; i++) begin : entries
    logic                 entry_write;
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word;

    assign entry_write = ret_valid & (ret_slot == ROB_BITS'(i));

    vmu_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_write),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= lane_word;
    end

    assign entry[i] = word;
  end

  // output register
  logic                 emit_clk;
  logic [WORD_BITS-1:0] emit_word;

  assign emit_word = emit_active ? entry[emit_slot] : '0;

  vmu_clock_gate u_emit_gate (
    .clk        (clk),
    .enable     (emit_valid),
    .test_enable(scan_en),
    .gated_clk  (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    ld_data <= emit_word;
  end

endmodule
