// ============================================================================
// tm_bank_secded_decode.sv : SEC-DED correction of one lane
// ============================================================================

module tm_bank_secded_decode
  import tm_bank_secded_pkg::*;
#(
  parameter int DATA_BITS = 128
) (
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] check,
  output logic [DATA_BITS-1:0]  corrected,
  output logic                  fixed,
  output logic                  error
);

  localparam int LAST_POSITION = position(DATA_BITS - 1);

  logic [CHECK_BITS-1:0]   expected;
  logic [HAMMING_BITS-1:0] syndrome;
  logic                    odd;
  logic                    in_range;

  tm_bank_secded_encode #(
    .DATA_BITS (DATA_BITS)
  ) u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = check[HAMMING_BITS-1:0] ^ expected[HAMMING_BITS-1:0];
  assign odd      = expected[HAMMING_BITS] ^ check[HAMMING_BITS] ^ (^syndrome);
  assign in_range = syndrome <= HAMMING_BITS'(LAST_POSITION);

  // An odd word whose syndrome names no position has three or more flips,
  // so it is reported as uncorrectable rather than corrected.
  assign fixed = odd & in_range;
  assign error = odd ? ~in_range : (syndrome != '0);

  // correction at each data bit's position
  for (genvar i = 0; i < DATA_BITS; i++) begin : g_correct
    localparam logic [HAMMING_BITS-1:0] POSITION = HAMMING_BITS'(position(i));
    assign corrected[i] = data[i] ^ (odd & (syndrome == POSITION));
  end

endmodule
