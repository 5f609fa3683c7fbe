module vmu_hash import vmu_pkg::*; (
  input  logic [ADDR_BITS-1:0]   address,
  input  logic [MATRIX_BITS-1:0] matrix,
  output logic [BANK_BITS-1:0]   bank
);

  for (genvar r = 0; r < BANK_BITS; r++) begin : g_bit
    assign bank[r] = address[r] ^ (^(matrix[ROW_BITS*r +: ROW_BITS] & address[ADDR_BITS-1:BANK_BITS]));
  end

endmodule
