module vmu_return import vmu_pkg::*; (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                sync_reset_n,
  input  logic                                scan_en,

  input  logic [LANES-1:0]                    lane_grant,
  input  logic [LANES-1:0]                    present_request,
  input  logic [LANES-1:0]                    present_store,
  input  logic [LANES-1:0][BANK_BITS-1:0]     present_bank,
  input  logic [LANES-1:0][ROB_BITS-1:0]      present_rob,

  input  logic                                retire,
  input  logic                                old_load,
  input  logic [TAG_BITS-1:0]                 old_tag,
  input  logic [ROB_BITS-1:0]                 old_rob,
  input  logic [LANES-1:0]                    old_active,

  output logic [LANES-1:0]                    ret_valid,
  output logic [LANES-1:0][BANK_BITS-1:0]     ret_bank,
  output logic [LANES-1:0][ROB_BITS-1:0]      ret_slot,
  output logic                                emit_valid,
  output logic [ROB_BITS-1:0]                 emit_slot,
  output logic [LANES-1:0]                    emit_active,
  output logic                                ld_valid,
  output logic [TAG_BITS-1:0]                 ld_tag
);

  localparam int RETURN_STAGES = 4;
  localparam int EMIT_STAGES = 5;

  // return controls, from the grant edge g to g+3
  logic [RETURN_STAGES-1:0][LANES-1:0]                return_valid;
  logic [RETURN_STAGES-1:0][LANES-1:0][BANK_BITS-1:0] return_bank;
  logic [RETURN_STAGES-1:0][LANES-1:0][ROB_BITS-1:0]  return_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= '0;
    end else begin
      return_valid[0] <= lane_grant & ~present_store;
      for (int k = 1; k < RETURN_STAGES; k++)
        return_valid[k] <= return_valid[k-1];
    end
  end

  for (genvar k = 0; k < RETURN_STAGES; k++) begin : g_return_stage
    logic [LANES-1:0]                load;
    logic [LANES-1:0][BANK_BITS-1:0] bank_source;
    logic [LANES-1:0][ROB_BITS-1:0]  slot_source;

    if (k == 0) begin : g_first
      assign load = present_request;
      assign bank_source = present_bank;
      assign slot_source = present_rob;
    end else begin : g_next
      assign load = return_valid[k-1];
      assign bank_source = return_bank[k-1];
      assign slot_source = return_slot[k-1];
    end

    for (genvar p = 0; p < SLICES; p++) begin : g_slice
      logic                                  pair_clock;
      logic [SLICE_LANES-1:0][BANK_BITS-1:0] bank_register;
      logic [SLICE_LANES-1:0][ROB_BITS-1:0]  slot_register;

      vmu_clock_gate u_pair_gate (
        .clk        (clk),
        .enable     (|load[SLICE_LANES*p +: SLICE_LANES]),
        .test_enable(scan_en),
        .gated_clk  (pair_clock)
      );

      always_ff @(posedge pair_clock) begin
        bank_register <= bank_source[SLICE_LANES*p +: SLICE_LANES];
        slot_register <= slot_source[SLICE_LANES*p +: SLICE_LANES];
      end

      assign return_bank[k][SLICE_LANES*p +: SLICE_LANES] = bank_register;
      assign return_slot[k][SLICE_LANES*p +: SLICE_LANES] = slot_register;
    end
  end

  assign ret_valid = return_valid[RETURN_STAGES-1];
  assign ret_bank = return_bank[RETURN_STAGES-1];
  assign ret_slot = return_slot[RETURN_STAGES-1];

  // emit controls, from the retiring edge t to t+4
  logic [EMIT_STAGES-1:0]                emit_stage_valid;
  logic [EMIT_STAGES-1:0][TAG_BITS-1:0]  emit_tag;
  logic [EMIT_STAGES-1:0][ROB_BITS-1:0]  emit_rob;
  logic [EMIT_STAGES-1:0][LANES-1:0]     emit_lanes;

  always_ff @(posedge clk) begin
    if (!reset_n)
      emit_stage_valid <= '0;
    else
      emit_stage_valid <= {emit_stage_valid[EMIT_STAGES-2:0], retire & old_load};
  end

  for (genvar k = 0; k < EMIT_STAGES; k++) begin : g_emit_stage
    logic                load;
    logic [TAG_BITS-1:0] tag_source;
    logic [ROB_BITS-1:0] rob_source;
    logic [LANES-1:0]    lanes_source;
    logic                stage_clock;
    logic [TAG_BITS-1:0] tag_register;
    logic [ROB_BITS-1:0] rob_register;
    logic [LANES-1:0]    lanes_register;

    if (k == 0) begin : g_first
      assign load = old_load;
      assign tag_source = old_tag;
      assign rob_source = old_rob;
      assign lanes_source = old_active;
    end else begin : g_next
      assign load = emit_stage_valid[k-1];
      assign tag_source = emit_tag[k-1];
      assign rob_source = emit_rob[k-1];
      assign lanes_source = emit_lanes[k-1];
    end

    vmu_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      tag_register <= tag_source;
      rob_register <= rob_source;
      lanes_register <= lanes_source;
    end

    assign emit_tag[k] = tag_register;
    assign emit_rob[k] = rob_register;
    assign emit_lanes[k] = lanes_register;
  end

  assign emit_valid = emit_stage_valid[EMIT_STAGES-1];
  assign emit_slot = emit_rob[EMIT_STAGES-1];
  assign emit_active = emit_lanes[EMIT_STAGES-1];

  // load response
  logic ld_valid_register;
  logic tag_clock;

  always_ff @(posedge clk) begin
    if (!reset_n)
      ld_valid_register <= 1'b0;
    else
      ld_valid_register <= emit_valid;
  end

  // gated by the tree as well, because a metastable first sample can release the
  // synchronizer output one cycle before the tree has cleared the registers
  assign ld_valid = ld_valid_register & sync_reset_n & reset_n;

  vmu_clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (emit_valid | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (!reset_n)
      ld_tag <= '0;
    else
      ld_tag <= emit_tag[EMIT_STAGES-1];
  end

endmodule
