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
  input  logic                            walk_busy,
  output logic                            walk_start,
  output logic                            walk_keep,
  output logic [LEN_BITS-1:0]             walk_count,
  output logic [3:0]                      walk_queue,
  output logic [CHAINS-1:0][PTR_BITS-1:0] walk_first,
  output logic [PTR_BITS-1:0]             walk_fifth,
  output logic                            walk_links_ready,

  // events
  output logic                            drop_cell,
  output logic                            trim_packet
);

  localparam int DEPTH      = 3;
  localparam int DEPTH_BITS = 2;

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
  // Checked from registers only, counting the taken cell's own entries, so
  // the allocator's late grant does not reach these counters.
  logic [DEPTH_BITS-1:0] link_count;
  logic [DEPTH_BITS-1:0] append_count;
  logic                  need_link;
  logic                  need_append;
  logic                  link_room;
  logic                  append_room;
  logic                  walk_room;
  logic                  allowed;

  assign need_link   = head_tag.store && !head_tag.header && head_tag.index >= LEN_BITS'(CHAINS);
  assign need_append = (head_tag.store && (head_tag.header || head_tag.eop)) || (head_tag.fail && head_tag.keep);
  assign link_room   = ({1'b0, link_count} + 3'(push_link)) < 3'(DEPTH);
  assign append_room = ({1'b0, append_count} + 3'(push_append)) < 3'(DEPTH);
  assign walk_room   = !walk_busy && !taken_fail;
  assign allowed     = (!need_link || link_room) && (!need_append || append_room) && (!head_tag.fail || walk_room);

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
  // bl_ready arrives late and only chooses between prepared next states.
  builder_link_t [DEPTH-1:0] link_entry;
  builder_link_t             link_new;
  logic                      link_shift;
  logic [DEPTH_BITS-1:0]     link_count_hold;
  logic [DEPTH_BITS-1:0]     link_count_next;

  assign link_shift      = bl_valid && bl_ready;
  assign link_count_hold = link_count + DEPTH_BITS'(push_link);
  assign link_count_next = link_shift ? link_count_hold - DEPTH_BITS'(1) : link_count_hold;

  assign link_new.from = last[chain];
  assign link_new.to   = cell_ptr;
  assign link_new.eop  = taken_tag.eop;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (link_shift) begin
        if (push_link && link_count == DEPTH_BITS'(e + 1)) begin
          link_entry[e] <= link_new;
        end else if (e < DEPTH - 1) begin
          link_entry[e] <= link_entry[e + 1];
        end
      end else if (push_link && link_count == DEPTH_BITS'(e)) begin
        link_entry[e] <= link_new;
      end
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
  append_t [DEPTH-1:0]                 append_entry;
  logic [DEPTH-1:0][DEPTH_BITS-1:0]    append_ahead;
  logic [DEPTH-1:0][DEPTH_BITS-1:0]    ahead_after;
  logic                                append_shift;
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
      ahead_after[e] = (link_shift && append_ahead[e] != '0) ? append_ahead[e] - DEPTH_BITS'(1) : append_ahead[e];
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
  // The walker reads links of this packet, so it waits for the same links as
  // an append would.
  logic [DEPTH_BITS-1:0] walk_ahead;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      walk_ahead <= '0;
    end else if (taken_fail) begin
      walk_ahead <= link_count_next;
    end else if (link_shift && walk_ahead != '0) begin
      walk_ahead <= walk_ahead - DEPTH_BITS'(1);
    end
  end

  assign walk_start       = taken_fail;
  assign walk_keep        = taken_tag.keep;
  assign walk_count       = taken_tag.index;
  assign walk_queue       = taken_tag.data_queue;
  assign walk_first       = first;
  assign walk_fifth       = fifth;
  assign walk_links_ready = walk_ahead == '0;

  // ---------------------------------------------------------------- events
  assign drop_cell   = taken_valid && !taken_tag.store;
  assign trim_packet = (taken_stored && taken_tag.header) || (taken_fail && taken_tag.keep);

endmodule
