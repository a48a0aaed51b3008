// ============================================================================
// tm_write_path.sv : ingress, admission, allocation, builders and walkers
// ============================================================================

module tm_write_path
  import tm_pkg::*;
  import tm_write_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   core_rst_n,

  // ingress streams
  input  logic                                   in0_valid,
  output logic                                   in0_ready,
  input  logic [DATA_BITS-1:0]                   in0_data,
  input  logic [HDR_BITS-1:0]                    in0_hdr,
  input  logic                                   in1_valid,
  output logic                                   in1_ready,
  input  logic [DATA_BITS-1:0]                   in1_data,
  input  logic [HDR_BITS-1:0]                    in1_hdr,

  // configuration and injection
  input  logic [DATA_QUEUES-1:0][3:0]            cfg_alpha,
  input  logic [DATA_QUEUES-1:0]                 cfg_queue_enable,
  input  logic [3:0]                             inject_data,
  output logic                                   inject_data_used,

  // read path
  input  logic [QUEUES-1:0]                      queue_disabled,
  input  logic [1:0]                             rd_cand_valid,
  input  logic [1:0][BANK_BITS-1:0]              rd_cand_bank,
  input  logic [1:0]                             rd_issue_valid,
  input  logic [1:0][BANK_BITS-1:0]              rd_issue_bank,
  input  logic [1:0][QUEUE_BITS-1:0]             rd_issue_queue,
  output logic [1:0]                             app_valid,
  input  logic [1:0]                             app_ready,
  output logic [1:0][QUEUE_BITS-1:0]             app_queue,
  output logic [1:0][LEN_BITS-1:0]               app_len,
  output logic [1:0]                             app_trim,
  output logic [1:0][CHAINS-1:0][PTR_BITS-1:0]   app_first,
  output logic [1:0][CHAINS-1:0][PTR_BITS-1:0]   app_last,
  output logic [1:0]                             bl_valid,
  input  logic [1:0]                             bl_ready,
  output logic [1:0][PTR_BITS-1:0]               bl_from,
  output logic [1:0][LINK_DATA_BITS-1:0]         bl_link,

  // stream buses and bank commands
  output logic [1:0][DATA_BITS-1:0]              s0_data,
  output logic [1:0][HDR_BITS-1:0]               s0_hdr,
  output logic [3:0]                             s0_inject,
  output logic [1:0][DATA_BITS-1:0]              s1_data,
  output logic [1:0][HDR_BITS-1:0]               s1_hdr,
  output logic [3:0]                             s1_inject,
  output logic [INDEX_BITS-1:0]                  wr0_index,
  output logic [INDEX_BITS-1:0]                  wr1_index,
  output logic [NUM_BANKS-1:0]                   wr_en,
  output logic [NUM_BANKS-1:0]                   wr_stream,
  output logic [INDEX_BITS-1:0]                  wk0_index,
  output logic [INDEX_BITS-1:0]                  wk1_index,
  output logic [NUM_BANKS-1:0]                   wk_en,
  output logic [NUM_BANKS-1:0]                   wk_sel,

  // bank returns
  input  logic [NUM_BANKS-1:0][3:0]              bank_free_valid,
  input  logic [NUM_BANKS-1:0][23:0]             bank_free_index,
  input  logic [NUM_BANKS-1:0][LINK_BITS-1:0]    bank_lk_data,

  // status and events
  output logic [COUNT_BITS-1:0]                  free_cells,
  output logic [3:0]                             ev_drop,
  output logic [1:0]                             ev_trim,
  output logic                                   ev_link_fixed,
  output logic                                   ev_link_bad
);

  // ---------------------------------------------------------------- ingress
  logic [1:0]                            check_valid;
  logic [1:0][HDR_BITS-1:0]              check_hdr;
  cell_tag_t [1:0]                       check_tag;
  logic [1:0]                            head_valid;
  cell_tag_t [1:0]                       head_tag;
  logic [1:0]                            head_pop;
  logic [1:0][3:0]                       stream_inject;

  tm_ingress u_ingress_0 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .in_valid    (in0_valid),
    .in_ready    (in0_ready),
    .in_data     (in0_data),
    .in_hdr      (in0_hdr),
    .check_valid (check_valid[0]),
    .check_hdr   (check_hdr[0]),
    .check_tag   (check_tag[0]),
    .head_valid  (head_valid[0]),
    .head_tag    (head_tag[0]),
    .head_pop    (head_pop[0]),
    .west_data   (s0_data[0]),
    .west_hdr    (s0_hdr[0]),
    .east_data   (s0_data[1]),
    .east_hdr    (s0_hdr[1])
  );

  tm_ingress u_ingress_1 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .in_valid    (in1_valid),
    .in_ready    (in1_ready),
    .in_data     (in1_data),
    .in_hdr      (in1_hdr),
    .check_valid (check_valid[1]),
    .check_hdr   (check_hdr[1]),
    .check_tag   (check_tag[1]),
    .head_valid  (head_valid[1]),
    .head_tag    (head_tag[1]),
    .head_pop    (head_pop[1]),
    .west_data   (s1_data[0]),
    .west_hdr    (s1_hdr[0]),
    .east_data   (s1_data[1]),
    .east_hdr    (s1_hdr[1])
  );

  assign s0_inject = stream_inject[0];
  assign s1_inject = stream_inject[1];

  // ---------------------------------------------------------------- admission
  logic [1:0]                            walk_read;
  logic [1:0]                            walk_release;
  logic [1:0][3:0]                       walk_release_queue;
  logic [1:0][LEN_BITS-1:0]              walk_release_cells;
  logic [1:0][LEN_BITS-1:0]              walk_drops;

  tm_admission u_admission (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .cfg_alpha        (cfg_alpha),
    .cfg_queue_enable (cfg_queue_enable),
    .queue_disabled   (queue_disabled),
    .check_valid      (check_valid),
    .check_hdr        (check_hdr),
    .check_tag        (check_tag),
    .rd_issue_valid   (rd_issue_valid),
    .rd_issue_queue   (rd_issue_queue),
    .walk_read        (walk_read),
    .walk_release     (walk_release),
    .walk_queue       (walk_release_queue),
    .walk_cells       (walk_release_cells),
    .free_cells       (free_cells)
  );

  // ---------------------------------------------------------------- allocator
  logic [1:0]                            want;
  logic [1:0]                            grant;
  logic [1:0][PTR_BITS-1:0]              cell_ptr;
  logic [1:0]                            walk_request;
  logic [1:0][BANK_BITS-1:0]             walk_bank;
  logic [1:0][INDEX_BITS-1:0]            walk_index;
  logic [1:0]                            walk_go;

  tm_allocator u_allocator (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .want             (want),
    .grant            (grant),
    .cell_ptr         (cell_ptr),
    .walk_request     (walk_request),
    .walk_bank        (walk_bank),
    .walk_index       (walk_index),
    .walk_go          (walk_go),
    .walk_read        (walk_read),
    .rd_cand_valid    (rd_cand_valid),
    .rd_cand_bank     (rd_cand_bank),
    .rd_issue_valid   (rd_issue_valid),
    .rd_issue_bank    (rd_issue_bank),
    .bank_free_valid  (bank_free_valid),
    .bank_free_index  (bank_free_index),
    .inject_data      (inject_data),
    .inject_data_used (inject_data_used),
    .stream_inject    (stream_inject),
    .wr0_index        (wr0_index),
    .wr1_index        (wr1_index),
    .wr_en            (wr_en),
    .wr_stream        (wr_stream),
    .wk0_index        (wk0_index),
    .wk1_index        (wk1_index),
    .wk_en            (wk_en),
    .wk_sel           (wk_sel)
  );

  // ---------------------------------------------------------------- append order
  // Appends to one data queue must follow the completion order of their
  // packets across both streams, but either stream can fall behind the other
  // between its skid buffer and the append handshake. Each stream therefore
  // lists its data appends in order from their eop decision to acceptance,
  // each with the count of older ones of the other stream still listed. The
  // decisions of both streams lie the same fixed time after acceptance.
  localparam int ORDER_DEPTH = 8;
  localparam int ORDER_BITS  = 4;

  logic [1:0]                                  order_push;
  logic [1:0][3:0]                             order_push_queue;
  logic [1:0]                                  order_pop;
  logic [1:0]                                  order_taken;
  logic [1:0][ORDER_BITS-1:0]                  order_length;
  logic [1:0][ORDER_DEPTH-1:0]                 order_valid;
  logic [1:0][ORDER_DEPTH-1:0][3:0]            order_queue;
  logic [1:0][ORDER_DEPTH-1:0][ORDER_BITS-1:0] order_older;
  logic [1:0][ORDER_BITS-1:0]                  order_kept;
  logic [1:0][ORDER_BITS-1:0]                  order_older_new;
  logic [1:0][ORDER_DEPTH-1:0]                 order_valid_next;
  logic [1:0][ORDER_DEPTH-1:0][3:0]            order_queue_next;
  logic [1:0][ORDER_DEPTH-1:0][ORDER_BITS-1:0] order_older_next;
  logic [1:0]                                  clear_stay;
  logic [1:0]                                  clear_shift;
  logic [1:0]                                  pair_stay;
  logic [1:0]                                  pair_shift;
  logic [1:0]                                  app_clear;
  logic                                        app_pair;
  logic [1:0]                                  app_allowed;

  // registered decisions, so the list stays off the admission path
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      order_push <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        order_push[s] <= check_valid[s] && check_tag[s].store && !check_tag[s].header && check_tag[s].eop;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      order_push_queue[s] <= check_tag[s].data_queue;
    end
  end

  // The accepts arrive late, so the lists take them one cycle later and
  // the clear flags allow for the accepts not yet taken.
  assign order_pop = app_valid & app_ready & ~app_trim;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      order_taken <= '0;
    end else begin
      order_taken <= order_pop;
    end
  end

  // Entry 0 is the oldest. A new entry counts the other stream's entries
  // that stay, and on stream 1 also stream 0's entry of the same cycle.
  assign order_kept[0]      = order_length[0] - ORDER_BITS'(order_taken[0]);
  assign order_kept[1]      = order_length[1] - ORDER_BITS'(order_taken[1]);
  assign order_older_new[0] = order_kept[1];
  assign order_older_new[1] = order_kept[0] + ORDER_BITS'(order_push[0]);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        if (order_taken[s] && i < ORDER_DEPTH - 1) begin
          order_valid_next[s][i] = order_valid[s][i + 1];
          order_queue_next[s][i] = order_queue[s][i + 1];
          order_older_next[s][i] = order_older[s][i + 1];
        end else if (order_taken[s]) begin
          order_valid_next[s][i] = 1'b0;
          order_queue_next[s][i] = order_queue[s][i];
          order_older_next[s][i] = order_older[s][i];
        end else begin
          order_valid_next[s][i] = order_valid[s][i];
          order_queue_next[s][i] = order_queue[s][i];
          order_older_next[s][i] = order_older[s][i];
        end
        if (order_taken[1 - s] && order_older_next[s][i] != '0) begin
          order_older_next[s][i] = order_older_next[s][i] - ORDER_BITS'(1);
        end
        if (order_push[s] && order_kept[s] == ORDER_BITS'(i)) begin
          order_valid_next[s][i] = 1'b1;
          order_queue_next[s][i] = order_push_queue[s];
          order_older_next[s][i] = order_older_new[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      order_length <= '0;
      order_valid  <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        order_length[s] <= order_kept[s] + ORDER_BITS'(order_push[s]);
      end
      order_valid <= order_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    order_queue <= order_queue_next;
    order_older <= order_older_next;
  end

  // Stream s's oldest entry of the next cycle lies k places in, k counting
  // the accepts not yet taken and the one of this cycle. An entry of the
  // other stream is older than it when at most k of its own older entries
  // are listed. The other stream's first live entry is out when it is
  // accepted now, and the late accepts only choose between prepared terms.
  // Stream 1 may also go together with stream 0's next data append when
  // that is the only older one to its queue, because the queue manager takes
  // stream 0's append of a cycle first.
  always_comb begin
    pair_stay  = '0;
    pair_shift = '0;
    for (int s = 0; s < 2; s++) begin
      logic                   stay_valid;
      logic [3:0]             stay_queue;
      logic [ORDER_BITS-1:0]  stay_bound;
      logic                   shift_valid;
      logic [3:0]             shift_queue;
      logic [ORDER_BITS-1:0]  shift_bound;
      logic [ORDER_DEPTH-1:0] live;
      logic [ORDER_DEPTH-1:0] first;
      logic [ORDER_DEPTH-1:0] second;
      logic [ORDER_DEPTH-1:0] ahead_stay;
      logic [ORDER_DEPTH-1:0] ahead_shift;

      stay_valid  = order_taken[s] ? order_valid[s][1] : order_valid[s][0];
      stay_queue  = order_taken[s] ? order_queue[s][1] : order_queue[s][0];
      stay_bound  = ORDER_BITS'(order_taken[s]);
      shift_valid = order_taken[s] ? order_valid[s][2] : order_valid[s][1];
      shift_queue = order_taken[s] ? order_queue[s][2] : order_queue[s][1];
      shift_bound = ORDER_BITS'(order_taken[s]) + ORDER_BITS'(1);

      for (int i = 0; i < ORDER_DEPTH; i++) begin
        live[i]        = order_valid[1 - s][i] && !(i == 0 && order_taken[1 - s]);
        first[i]       = (i == 0 && !order_taken[1 - s]) || (i == 1 && order_taken[1 - s]);
        second[i]      = (i == 1 && !order_taken[1 - s]) || (i == 2 && order_taken[1 - s]);
        ahead_stay[i]  = live[i]
                      && order_older[1 - s][i] <= stay_bound
                      && order_queue[1 - s][i] == stay_queue;
        ahead_shift[i] = live[i]
                      && order_older[1 - s][i] <= shift_bound
                      && order_queue[1 - s][i] == shift_queue;
      end

      clear_stay[s]  = stay_valid
                    && !(|(ahead_stay & ~first))
                    && !((|(ahead_stay & first)) && !order_pop[1 - s]);
      clear_shift[s] = shift_valid
                    && !(|(ahead_shift & ~first))
                    && !((|(ahead_shift & first)) && !order_pop[1 - s]);

      // Stream 0's next live entry is its first, or its second when the
      // first is accepted now. Index 1 of each pair term is for the latter.
      if (s == 1) begin
        pair_stay[0]  = stay_valid && !(|(ahead_stay & ~first));
        pair_stay[1]  = stay_valid && !(|(ahead_stay & ~first & ~second));
        pair_shift[0] = shift_valid && !(|(ahead_shift & ~first));
        pair_shift[1] = shift_valid && !(|(ahead_shift & ~first & ~second));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      app_clear <= '0;
      app_pair  <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        app_clear[s] <= order_pop[s] ? clear_shift[s] : clear_stay[s];
      end
      app_pair <= order_pop[1] ? pair_shift[order_pop[0]] : pair_stay[order_pop[0]];
    end
  end

  // stream 0's append presented now is its next live entry
  assign app_allowed[0] = app_clear[0];
  assign app_allowed[1] = app_clear[1]
                       || (app_pair && app_valid[0] && !app_trim[0] && app_queue[0] == app_queue[1]);

  // ---------------------------------------------------------------- order list checks
  // Disabled until the reset has been seen, so that a random start does not
  // fire them before the first reset edge. The flag feeds only the checks, so
  // synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_order_check
    order_list_fits: assert property (@(posedge clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
      !(order_push[s] && order_kept[s] == ORDER_BITS'(ORDER_DEPTH)));

    order_pop_listed: assert property (@(posedge clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
      !(order_pop[s] && !(order_taken[s] ? order_valid[s][1] : order_valid[s][0])));
  end

  // ---------------------------------------------------------------- builders and walkers
  logic [1:0]                            drop_cell;
  logic [1:0]                            trim_packet;
  logic [1:0]                            link_fixed;
  logic [1:0]                            link_bad;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic                                walk_start;
    logic                                walk_keep;
    logic [LEN_BITS-1:0]                 walk_count;
    logic [3:0]                          walk_queue;
    logic [CHAINS-1:0][PTR_BITS-1:0]     walk_first;
    logic [PTR_BITS-1:0]                 walk_fifth;
    logic [CHAINS-1:0][PTR_BITS-1:0]     walk_last;
    logic [BUILDER_BITS-1:0]             walk_links_queued;
    logic                                walk_link_sent;
    logic [CHAINS-1:0]                   join_valid;
    logic [CHAINS-1:0][PTR_BITS-1:0]     join_from;
    logic [CHAINS-1:0][PTR_BITS-1:0]     join_to;

    tm_packet_builder u_builder (
      .clk               (clk),
      .core_rst_n        (core_rst_n),
      .head_valid        (head_valid[s]),
      .head_tag          (head_tag[s]),
      .head_pop          (head_pop[s]),
      .want              (want[s]),
      .grant             (grant[s]),
      .cell_ptr          (cell_ptr[s]),
      .app_valid         (app_valid[s]),
      .app_ready         (app_ready[s]),
      .app_clear         (app_allowed[s]),
      .app_queue         (app_queue[s]),
      .app_len           (app_len[s]),
      .app_trim          (app_trim[s]),
      .app_first         (app_first[s]),
      .app_last          (app_last[s]),
      .bl_valid          (bl_valid[s]),
      .bl_ready          (bl_ready[s]),
      .bl_from           (bl_from[s]),
      .bl_link           (bl_link[s]),
      .walk_start        (walk_start),
      .walk_keep         (walk_keep),
      .walk_count        (walk_count),
      .walk_queue        (walk_queue),
      .walk_first        (walk_first),
      .walk_fifth        (walk_fifth),
      .walk_last         (walk_last),
      .walk_links_queued (walk_links_queued),
      .walk_link_sent    (walk_link_sent),
      .join_valid        (join_valid),
      .join_from         (join_from),
      .join_to           (join_to),
      .drop_cell         (drop_cell[s]),
      .trim_packet       (trim_packet[s])
    );

    tm_release_walker u_walker (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .start         (walk_start),
      .keep          (walk_keep),
      .count         (walk_count),
      .queue         (walk_queue),
      .first         (walk_first),
      .fifth         (walk_fifth),
      .last          (walk_last),
      .links_queued  (walk_links_queued),
      .link_sent     (walk_link_sent),
      .join_valid    (join_valid),
      .join_from     (join_from),
      .join_to       (join_to),
      .request       (walk_request[s]),
      .request_bank  (walk_bank[s]),
      .request_index (walk_index[s]),
      .go            (walk_go[s]),
      .bank_lk_data  (bank_lk_data),
      .release_valid (walk_release[s]),
      .release_queue (walk_release_queue[s]),
      .release_cells (walk_release_cells[s]),
      .release_drops (walk_drops[s]),
      .link_fixed    (link_fixed[s]),
      .link_bad      (link_bad[s])
    );
  end

  // ---------------------------------------------------------------- events
  // A trim drops all of its stored cells in one cycle, more than ev_drop
  // carries, so the excess waits in a count and goes out at up to 15 cells
  // per cycle. Drops arrive at no more than two cells per cycle on average,
  // so the count stays far below its width.
  localparam int DROP_STEP = 15;

  logic [COUNT_BITS-1:0] drop_waiting;
  logic [COUNT_BITS-1:0] drop_total;

  assign drop_total = drop_waiting
                    + COUNT_BITS'(drop_cell[0]) + COUNT_BITS'(drop_cell[1])
                    + COUNT_BITS'(walk_release[0] ? walk_drops[0] : '0)
                    + COUNT_BITS'(walk_release[1] ? walk_drops[1] : '0);

  // The walkers share one bit per link event. A second event in a cycle
  // waits in a count, which saturates at seven, and goes out later.
  logic [2:0] fixed_waiting;
  logic [2:0] bad_waiting;
  logic [3:0] fixed_total;
  logic [3:0] bad_total;

  assign fixed_total = 4'(fixed_waiting) + 4'(link_fixed[0]) + 4'(link_fixed[1]);
  assign bad_total   = 4'(bad_waiting) + 4'(link_bad[0]) + 4'(link_bad[1]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ev_drop       <= '0;
      ev_trim       <= '0;
      ev_link_fixed <= 1'b0;
      ev_link_bad   <= 1'b0;
      drop_waiting  <= '0;
      fixed_waiting <= '0;
      bad_waiting   <= '0;
    end else begin
      if (drop_total > COUNT_BITS'(DROP_STEP)) begin
        ev_drop      <= 4'(DROP_STEP);
        drop_waiting <= drop_total - COUNT_BITS'(DROP_STEP);
      end else begin
        ev_drop      <= 4'(drop_total);
        drop_waiting <= '0;
      end
      ev_trim       <= trim_packet;
      ev_link_fixed <= fixed_total != '0;
      ev_link_bad   <= bad_total != '0;
      if (fixed_total > 4'd8) begin
        fixed_waiting <= 3'd7;
      end else if (fixed_total != '0) begin
        fixed_waiting <= 3'(fixed_total - 4'd1);
      end
      if (bad_total > 4'd8) begin
        bad_waiting <= 3'd7;
      end else if (bad_total != '0) begin
        bad_waiting <= 3'(bad_total - 4'd1);
      end
    end
  end

  drop_count_fits: assert property (@(posedge clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    drop_waiting < COUNT_BITS'(TOTAL_CELLS));

endmodule
