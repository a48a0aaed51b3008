// ============================================================================
// tm_release_walker.sv : release list that frees the cells of trimmed packets
// ============================================================================

module tm_release_walker
  import tm_pkg::*;
  import tm_write_pkg::*;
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
  input  logic [CHAINS-1:0][PTR_BITS-1:0]      last,
  input  logic [BUILDER_BITS-1:0]              links_queued,
  input  logic                                 link_sent,

  // joining links, queued by the builder in the cycle of start
  output logic [CHAINS-1:0]                    join_valid,
  output logic [CHAINS-1:0][PTR_BITS-1:0]      join_from,
  output logic [CHAINS-1:0][PTR_BITS-1:0]      join_to,

  // link reads
  output logic                                 request,
  output logic [BANK_BITS-1:0]                 request_bank,
  output logic [INDEX_BITS-1:0]                request_index,
  input  logic                                 go,
  input  logic [NUM_BANKS-1:0][LINK_BITS-1:0]  bank_lk_data,

  // accounting and events
  output logic                                 release_valid,
  output logic [3:0]                           release_queue,
  output logic [LEN_BITS-1:0]                  release_cells,
  output logic [LEN_BITS-1:0]                  release_drops,
  output logic                                 link_fixed,
  output logic                                 link_bad
);

  localparam int REMAIN_BITS = COUNT_BITS;

  typedef struct packed {
    logic                 valid;
    logic                 follow;
    logic [1:0]           chain;
    logic [BANK_BITS-1:0] bank;
  } read_tag_t;

  // ---------------------------------------------------------------- list state
  // Per chain: the next cell to read, the last cell on the list and the
  // cells not yet read. A chain waits while the link of its last read is on
  // its way back, and while builder links that were queued when a packet
  // joined it have not left for the link writer.
  logic [CHAINS-1:0][PTR_BITS-1:0]     pointer;
  logic [CHAINS-1:0][PTR_BITS-1:0]     tail;
  logic [CHAINS-1:0][REMAIN_BITS-1:0]  remain;
  logic [CHAINS-1:0]                   waiting;
  logic [CHAINS-1:0][BUILDER_BITS-1:0] ahead;
  logic [1:0]                          write_chain;
  logic [CHAINS-1:0]                   ready;
  logic [1:0]                          next_chain;
  logic [1:0]                          pick;
  logic                                found;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      ready[c] = remain[c] != '0 && !waiting[c] && ahead[c] == '0;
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

  // No read is issued in the cycle of an append, so that the append sees
  // the pointers and counts of its own cycle and not the late grant.
  assign request       = found && !start;
  assign request_bank  = pointer[pick][PTR_BITS-1:INDEX_BITS];
  assign request_index = pointer[pick][INDEX_BITS-1:0];

  // ---------------------------------------------------------------- cells of the new packet
  // Packet chain p holds cells p, p+4, ... below count. With keep, cell 0
  // stays as the trimmed header, so packet chain 0 starts at cell 4.
  logic [CHAINS-1:0][LEN_BITS-1:0]    packet_cells;
  logic [CHAINS-1:0][PTR_BITS-1:0]    packet_head;
  logic [LEN_BITS-1:0]                released;

  always_comb begin
    for (int p = 0; p < CHAINS; p++) begin
      packet_cells[p] = LEN_BITS'(({1'b0, count} + 9'(CHAINS - 1) - 9'(p)) >> 2);
      packet_head[p]  = first[p];
    end
    if (keep) begin
      packet_cells[0] = LEN_BITS'((count - LEN_BITS'(1)) >> 2);
      packet_head[0]  = fifth;
    end
    released = count - LEN_BITS'(keep);
  end

  // The n-th cell ever released lies on list chain n mod 4, as in a queue,
  // so a run of short packets spreads over all four chains. List chain c
  // takes packet chain c - write_chain + keep.
  logic [1:0]                         rotation;
  logic [CHAINS-1:0][LEN_BITS-1:0]    add_cells;
  logic [CHAINS-1:0][PTR_BITS-1:0]    add_head;
  logic [CHAINS-1:0][PTR_BITS-1:0]    add_tail;
  logic [CHAINS-1:0]                  add;
  logic [CHAINS-1:0]                  direct;

  assign rotation = write_chain - 2'(keep);

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      logic [1:0] p;
      p            = 2'(c) - rotation;
      add_cells[c] = packet_cells[p];
      add_head[c]  = packet_head[p];
      add_tail[c]  = last[p];
      add[c]       = start && add_cells[c] != '0;
    end
  end

  // Where the list still has unread cells on a chain, its tail is linked to
  // the packet's head through the builder's link queue. An empty chain, or
  // one whose tail read has issued, takes the head directly.
  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      join_valid[c] = add[c] && remain[c] != '0;
      direct[c]     = add[c] && remain[c] == '0;
      join_from[c]  = tail[c];
      join_to[c]    = add_head[c];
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
    for (int c = 0; c < CHAINS; c++) begin
      if (direct[c]) begin
        pointer[c] <= add_head[c];
      end else if (link_valid && !link_uncorrectable && link_chain == 2'(c)) begin
        pointer[c] <= link_checked[PTR_BITS-1:0];
      end
      if (add[c]) begin
        tail[c] <= add_tail[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ahead <= '0;
    end else begin
      for (int c = 0; c < CHAINS; c++) begin
        if (add[c]) begin
          ahead[c] <= links_queued;
        end else if (link_sent && ahead[c] != '0) begin
          ahead[c] <= ahead[c] - BUILDER_BITS'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      remain      <= '0;
      waiting     <= '0;
      next_chain  <= '0;
      write_chain <= '0;
    end else begin
      if (start) begin
        write_chain <= write_chain + released[1:0];
        for (int c = 0; c < CHAINS; c++) begin
          remain[c] <= remain[c] + REMAIN_BITS'(add_cells[c]);
        end
      end else if (go) begin
        remain[pick]  <= remain[pick] - REMAIN_BITS'(1);
        waiting[pick] <= remain[pick] != REMAIN_BITS'(1);
        next_chain    <= pick + 2'd1;
      end
      // An uncorrectable link ends its chain. The later cells of that chain,
      // those of a packet added in the same cycle included, stay allocated.
      if (link_valid) begin
        waiting[link_chain] <= 1'b0;
        if (link_uncorrectable) begin
          remain[link_chain] <= '0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- accounting
  // The packet leaves its data queue's count at once. Each of its stored
  // cells is a dropped cell, except cell 0 when it stays as a trimmed header.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    release_queue <= queue;
    release_cells <= count;
    release_drops <= released;
  end

  // idle flag for the unit testbench, which synthesis drops
  /* verilator lint_off UNUSEDSIGNAL */
  logic busy;
  /* verilator lint_on UNUSEDSIGNAL */

  assign busy = release_valid || remain != '0;

  // ---------------------------------------------------------------- checks
  // Disabled until the reset has been seen, so that a random start does not
  // fire them before the first reset edge. The flag feeds only the checks,
  // so synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [REMAIN_BITS+1:0] listed;

  always_comb begin
    listed = '0;
    for (int c = 0; c < CHAINS; c++) begin
      listed = listed + (REMAIN_BITS + 2)'(remain[c]);
    end
  end

  // the list never holds more cells than the store
  release_list_fits: assert property (@(posedge clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    listed <= (REMAIN_BITS + 2)'(TOTAL_CELLS));

  // an append and a read never meet, and a read only takes a listed cell
  // whose links have left
  release_read_listed: assert property (@(posedge clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    !(go && (start || remain[pick] == '0 || waiting[pick] || ahead[pick] != '0)));

  // a joining link never leads from the kept first cell of the packet
  release_join_not_kept: assert property (@(posedge clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    !(start && keep && |(join_valid & {join_from[3] == first[0], join_from[2] == first[0],
                                       join_from[1] == first[0], join_from[0] == first[0]})));

endmodule
