// ============================================================================
// tm_packet_builder.sv : packet chains, builder links and appends
// ============================================================================

module tm_packet_builder
  import tm_pkg::*;
  import tm_write_pkg::*;
(
  input  logic                            clk,
  input  logic                            core_rst_n,

  // decided cell at the head of the skid buffer
  input  logic                            head_valid,
  input  cell_tag_t                       head_tag,
  output logic                            head_pop,

  // allocator
  output logic                            want,
  input  logic                            grant,
  input  logic [PTR_BITS-1:0]             cell_ptr,

  // append to the queue manager
  output logic                            app_valid,
  input  logic                            app_ready,
  input  logic                            app_clear,
  output logic [QUEUE_BITS-1:0]           app_queue,
  output logic [LEN_BITS-1:0]             app_len,
  output logic                            app_trim,
  output logic [CHAINS-1:0][PTR_BITS-1:0] app_first,
  output logic [CHAINS-1:0][PTR_BITS-1:0] app_last,

  // builder link to the link writer
  output logic                            bl_valid,
  input  logic                            bl_ready,
  output logic [PTR_BITS-1:0]             bl_from,
  output logic [LINK_DATA_BITS-1:0]       bl_link,

  // release walker
  output logic                            walk_start,
  output logic                            walk_keep,
  output logic [LEN_BITS-1:0]             walk_count,
  output logic [3:0]                      walk_queue,
  output logic [CHAINS-1:0][PTR_BITS-1:0] walk_first,
  output logic [PTR_BITS-1:0]             walk_fifth,
  output logic [CHAINS-1:0][PTR_BITS-1:0] walk_last,
  output logic [BUILDER_BITS-1:0]         walk_links_queued,
  output logic                            walk_link_sent,
  input  logic [CHAINS-1:0]               join_valid,
  input  logic [CHAINS-1:0][PTR_BITS-1:0] join_from,
  input  logic [CHAINS-1:0][PTR_BITS-1:0] join_to,

  // events
  output logic                            drop_cell,
  output logic                            trim_packet
);

  localparam int DEPTH           = 3;
  localparam int DEPTH_BITS      = 2;
  localparam int LINK_DEPTH      = BUILDER_LINKS;
  localparam int LINK_COUNT_BITS = BUILDER_BITS;

  typedef struct packed {
    logic [QUEUE_BITS-1:0]           queue_id;
    logic [LEN_BITS-1:0]             len;
    logic                            trim;
    logic [CHAINS-1:0][PTR_BITS-1:0] first;
    logic [CHAINS-1:0][PTR_BITS-1:0] last;
  } append_t;

  typedef struct packed {
    logic [PTR_BITS-1:0] from;
    logic [PTR_BITS-1:0] to;
    logic                eop;
  } builder_link_t;

  // ---------------------------------------------------------------- taken cell
  // The cell that left the skid buffer at the last edge. Its pointer comes
  // from the allocator's command registers of that edge.
  logic      taken_valid;
  cell_tag_t taken_tag;

  always_ff @(posedge clk) begin
    taken_tag <= head_tag;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= head_pop;
    end
  end

  logic                  taken_stored;
  logic                  taken_cell;
  logic                  taken_fail;
  logic                  push_link;
  logic                  push_append;
  logic [1:0]            chain;
  logic [QUEUE_BITS-1:0] taken_trim_queue;

  assign taken_stored     = taken_valid && taken_tag.store;
  assign taken_cell       = taken_stored && !taken_tag.header;
  assign taken_fail       = taken_valid && taken_tag.fail;
  assign chain            = taken_tag.index[1:0];
  assign push_link        = taken_cell && taken_tag.index >= LEN_BITS'(CHAINS);
  assign push_append      = (taken_stored && (taken_tag.header || taken_tag.eop)) || (taken_fail && taken_tag.keep);
  assign taken_trim_queue = taken_tag.data_queue[3] ? QUEUE_BITS'(TRIM_QUEUE_1) : QUEUE_BITS'(TRIM_QUEUE_0);

  // ---------------------------------------------------------------- room for the head cell
  // Counted from registers with the taken cell's own entries, so the
  // allocator's late grant does not reach these counters. An entry that
  // leaves at this edge frees its place. The shifts come from the link
  // writer and the queue manager late in the cycle, so they only choose
  // between results prepared for both cases. A failed cell adds up to four
  // joining links in the cycle after it leaves, one per release chain, and
  // the count allows for all four.
  logic [LINK_COUNT_BITS-1:0] link_count;
  logic [DEPTH_BITS-1:0]      append_count;
  logic [3:0]                 link_used;
  logic [2:0]                 append_used;
  logic                       link_shift;
  logic                       append_shift;
  logic                       need_link;
  logic                       need_append;
  logic                       link_room;
  logic                       join_room;
  logic                       append_room;
  logic                       allowed;

  assign need_link   = head_tag.store && !head_tag.header && head_tag.index >= LEN_BITS'(CHAINS);
  assign need_append = (head_tag.store && (head_tag.header || head_tag.eop)) || (head_tag.fail && head_tag.keep);
  assign link_used   = 4'(link_count) + (taken_fail ? 4'(CHAINS) : 4'(push_link));
  assign append_used = {1'b0, append_count} + 3'(push_append);
  assign link_room   = link_shift ? link_used <= 4'(LINK_DEPTH) : link_used < 4'(LINK_DEPTH);
  assign join_room   = link_shift ? link_used <= 4'(LINK_DEPTH - CHAINS + 1) : link_used <= 4'(LINK_DEPTH - CHAINS);
  assign append_room = append_shift ? append_used <= 3'(DEPTH) : append_used < 3'(DEPTH);
  assign allowed     = (!need_link || link_room) && (!need_append || append_room) && (!head_tag.fail || join_room);

  assign want     = head_valid && head_tag.store && allowed;
  assign head_pop = grant || (head_valid && !head_tag.store && allowed);

  // ---------------------------------------------------------------- open packet
  logic [CHAINS-1:0][PTR_BITS-1:0] first;
  logic [CHAINS-1:0][PTR_BITS-1:0] last;
  logic [PTR_BITS-1:0]             fifth;

  always_ff @(posedge clk) begin
    if (taken_cell) begin
      if (taken_tag.index < LEN_BITS'(CHAINS)) begin
        first[chain] <= cell_ptr;
      end
      if (taken_tag.index == LEN_BITS'(CHAINS)) begin
        fifth <= cell_ptr;
      end
      last[chain] <= cell_ptr;
    end
  end

  // ---------------------------------------------------------------- builder links
  // Shift queue: entry 0 drives bl_*, so the outputs come from registers.
  // A cycle pushes either the taken cell's link or the joining links of a
  // failed packet, packed in chain order. bl_ready arrives late and only
  // chooses between prepared next states.
  builder_link_t [LINK_DEPTH-1:0]            link_entry;
  builder_link_t [CHAINS-1:0]                push_entry;
  logic [CHAINS-1:0]                         push_valid;
  logic [CHAINS-1:0][LINK_COUNT_BITS-1:0]    push_place;
  logic [LINK_COUNT_BITS-1:0]                push_total;
  logic [LINK_COUNT_BITS-1:0]                link_count_hold;
  logic [LINK_COUNT_BITS-1:0]                link_count_next;

  always_comb begin
    push_valid    = '0;
    push_entry    = '0;
    push_valid[0] = push_link;
    push_entry[0].from = last[chain];
    push_entry[0].to   = cell_ptr;
    push_entry[0].eop  = taken_tag.eop;
    if (taken_fail) begin
      push_valid = join_valid;
      for (int i = 0; i < CHAINS; i++) begin
        push_entry[i].from = join_from[i];
        push_entry[i].to   = join_to[i];
        push_entry[i].eop  = 1'b0;
      end
    end
  end

  always_comb begin
    logic [LINK_COUNT_BITS-1:0] offset;
    offset = '0;
    for (int i = 0; i < CHAINS; i++) begin
      push_place[i] = link_count + offset;
      offset        = offset + LINK_COUNT_BITS'(push_valid[i]);
    end
    push_total = offset;
  end

  assign link_shift      = bl_valid && bl_ready;
  assign link_count_hold = link_count + push_total;
  assign link_count_next = link_shift ? link_count_hold - LINK_COUNT_BITS'(1) : link_count_hold;

  always_ff @(posedge clk) begin
    for (int e = 0; e < LINK_DEPTH; e++) begin
      builder_link_t stay_value;
      builder_link_t shift_value;
      stay_value  = link_entry[e];
      shift_value = (e < LINK_DEPTH - 1) ? link_entry[(e + 1) % LINK_DEPTH] : link_entry[e];
      for (int i = 0; i < CHAINS; i++) begin
        if (push_valid[i] && push_place[i] == LINK_COUNT_BITS'(e)) begin
          stay_value = push_entry[i];
        end
        if (push_valid[i] && push_place[i] == LINK_COUNT_BITS'(e + 1)) begin
          shift_value = push_entry[i];
        end
      end
      link_entry[e] <= link_shift ? shift_value : stay_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      link_count <= '0;
    end else begin
      link_count <= link_count_next;
    end
  end

  link_t link_out;

  always_comb begin
    link_out     = '0;
    link_out.ptr = link_entry[0].to;
    link_out.eop = link_entry[0].eop;
  end

  assign bl_valid = link_count != '0;
  assign bl_from  = link_entry[0].from;
  assign bl_link  = link_out;

  // ---------------------------------------------------------------- appends
  // An append waits until every builder link taken before it has gone to the
  // link writer. ahead counts those links for each waiting append. The queue
  // shifts like the link queue, entry 0 driving app_*.
  append_t [DEPTH-1:0]                   append_entry;
  logic [DEPTH-1:0][LINK_COUNT_BITS-1:0] append_ahead;
  logic [DEPTH-1:0][LINK_COUNT_BITS-1:0] ahead_after;
  logic [DEPTH_BITS-1:0]               append_count_hold;
  append_t                             append_new;

  always_comb begin
    append_new       = '0;
    append_new.first = first;
    append_new.last  = last;
    if (taken_tag.index < LEN_BITS'(CHAINS)) begin
      append_new.first[chain] = cell_ptr;
    end
    append_new.last[chain] = cell_ptr;
    if (taken_fail) begin
      append_new.queue_id = taken_trim_queue;
      append_new.len      = LEN_BITS'(1);
      append_new.trim     = 1'b1;
      append_new.first[0] = first[0];
      append_new.last[0]  = first[0];
    end else if (taken_tag.header) begin
      append_new.queue_id = taken_trim_queue;
      append_new.len      = LEN_BITS'(1);
      append_new.trim     = 1'b1;
    end else begin
      append_new.queue_id = QUEUE_BITS'(taken_tag.data_queue);
      append_new.len      = taken_tag.index + LEN_BITS'(1);
    end
  end

  // a data append also waits for the older appends of the other stream
  assign app_valid         = append_count != '0 && append_ahead[0] == '0 && (append_entry[0].trim || app_clear);
  assign append_shift      = app_valid && app_ready;
  assign append_count_hold = append_count + DEPTH_BITS'(push_append);

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      ahead_after[e] = (link_shift && append_ahead[e] != '0) ? append_ahead[e] - LINK_COUNT_BITS'(1) : append_ahead[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (append_shift) begin
        if (push_append && append_count == DEPTH_BITS'(e + 1)) begin
          append_entry[e] <= append_new;
          append_ahead[e] <= link_count_next;
        end else if (e < DEPTH - 1) begin
          append_entry[e] <= append_entry[e + 1];
          append_ahead[e] <= ahead_after[e + 1];
        end
      end else if (push_append && append_count == DEPTH_BITS'(e)) begin
        append_entry[e] <= append_new;
        append_ahead[e] <= link_count_next;
      end else begin
        append_ahead[e] <= ahead_after[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      append_count <= '0;
    end else if (append_shift) begin
      append_count <= append_count_hold - DEPTH_BITS'(1);
    end else begin
      append_count <= append_count_hold;
    end
  end

  assign app_queue = append_entry[0].queue_id;
  assign app_len   = append_entry[0].len;
  assign app_trim  = append_entry[0].trim;
  assign app_first = append_entry[0].first;
  assign app_last  = append_entry[0].last;

  // ---------------------------------------------------------------- walker start
  // The walker reads the links of this packet and the joining links. It
  // counts the entries queued up to the failed cell's edge out of the link
  // queue before it reads a chain that the packet joined.
  assign walk_start        = taken_fail;
  assign walk_keep         = taken_tag.keep;
  assign walk_count        = taken_tag.index;
  assign walk_queue        = taken_tag.data_queue;
  assign walk_first        = first;
  assign walk_fifth        = fifth;
  assign walk_last         = last;
  assign walk_links_queued = link_count_next;
  assign walk_link_sent    = link_shift;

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

  link_queue_room: assert property (@(posedge clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    4'(link_count) + 4'(push_total) <= 4'(LINK_DEPTH));

  // ---------------------------------------------------------------- events
  assign drop_cell   = taken_valid && !taken_tag.store;
  assign trim_packet = (taken_stored && taken_tag.header) || (taken_fail && taken_tag.keep);

endmodule
