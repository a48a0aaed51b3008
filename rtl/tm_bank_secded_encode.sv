// ============================================================================
// tm_bank_secded_encode.sv : SEC-DED check bits of one lane
// ============================================================================

module tm_bank_secded_encode
  import tm_bank_secded_pkg::*;
#(
  parameter int DATA_BITS = 128
) (
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  logic [HAMMING_BITS-1:0] hamming;

  always_comb begin
    hamming = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      for (int k = 0; k < HAMMING_BITS; k++) begin
        if (covers(i, k)) begin
          hamming[k] = hamming[k] ^ data[i];
        end
      end
    end
  end

  // parity of the whole word on top
  assign check = {(^data) ^ (^hamming), hamming};

endmodule
