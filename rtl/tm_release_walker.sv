// ============================================================================
// tm_release_walker.sv : frees the stored cells of a trimmed packet
// ============================================================================

module tm_release_walker
  import tm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst_n,

  // packet from the builder
  input  logic                                 start,
  input  logic                                 keep,
  input  logic [LEN_BITS-1:0]                  count,
  input  logic [3:0]                           queue,
  input  logic [CHAINS-1:0][PTR_BITS-1:0]      first,
  input  logic [PTR_BITS-1:0]                  fifth,
  input  logic                                 links_ready,
  output logic                                 busy,

  // link reads
  output logic                                 request,
  output logic [BANK_BITS-1:0]                 request_bank,
  output logic [INDEX_BITS-1:0]                request_index,
  input  logic                                 go,
  input  logic [NUM_BANKS-1:0][LINK_BITS-1:0]  bank_lk_data,

  // accounting and events
  output logic                                 release_valid,
  output logic [3:0]                           release_queue,
  output logic                                 release_drop,
  output logic                                 link_fixed,
  output logic                                 link_bad
);

  localparam int REMAIN_BITS = 7;

  typedef struct packed {
    logic                 valid;
    logic                 follow;
    logic [1:0]           chain;
    logic [BANK_BITS-1:0] bank;
  } read_tag_t;

  // ---------------------------------------------------------------- chains
  // remain counts the cells still to read on each chain. A chain waits while
  // the link of its last read is on its way back.
  logic [CHAINS-1:0][PTR_BITS-1:0]    pointer;
  logic [CHAINS-1:0][REMAIN_BITS-1:0] remain;
  logic [CHAINS-1:0]                  waiting;
  logic [CHAINS-1:0]                  ready;
  logic [1:0]                         next_chain;
  logic [1:0]                         pick;
  logic                               found;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      ready[c] = remain[c] != '0 && !waiting[c];
    end
  end

  // round robin from next_chain
  always_comb begin
    pick  = next_chain;
    found = 1'b0;
    for (int offset = CHAINS - 1; offset >= 0; offset--) begin
      if (ready[2'(next_chain + 2'(offset))]) begin
        pick  = 2'(next_chain + 2'(offset));
        found = 1'b1;
      end
    end
  end

  assign request       = links_ready && found;
  assign request_bank  = pointer[pick][PTR_BITS-1:INDEX_BITS];
  assign request_index = pointer[pick][INDEX_BITS-1:0];

  // ---------------------------------------------------------------- cells per chain
  // Chain c holds cells c, c+4, ... below count. With keep, cell 0 stays, so
  // chain 0 starts at cell 4.
  logic [CHAINS-1:0][REMAIN_BITS-1:0] start_remain;
  logic [CHAINS-1:0][PTR_BITS-1:0]    start_pointer;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      start_remain[c]  = REMAIN_BITS'(({1'b0, count} + 9'(CHAINS - 1) - 9'(c)) >> 2);
      start_pointer[c] = first[c];
    end
    if (keep) begin
      start_remain[0]  = REMAIN_BITS'(({1'b0, count} - 9'd1) >> 2);
      start_pointer[0] = fifth;
    end
  end

  // ---------------------------------------------------------------- link return
  // The bank's link leaves its SRAM between edges 2 and 3 after the read
  // command, so three tag stages line up with it.
  read_tag_t                  stage_1;
  read_tag_t                  stage_2;
  read_tag_t                  stage_3;
  logic                       link_valid;
  logic [1:0]                 link_chain;
  logic [LINK_BITS-1:0]       link_raw;
  logic [LINK_DATA_BITS+1:0]  link_checked;
  logic                       link_corrected;
  logic                       link_uncorrectable;

  always_ff @(posedge clk) begin
    link_raw <= bank_lk_data[stage_3.bank];
  end

  assign link_checked       = link_decode(link_raw);
  assign link_corrected     = link_checked[LINK_DATA_BITS];
  assign link_uncorrectable = link_checked[LINK_DATA_BITS+1];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_1    <= '0;
      stage_2    <= '0;
      stage_3    <= '0;
      link_valid <= 1'b0;
      link_chain <= '0;
      link_fixed <= 1'b0;
      link_bad   <= 1'b0;
    end else begin
      stage_1.valid  <= go;
      stage_1.follow <= remain[pick] != REMAIN_BITS'(1);
      stage_1.chain  <= pick;
      stage_1.bank   <= request_bank;
      stage_2        <= stage_1;
      stage_3        <= stage_2;
      link_valid     <= stage_3.valid && stage_3.follow;
      link_chain     <= stage_3.chain;
      link_fixed     <= link_valid && link_corrected && !link_uncorrectable;
      link_bad       <= link_valid && link_uncorrectable;
    end
  end

  // ---------------------------------------------------------------- chain state
  always_ff @(posedge clk) begin
    if (start) begin
      pointer <= start_pointer;
    end else if (link_valid && !link_uncorrectable) begin
      pointer[link_chain] <= link_checked[PTR_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      remain     <= '0;
      waiting    <= '0;
      next_chain <= '0;
    end else if (start) begin
      remain     <= start_remain;
      waiting    <= '0;
      next_chain <= '0;
    end else begin
      if (go) begin
        remain[pick]  <= remain[pick] - REMAIN_BITS'(1);
        waiting[pick] <= remain[pick] != REMAIN_BITS'(1);
        next_chain    <= pick + 2'd1;
      end
      // an uncorrectable link ends its chain, whose later cells stay allocated
      if (link_valid) begin
        waiting[link_chain] <= 1'b0;
        if (link_uncorrectable) begin
          remain[link_chain] <= '0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- release count
  // Cells 0 to count-1 leave the queue's count at one per cycle. Each is a
  // dropped cell except cell 0 when it stays as a trimmed header.
  logic [LEN_BITS-1:0] release_left;
  logic                release_keep;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_left <= '0;
      release_keep <= 1'b0;
    end else if (start) begin
      release_left <= count;
      release_keep <= keep;
    end else if (release_valid) begin
      release_left <= release_left - LEN_BITS'(1);
      release_keep <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      release_queue <= queue;
    end
  end

  assign release_valid = release_left != '0;
  assign release_drop  = release_valid && !release_keep;
  assign busy          = release_valid || remain != '0;

endmodule
