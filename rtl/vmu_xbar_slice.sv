module vmu_xbar_slice
  import vmu_pkg::*;
(
  input  logic [LANES*ROW_BITS-1:0]  lane_row,
  input  logic [LANES*WORD_BITS-1:0] lane_data,
  input  logic [LANES*ELEMENTS-1:0]  lane_enable,
  input  logic [LANES-1:0]           lane_store,
  input  logic [LANE_BITS-1:0]       grant_lane,
  output logic [ROW_BITS-1:0]        granted_row,
  output logic [WORD_BITS-1:0]       granted_data,
  output logic [ELEMENTS-1:0]        granted_enable,
  output logic                       granted_store
);

  logic [LANES-1:0] lane_select;

  assign lane_select = LANES'(1) << grant_lane;

  // one and-or term per lane keeps each output bit beside its own pins
  always_comb begin
    granted_row = '0;
    granted_data = '0;
    granted_enable = '0;
    granted_store = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      granted_row = granted_row | (lane_row[ROW_BITS*l +: ROW_BITS] & {ROW_BITS{lane_select[l]}});
      granted_data = granted_data | (lane_data[WORD_BITS*l +: WORD_BITS] & {WORD_BITS{lane_select[l]}});
      granted_enable = granted_enable | (lane_enable[ELEMENTS*l +: ELEMENTS] & {ELEMENTS{lane_select[l]}});
      granted_store = granted_store | (lane_store[l] & lane_select[l]);
    end
  end

endmodule
