module vmu_issue import vmu_pkg::*; (
  input  logic                                       clk,
  input  logic                                       reset_n,
  input  logic                                       scan_en,

  input  logic [BANKS-1:0][LANES-1:0]                grant,
  input  logic [LANES-1:0]                           present_request,
  input  logic [LANES-1:0][ENTRY_BITS-1:0]           present_entry,
  input  logic [LANES-1:0]                           present_store,

  input  logic [ENTRIES-1:0][LANES-1:0][ROW_BITS-1:0]  entry_row,
  input  logic [ENTRIES-1:0][LANES-1:0][WORD_BITS-1:0] entry_data,
  input  logic [ENTRIES-1:0][LANES-1:0][ELEMENTS-1:0]  entry_enable,

  output logic [BANKS-1:0]                           grant_valid,
  output logic [BANKS-1:0][LANE_BITS-1:0]            grant_lane,
  output logic [LANES-1:0][ROW_BITS-1:0]             lane_row,
  output logic [LANES-1:0][WORD_BITS-1:0]            lane_data,
  output logic [LANES-1:0][ELEMENTS-1:0]             lane_enable,
  output logic [LANES-1:0]                           lane_store
);

  // grant registers
  logic [BANKS-1:0][LANE_BITS-1:0] grant_index;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LANE_BITS-1:0] index;

    always_comb begin
      index = '0;
      for (int l = 0; l < LANES; l++)
        index = index | (grant[b][l] ? LANE_BITS'(l) : '0);
    end

    assign grant_index[b] = index;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      grant_valid <= '0;
    else
      for (int b = 0; b < BANKS; b++)
        grant_valid[b] <= |grant[b];
  end

  always_ff @(posedge clk) begin
    grant_lane <= grant_index;
  end

  // lane payload of the presented request
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [ENTRIES-1:0][ROW_BITS-1:0]  row_choice;
    logic [ENTRIES-1:0][WORD_BITS-1:0] data_choice;
    logic [ENTRIES-1:0][ELEMENTS-1:0]  enable_choice;
    logic                              payload_clock;
    logic [ROW_BITS-1:0]               row_register;
    logic [WORD_BITS-1:0]              data_register;
    logic [ELEMENTS-1:0]               enable_register;
    logic                              store_register;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign row_choice[e] = entry_row[e][l];
      assign data_choice[e] = entry_data[e][l];
      assign enable_choice[e] = entry_enable[e][l];
    end

    vmu_clock_gate u_payload_gate (
      .clk        (clk),
      .enable     (present_request[l]),
      .test_enable(scan_en),
      .gated_clk  (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      row_register <= row_choice[present_entry[l]];
      data_register <= data_choice[present_entry[l]];
      enable_register <= enable_choice[present_entry[l]];
      store_register <= present_store[l];
    end

    assign lane_row[l] = row_register;
    assign lane_data[l] = data_register;
    assign lane_enable[l] = enable_register;
    assign lane_store[l] = store_register;
  end

endmodule
