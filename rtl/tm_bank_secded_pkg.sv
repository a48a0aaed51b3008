// ============================================================================
// tm_bank_secded_pkg.sv : code tables of the data lanes' SEC-DED
// ============================================================================

package tm_bank_secded_pkg;

  // eight Hamming checks cover both lane widths (152 and 128 data bits)
  localparam int HAMMING_BITS  = 8;
  localparam int CHECK_BITS    = HAMMING_BITS + 1;
  localparam int MAX_DATA_BITS = 152;

  // Hamming position (from 3, powers of two skipped) of data bit i
  function automatic int position(input int bit_index);
    int place;
    int count;
    place = 0;
    count = -1;
    while (count < bit_index) begin
      place = place + 1;
      if ((place & (place - 1)) != 0) begin
        count = count + 1;
      end
    end
    return place;
  endfunction

  // check k covers data bit i
  function automatic bit covers(input int bit_index, input int check_index);
    return ((position(bit_index) >> check_index) & 1) == 1;
  endfunction

  // data bits covered by check k, for elaboration-time masks only
  function automatic logic [MAX_DATA_BITS-1:0] check_mask(input int data_bits, input int check_index);
    logic [MAX_DATA_BITS-1:0] mask;
    mask = '0;
    for (int i = 0; i < data_bits; i++) begin
      mask[i] = covers(i, check_index);
    end
    return mask;
  endfunction

endpackage
