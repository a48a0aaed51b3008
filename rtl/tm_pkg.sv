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

  // SEC-DED (28,22): word[21:0] data, word[26:22] Hamming checks, word[27] overall parity
  function automatic logic [LINK_BITS-1:0] link_encode(input logic [LINK_DATA_BITS-1:0] data);
    logic [4:0] check;
    logic       parity;
    check = '0;
    for (int i = 0; i < LINK_DATA_BITS; i++) begin
      for (int k = 0; k < 5; k++) begin
        if (((link_position(i) >> k) & 1) == 1) begin
          check[k] = check[k] ^ data[i];
        end
      end
    end
    parity = (^data) ^ (^check);
    return {parity, check, data};
  endfunction

  // correct one flipped bit, flag two
  function automatic logic [LINK_DATA_BITS+1:0] link_decode(input logic [LINK_BITS-1:0] word);
    logic [4:0]                syndrome;
    logic                      parity;
    logic [LINK_DATA_BITS-1:0] data;
    logic                      corrected;
    logic                      uncorrectable;
    syndrome = word[26:22];
    data = word[LINK_DATA_BITS-1:0];
    for (int i = 0; i < LINK_DATA_BITS; i++) begin
      for (int k = 0; k < 5; k++) begin
        if (((link_position(i) >> k) & 1) == 1) begin
          syndrome[k] = syndrome[k] ^ word[i];
        end
      end
    end
    parity = ^word;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (parity) begin
      corrected = 1'b1;
      for (int i = 0; i < LINK_DATA_BITS; i++) begin
        if (syndrome == 5'(link_position(i))) begin
          data[i] = ~data[i];
        end
      end
    end else if (syndrome != 5'd0) begin
      uncorrectable = 1'b1;
    end
    return {uncorrectable, corrected, data};
  endfunction

endpackage
