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
  input  logic [1:0]                             inject_data,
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
  output logic [DATA_BITS-1:0]                   s0_data,
  output logic [HDR_BITS-1:0]                    s0_hdr,
  output logic [1:0]                             s0_inject,
  output logic [DATA_BITS-1:0]                   s1_data,
  output logic [HDR_BITS-1:0]                    s1_hdr,
  output logic [1:0]                             s1_inject,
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
  logic [1:0][1:0]                       stream_inject;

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
    .bus_data    (s0_data),
    .bus_hdr     (s0_hdr)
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
    .bus_data    (s1_data),
    .bus_hdr     (s1_hdr)
  );

  assign s0_inject = stream_inject[0];
  assign s1_inject = stream_inject[1];

  // ---------------------------------------------------------------- admission
  logic [1:0]                            walk_read;
  logic [1:0]                            walk_release;
  logic [1:0][3:0]                       walk_release_queue;
  logic [1:0]                            walk_drop;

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

  // ---------------------------------------------------------------- builders and walkers
  logic [1:0]                            drop_cell;
  logic [1:0]                            trim_packet;
  logic [1:0]                            link_fixed;
  logic [1:0]                            link_bad;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic                                walk_busy;
    logic                                walk_start;
    logic                                walk_keep;
    logic [LEN_BITS-1:0]                 walk_count;
    logic [3:0]                          walk_queue;
    logic [CHAINS-1:0][PTR_BITS-1:0]     walk_first;
    logic [PTR_BITS-1:0]                 walk_fifth;
    logic                                walk_links_ready;

    tm_packet_builder u_builder (
      .clk              (clk),
      .core_rst_n       (core_rst_n),
      .head_valid       (head_valid[s]),
      .head_tag         (head_tag[s]),
      .head_pop         (head_pop[s]),
      .want             (want[s]),
      .grant            (grant[s]),
      .cell_ptr         (cell_ptr[s]),
      .app_valid        (app_valid[s]),
      .app_ready        (app_ready[s]),
      .app_queue        (app_queue[s]),
      .app_len          (app_len[s]),
      .app_trim         (app_trim[s]),
      .app_first        (app_first[s]),
      .app_last         (app_last[s]),
      .bl_valid         (bl_valid[s]),
      .bl_ready         (bl_ready[s]),
      .bl_from          (bl_from[s]),
      .bl_link          (bl_link[s]),
      .walk_busy        (walk_busy),
      .walk_start       (walk_start),
      .walk_keep        (walk_keep),
      .walk_count       (walk_count),
      .walk_queue       (walk_queue),
      .walk_first       (walk_first),
      .walk_fifth       (walk_fifth),
      .walk_links_ready (walk_links_ready),
      .drop_cell        (drop_cell[s]),
      .trim_packet      (trim_packet[s])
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
      .links_ready   (walk_links_ready),
      .busy          (walk_busy),
      .request       (walk_request[s]),
      .request_bank  (walk_bank[s]),
      .request_index (walk_index[s]),
      .go            (walk_go[s]),
      .bank_lk_data  (bank_lk_data),
      .release_valid (walk_release[s]),
      .release_queue (walk_release_queue[s]),
      .release_drop  (walk_drop[s]),
      .link_fixed    (link_fixed[s]),
      .link_bad      (link_bad[s])
    );
  end

  // ---------------------------------------------------------------- events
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
      fixed_waiting <= '0;
      bad_waiting   <= '0;
    end else begin
      ev_drop       <= 4'(drop_cell[0]) + 4'(drop_cell[1]) + 4'(walk_drop[0]) + 4'(walk_drop[1]);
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

endmodule
