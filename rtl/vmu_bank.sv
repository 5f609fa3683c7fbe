module vmu_bank
  import vmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 grant_valid,
  input  logic [ROW_BITS-1:0]  granted_row,
  input  logic [WORD_BITS-1:0] granted_data,
  input  logic [ELEMENTS-1:0]  granted_enable,
  input  logic                 granted_store,
  output logic [WORD_BITS-1:0] read_word
);

  localparam int ELEMENT_BITS = WORD_BITS / ELEMENTS;

  // bank request register
  logic                 request_valid;
  logic [ROW_BITS-1:0]  request_row;
  logic [WORD_BITS-1:0] request_data;
  logic [ELEMENTS-1:0]  request_enable;
  logic                 request_store;
  logic                 request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= grant_valid;
    end
  end

  vmu_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (grant_valid),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_row <= granted_row;
    request_data <= granted_data;
    request_enable <= granted_enable;
    request_store <= granted_store;
  end

  // access decode
  logic request_load;
  logic request_full;
  logic request_masked;

  assign request_load = request_valid & ~request_store;
  assign request_full = request_valid & request_store & (&request_enable);
  assign request_masked = request_valid & request_store & ~(&request_enable);

  // read-modify-write state
  logic                merge_write;
  logic [ELEMENTS-1:0] merge_keep;
  logic                read_load;
  logic [ELEMENTS-1:0] read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_write <= 1'b0;
      merge_keep <= '0;
      read_load <= 1'b0;
    end else begin
      merge_write <= request_masked;
      merge_keep <= {ELEMENTS{request_masked}} & ~request_enable;
      read_load <= request_load;
    end
  end

  always_ff @(posedge clk) begin
    read_enable <= request_enable;
  end

  // sram port
  logic                 sram_select;
  logic                 sram_write;
  logic [WORD_BITS-1:0] keep_mask;
  logic [WORD_BITS-1:0] write_data;
  logic [WORD_BITS-1:0] read_data;

  for (genvar e = 0; e < ELEMENTS; e++) begin : elements
    assign keep_mask[ELEMENT_BITS*e +: ELEMENT_BITS] = {ELEMENT_BITS{merge_keep[e]}};
  end

  // keep the merge to one mux level from the macro output to its write data, selected by flops.
  // the request register still holds the masked store here because the top grants nothing to this
  // bank in the cycle after one
  assign write_data = (read_data & keep_mask) | (request_data & ~keep_mask);

  assign sram_select = request_valid | merge_write;
  assign sram_write = request_full | merge_write;

  vmu_sram u_sram (
    .clk       (clk),
    .select    (sram_select),
    .write     (sram_write),
    .row       (request_row),
    .write_data(write_data),
    .read_data (read_data)
  );

  // bank read register
  logic [WORD_BITS-1:0] enable_mask;
  logic                 read_clk;

  for (genvar e = 0; e < ELEMENTS; e++) begin : read_elements
    assign enable_mask[ELEMENT_BITS*e +: ELEMENT_BITS] = {ELEMENT_BITS{read_enable[e]}};
  end

  vmu_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_load),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_data & enable_mask;
  end

endmodule
