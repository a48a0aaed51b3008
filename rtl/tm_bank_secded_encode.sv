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

  // position tables, folded at elaboration
  localparam logic [DATA_BITS-1:0] MASK_0 = DATA_BITS'(check_mask(DATA_BITS, 0));
  localparam logic [DATA_BITS-1:0] MASK_1 = DATA_BITS'(check_mask(DATA_BITS, 1));
  localparam logic [DATA_BITS-1:0] MASK_2 = DATA_BITS'(check_mask(DATA_BITS, 2));
  localparam logic [DATA_BITS-1:0] MASK_3 = DATA_BITS'(check_mask(DATA_BITS, 3));
  localparam logic [DATA_BITS-1:0] MASK_4 = DATA_BITS'(check_mask(DATA_BITS, 4));
  localparam logic [DATA_BITS-1:0] MASK_5 = DATA_BITS'(check_mask(DATA_BITS, 5));
  localparam logic [DATA_BITS-1:0] MASK_6 = DATA_BITS'(check_mask(DATA_BITS, 6));
  localparam logic [DATA_BITS-1:0] MASK_7 = DATA_BITS'(check_mask(DATA_BITS, 7));

  logic [HAMMING_BITS-1:0] hamming;

  assign hamming[0] = ^(data & MASK_0);
  assign hamming[1] = ^(data & MASK_1);
  assign hamming[2] = ^(data & MASK_2);
  assign hamming[3] = ^(data & MASK_3);
  assign hamming[4] = ^(data & MASK_4);
  assign hamming[5] = ^(data & MASK_5);
  assign hamming[6] = ^(data & MASK_6);
  assign hamming[7] = ^(data & MASK_7);

  // parity of the whole word on top
  assign check = {(^data) ^ (^hamming), hamming};

endmodule
