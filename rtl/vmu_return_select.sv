module vmu_return_select
  import vmu_pkg::*;
(
  input  logic [BANKS*WORD_BITS-1:0] rd_bus,
  input  logic [BANK_BITS-1:0]       ret_bank,
  output logic [WORD_BITS-1:0]       lane_word
);

  logic [BANKS-1:0] bank_select;

  assign bank_select = BANKS'(1) << ret_bank;

  always_comb begin
    lane_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_word = lane_word | (rd_bus[WORD_BITS*b +: WORD_BITS] & {WORD_BITS{bank_select[b]}});
    end
  end

endmodule
