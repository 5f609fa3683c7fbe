module vmu_slice
  import vmu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [LANES*ROW_BITS-1:0]            lane_row,
  input  logic [LANES*WORD_BITS-1:0]           lane_data,
  input  logic [LANES*ELEMENTS-1:0]            lane_enable,
  input  logic [LANES-1:0]                     lane_store,
  input  logic [SLICE_BANKS-1:0]               grant_valid,
  input  logic [SLICE_BANKS*LANE_BITS-1:0]     grant_lane,
  input  logic [SLICE_LANES-1:0]               ret_valid,
  input  logic [SLICE_LANES*BANK_BITS-1:0]     ret_bank,
  input  logic [SLICE_LANES*ROB_BITS-1:0]      ret_slot,
  input  logic                                 emit_valid,
  input  logic [ROB_BITS-1:0]                  emit_slot,
  input  logic [SLICE_LANES-1:0]               emit_active,
  input  logic [BANKS*WORD_BITS-1:0]           rd_bus,
  output logic [SLICE_BANKS*WORD_BITS-1:0]     rd_local,
  output logic [SLICE_LANES*WORD_BITS-1:0]     ld_data,
  input  logic                                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                           scan_out
);

  // banks
  for (genvar k = 0; k < SLICE_BANKS; k++) begin : banks
    logic [ROW_BITS-1:0]  granted_row;
    logic [WORD_BITS-1:0] granted_data;
    logic [ELEMENTS-1:0]  granted_enable;
    logic                 granted_store;

    vmu_xbar_slice u_xbar (
      .lane_row      (lane_row),
      .lane_data     (lane_data),
      .lane_enable   (lane_enable),
      .lane_store    (lane_store),
      .grant_lane    (grant_lane[LANE_BITS*k +: LANE_BITS]),
      .granted_row   (granted_row),
      .granted_data  (granted_data),
      .granted_enable(granted_enable),
      .granted_store (granted_store)
    );

    vmu_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .grant_valid   (grant_valid[k]),
      .granted_row   (granted_row),
      .granted_data  (granted_data),
      .granted_enable(granted_enable),
      .granted_store (granted_store),
      .read_word     (rd_local[WORD_BITS*k +: WORD_BITS])
    );
  end

  // return lanes
  for (genvar j = 0; j < SLICE_LANES; j++) begin : lanes
    logic [WORD_BITS-1:0] lane_word;

    vmu_return_select u_return_select (
      .rd_bus   (rd_bus),
      .ret_bank (ret_bank[BANK_BITS*j +: BANK_BITS]),
      .lane_word(lane_word)
    );

    vmu_rob u_rob (
      .clk        (clk),
      .scan_en    (scan_en),
      .ret_valid  (ret_valid[j]),
      .ret_slot   (ret_slot[ROB_BITS*j +: ROB_BITS]),
      .lane_word  (lane_word),
      .emit_valid (emit_valid),
      .emit_slot  (emit_slot),
      .emit_active(emit_active[j]),
      .ld_data    (ld_data[WORD_BITS*j +: WORD_BITS])
    );
  end

  // scan_in stays open and scan_out is tied low until the chains are stitched after placement
  assign scan_out = '0;

endmodule
