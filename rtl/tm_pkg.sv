// ============================================================================
// tm_pkg.sv : shared sizes, header fields and link code
// ============================================================================

package tm_pkg;

  // ---------------------------------------------------------------- sizes
  // six or seven banks change no interface; the testbench also runs at six
`ifdef TM_NUM_BANKS
  localparam int NUM_BANKS      = `TM_NUM_BANKS;
`else
  localparam int NUM_BANKS      = 8;
`endif
  localparam int BANK_BITS      = 3;
  localparam int INDEX_BITS     = 8;
  localparam int PTR_BITS       = BANK_BITS + INDEX_BITS;
  localparam int CELLS_PER_BANK = 256;
  localparam int TOTAL_CELLS    = NUM_BANKS * CELLS_PER_BANK;
  localparam int COUNT_BITS     = 12;
  localparam int DATA_BITS      = 512;
  localparam int HDR_BITS       = 24;
  localparam int CHAINS         = 4;
  localparam int DATA_QUEUES    = 16;
  localparam int QUEUES         = 18;
  localparam int QUEUE_BITS     = 5;
  localparam int LEN_BITS       = 8;
  localparam int SCAN_PER_BANK  = 4;
  localparam int SCAN_TOP       = 4;
  localparam int SCAN_CHAINS    = SCAN_TOP + SCAN_PER_BANK * NUM_BANKS;

  // ---------------------------------------------------------------- read-return merge
  // Banks 0 to 5 stand along the band west of the notch and banks 6 and 7
  // under it. Each side merges its banks' read data in steps, one step a
  // column of the floorplan, from the column farthest from the notch's
  // corner to the nearest, where the side's merge register stands.
  localparam int MERGE_STEPS = 3;
  localparam logic [MERGE_STEPS-1:0][7:0] WEST_MERGE = {8'b0000_0101,    // banks 0 and 2
                                                         8'b0001_0010,    // banks 1 and 4
                                                         8'b0010_1000};   // banks 3 and 5
  localparam logic [MERGE_STEPS-1:0][7:0] EAST_MERGE = {8'b0100_0000,    // bank 6
                                                         8'b1000_0000,    // bank 7
                                                         8'b0000_0000};

  // queue numbers 16 and 17 are the trimmed-header queues of ports 0 and 1
  localparam int TRIM_QUEUE_0   = 16;
  localparam int TRIM_QUEUE_1   = 17;

  // ---------------------------------------------------------------- header fields
  localparam int HDR_QUEUE_LSB  = 0;
  localparam int HDR_PORT_BIT   = 3;
  localparam int HDR_SOP_BIT    = 4;
  localparam int HDR_EOP_BIT    = 5;
  localparam int HDR_LAST_LSB   = 6;
  localparam int HDR_FLOW_LSB   = 12;

  // ---------------------------------------------------------------- link entry
  // data bits: ptr[10:0], sop[11], eop[12], trim[13], len[21:14]
  localparam int LINK_DATA_BITS = 22;
  localparam int LINK_CHECK_BITS = 6;
  localparam int LINK_BITS      = LINK_DATA_BITS + LINK_CHECK_BITS;
  localparam int LINK_SOP_BIT   = 11;
  localparam int LINK_EOP_BIT   = 12;
  localparam int LINK_TRIM_BIT  = 13;
  localparam int LINK_LEN_LSB   = 14;

  typedef struct packed {
    logic [LEN_BITS-1:0] len;
    logic                trim;
    logic                eop;
    logic                sop;
    logic [PTR_BITS-1:0] ptr;
  } link_t;

  // Hamming position (1..27, powers of two skipped) of link data bit i
  function automatic int link_position(input int bit_index);
    int position;
    int count;
    position = 0;
    count = -1;
    while (count < bit_index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        count = count + 1;
      end
    end
    return position;
  endfunction

  // Hamming check k covers the data bits whose position has bit k set
  function automatic logic [LINK_DATA_BITS-1:0] link_mask(input int check_index);
    logic [LINK_DATA_BITS-1:0] mask;
    mask = '0;
    for (int i = 0; i < LINK_DATA_BITS; i++) begin
      mask[i] = ((link_position(i) >> check_index) & 1) == 1;
    end
    return mask;
  endfunction

  // position tables, folded at elaboration
  localparam logic [LINK_DATA_BITS-1:0] LINK_MASK_0 = link_mask(0);
  localparam logic [LINK_DATA_BITS-1:0] LINK_MASK_1 = link_mask(1);
  localparam logic [LINK_DATA_BITS-1:0] LINK_MASK_2 = link_mask(2);
  localparam logic [LINK_DATA_BITS-1:0] LINK_MASK_3 = link_mask(3);
  localparam logic [LINK_DATA_BITS-1:0] LINK_MASK_4 = link_mask(4);

  function automatic logic [4:0] link_checks(input logic [LINK_DATA_BITS-1:0] data);
    return {^(data & LINK_MASK_4), ^(data & LINK_MASK_3), ^(data & LINK_MASK_2),
            ^(data & LINK_MASK_1), ^(data & LINK_MASK_0)};
  endfunction

  // SEC-DED (28,22): word[21:0] data, word[26:22] Hamming checks, word[27] overall parity
  function automatic logic [LINK_BITS-1:0] link_encode(input logic [LINK_DATA_BITS-1:0] data);
    logic [4:0] check;
    logic       parity;
    check = link_checks(data);
    parity = (^data) ^ (^check);
    return {parity, check, data};
  endfunction

  // correct one flipped bit, flag two
  function automatic logic [LINK_DATA_BITS+1:0] link_decode(input logic [LINK_BITS-1:0] word);
    logic [4:0]                syndrome;
    logic                      parity;
    logic [LINK_DATA_BITS-1:0] data;
    logic [LINK_DATA_BITS-1:0] flip;
    logic                      corrected;
    logic                      uncorrectable;
    data = word[LINK_DATA_BITS-1:0];
    syndrome = word[26:22] ^ link_checks(data);
    parity = ^word;
    flip[0]  = syndrome == 5'd3;
    flip[1]  = syndrome == 5'd5;
    flip[2]  = syndrome == 5'd6;
    flip[3]  = syndrome == 5'd7;
    flip[4]  = syndrome == 5'd9;
    flip[5]  = syndrome == 5'd10;
    flip[6]  = syndrome == 5'd11;
    flip[7]  = syndrome == 5'd12;
    flip[8]  = syndrome == 5'd13;
    flip[9]  = syndrome == 5'd14;
    flip[10] = syndrome == 5'd15;
    flip[11] = syndrome == 5'd17;
    flip[12] = syndrome == 5'd18;
    flip[13] = syndrome == 5'd19;
    flip[14] = syndrome == 5'd20;
    flip[15] = syndrome == 5'd21;
    flip[16] = syndrome == 5'd22;
    flip[17] = syndrome == 5'd23;
    flip[18] = syndrome == 5'd24;
    flip[19] = syndrome == 5'd25;
    flip[20] = syndrome == 5'd26;
    flip[21] = syndrome == 5'd27;
    corrected = parity;
    uncorrectable = !parity && (syndrome != 5'd0);
    if (parity) begin
      data = data ^ flip;
    end
    return {uncorrectable, corrected, data};
  endfunction

endpackage
