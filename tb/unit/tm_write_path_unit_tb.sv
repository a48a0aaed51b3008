// ============================================================================
// tm_write_path_unit_tb.sv : unit testbench of the write path
// ============================================================================

`timescale 1ps/1ps

module tm_write_path_unit_tb;
  import tm_pkg::*;

  localparam int NB     = NUM_BANKS;
  localparam int CELLS  = TOTAL_CELLS;
  localparam int PERIOD = 1250;
  localparam int FREE   = -1;
  localparam int PRELOAD = -2;

  // ---------------------------------------------------------------- clock and reset
  logic clk;
  logic rst_n;
  logic core_rst_n;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // the top registers rst_n once before it reaches the write path
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------- device signals
  logic [1:0]                                in_valid;
  logic [1:0]                                in_ready;
  logic [1:0][DATA_BITS-1:0]                 in_data;
  logic [1:0][HDR_BITS-1:0]                  in_hdr;
  logic [DATA_QUEUES-1:0][3:0]               cfg_alpha;
  logic [DATA_QUEUES-1:0]                    cfg_queue_enable;
  logic [3:0]                                inject_data;
  logic                                      inject_data_used;
  logic [QUEUES-1:0]                         queue_disabled;
  logic [1:0]                                rd_cand_valid;
  logic [1:0][BANK_BITS-1:0]                 rd_cand_bank;
  logic [1:0]                                rd_issue_valid;
  logic [1:0][BANK_BITS-1:0]                 rd_issue_bank;
  logic [1:0][QUEUE_BITS-1:0]                rd_issue_queue;
  logic [1:0]                                app_valid;
  logic [1:0]                                app_ready;
  logic [1:0][QUEUE_BITS-1:0]                app_queue;
  logic [1:0][LEN_BITS-1:0]                  app_len;
  logic [1:0]                                app_trim;
  logic [1:0][CHAINS-1:0][PTR_BITS-1:0]      app_first;
  logic [1:0][CHAINS-1:0][PTR_BITS-1:0]      app_last;
  logic [1:0]                                bl_valid;
  logic [1:0]                                bl_ready;
  logic [1:0][PTR_BITS-1:0]                  bl_from;
  logic [1:0][LINK_DATA_BITS-1:0]            bl_link;
  logic [1:0][1:0][DATA_BITS-1:0]            s_data;
  logic [1:0][1:0][HDR_BITS-1:0]             s_hdr;
  logic [1:0][3:0]                           s_inject;
  logic [1:0][INDEX_BITS-1:0]                wr_index;
  logic [NB-1:0]                             wr_en;
  logic [NB-1:0]                             wr_stream;
  logic [1:0][INDEX_BITS-1:0]                wk_index;
  logic [NB-1:0]                             wk_en;
  logic [NB-1:0]                             wk_sel;
  logic [NB-1:0][3:0]                        bank_free_valid;
  logic [NB-1:0][23:0]                       bank_free_index;
  logic [NB-1:0][LINK_BITS-1:0]              bank_lk_data;
  logic [COUNT_BITS-1:0]                     free_cells;
  logic [3:0]                                ev_drop;
  logic [1:0]                                ev_trim;
  logic                                      ev_link_fixed;
  logic                                      ev_link_bad;

  tm_write_path dut (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .in0_valid        (in_valid[0]),
    .in0_ready        (in_ready[0]),
    .in0_data         (in_data[0]),
    .in0_hdr          (in_hdr[0]),
    .in1_valid        (in_valid[1]),
    .in1_ready        (in_ready[1]),
    .in1_data         (in_data[1]),
    .in1_hdr          (in_hdr[1]),
    .cfg_alpha        (cfg_alpha),
    .cfg_queue_enable (cfg_queue_enable),
    .inject_data      (inject_data),
    .inject_data_used (inject_data_used),
    .queue_disabled   (queue_disabled),
    .rd_cand_valid    (rd_cand_valid),
    .rd_cand_bank     (rd_cand_bank),
    .rd_issue_valid   (rd_issue_valid),
    .rd_issue_bank    (rd_issue_bank),
    .rd_issue_queue   (rd_issue_queue),
    .app_valid        (app_valid),
    .app_ready        (app_ready),
    .app_queue        (app_queue),
    .app_len          (app_len),
    .app_trim         (app_trim),
    .app_first        (app_first),
    .app_last         (app_last),
    .bl_valid         (bl_valid),
    .bl_ready         (bl_ready),
    .bl_from          (bl_from),
    .bl_link          (bl_link),
    .s0_data          (s_data[0]),
    .s0_hdr           (s_hdr[0]),
    .s0_inject        (s_inject[0]),
    .s1_data          (s_data[1]),
    .s1_hdr           (s_hdr[1]),
    .s1_inject        (s_inject[1]),
    .wr0_index        (wr_index[0]),
    .wr1_index        (wr_index[1]),
    .wr_en            (wr_en),
    .wr_stream        (wr_stream),
    .wk0_index        (wk_index[0]),
    .wk1_index        (wk_index[1]),
    .wk_en            (wk_en),
    .wk_sel           (wk_sel),
    .bank_free_valid  (bank_free_valid),
    .bank_free_index  (bank_free_index),
    .bank_lk_data     (bank_lk_data),
    .free_cells       (free_cells),
    .ev_drop          (ev_drop),
    .ev_trim          (ev_trim),
    .ev_link_fixed    (ev_link_fixed),
    .ev_link_bad      (ev_link_bad)
  );

  // ---------------------------------------------------------------- errors
  int errors;
  int phase_errors;
  int phases_passed;
  int phases_failed;
  string phase_name;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR %0t [%s] %s", $time, phase_name, message);
    end
  endfunction

  // ---------------------------------------------------------------- cell contents
  function automatic int make_key(int stream, int id);
    return (stream << 24) | id;
  endfunction

  function automatic int unsigned mix(int stream, int id, int k);
    int unsigned h;
    h = 32'h9E3779B9;
    h = h ^ (32'(stream) * 32'h85EBCA6B);
    h = h ^ (32'(id) * 32'hC2B2AE35);
    h = h ^ (32'(k) * 32'h27D4EB2F);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h;
  endfunction

  // bits 40:0 name the cell: stream, position and packet
  function automatic logic [DATA_BITS-1:0] cell_data(int stream, int id, int k);
    logic [DATA_BITS-1:0] data;
    int unsigned          h;
    h = mix(stream, id, k);
    for (int w = 0; w < DATA_BITS / 32; w++) begin
      h = h * 32'd1664525 + 32'd1013904223;
      data[32*w +: 32] = h;
    end
    data[31:0]  = 32'(id);
    data[39:32] = 8'(k);
    data[40]    = 1'(stream);
    return data;
  endfunction

  function automatic logic [HDR_BITS-1:0] cell_hdr(int stream, int id, int k, int len, int queue);
    logic [HDR_BITS-1:0] hdr;
    int unsigned         h;
    h = mix(stream, id, k + 1000);
    hdr = '0;
    hdr[HDR_QUEUE_LSB +: 4] = 4'(queue);
    hdr[HDR_SOP_BIT]        = k == 0;
    hdr[HDR_EOP_BIT]        = k == len - 1;
    hdr[HDR_LAST_LSB +: 6]  = h[5:0];
    hdr[HDR_FLOW_LSB +: 12] = h[17:6];
    return hdr;
  endfunction

  // ---------------------------------------------------------------- packets
  class packet_c;
    int stream;
    int id;
    int queue;
    int len;
    int accepted;
    int written;
    int appended;
    bit expect_drop;
    int ptr[256];
    bit walker_freed[256];
    bit port_read[256];
    bit leak[256];

    function new(int stream_in, int id_in, int queue_in, int len_in);
      stream      = stream_in;
      id          = id_in;
      queue       = queue_in;
      len         = len_in;
      accepted    = 0;
      written     = 0;
      appended    = 0;
      expect_drop = 1'b0;
      for (int i = 0; i < 256; i++) begin
        ptr[i]          = -1;
        walker_freed[i] = 1'b0;
        port_read[i]    = 1'b0;
        leak[i]         = 1'b0;
      end
    endfunction
  endclass

  localparam int APPENDED_NONE = 0;
  localparam int APPENDED_DATA = 1;
  localparam int APPENDED_TRIM = 2;

  packet_c packets[int];

  // ---------------------------------------------------------------- knobs
  int  offer_percent;
  int  len_min;
  int  len_max;
  int  long_percent;
  int  gen_enable[2];
  int  queue_pick[2];
  int  fixed_queue[2];
  int  read_percent;
  int  reads_paused;
  int  cancel_percent;
  int  bl_percent;
  int  app_percent;
  int  flip_percent;
  int  offer_after_reset;
  int  fault_late_report;

  // ---------------------------------------------------------------- bank model state
  logic [NB-1:0][255:0]                     bitmap;
  logic [DATA_BITS-1:0]                     mem_data [NB][256];
  logic [HDR_BITS-1:0]                      mem_hdr [NB][256];
  logic [3:0]                               mem_inject [NB][256];
  logic [LINK_BITS-1:0]                     link_mem [NB][256];
  logic [INDEX_BITS-1:0]                    link_queue_index [NB][8];
  logic [LINK_BITS-1:0]                     link_queue_data [NB][8];
  int                                       link_queue_head [NB];
  int                                       link_queue_count [NB];
  logic [NB-1:0][3:0]                       report_delay_valid;
  logic [NB-1:0][23:0]                      report_delay_index;

  // input registers of every bank
  bit                                       reg_wr [NB];
  bit                                       reg_wr_stream [NB];
  int                                       reg_wr_index [NB];
  logic [DATA_BITS-1:0]                     reg_data [NB];
  logic [HDR_BITS-1:0]                      reg_hdr [NB];
  logic [3:0]                               reg_inject [NB];
  bit                                       reg_rd [NB];
  int                                       reg_rd_index [NB];
  bit                                       reg_wk [NB];
  int                                       reg_wk_index [NB];
  bit                                       reg_lw [NB][2];
  int                                       reg_lw_index [2];
  logic [LINK_BITS-1:0]                     reg_lw_data [2];
  bit                                       lw_done [NB];

  // ---------------------------------------------------------------- read path stand-in state
  typedef struct {
    int ptr;
    int queue;
    int key;
    int k;
  } read_t;

  read_t                                    read_queue_0[$];
  read_t                                    read_queue_1[$];
  bit                                       issue_rd [NB];
  int                                       issue_rd_index [NB];
  bit                                       issue_lw [NB][2];
  int                                       issue_lw_index [2];
  logic [LINK_BITS-1:0]                     issue_lw_data [2];
  logic [NB-1:0][3:0]                       credit;
  logic [1:0]                               bl_go;
  int                                       collision_turn;
  logic [1:0]                               cand_seen_valid;
  logic [1:0][BANK_BITS-1:0]                cand_seen_bank;
  int                                       last_append_id [2];

  // ---------------------------------------------------------------- scoreboard state
  int                                       owner_key [NB*256];
  int                                       owner_k [NB*256];
  int                                       link_to [NB*256];
  int                                       corrupt [NB*256];
  int                                       gen_id [2];
  bit                                       gen_active [2];
  int                                       gen_key [2];
  int                                       gen_k [2];
  int                                       gen_len [2];
  int                                       gen_queue [2];
  longint                                   offered [2];
  longint                                   accepted [2];
  longint                                   drop_events;
  longint                                   trim_events;
  longint                                   fixed_events;
  longint                                   bad_events;
  longint                                   expect_fixed;
  longint                                   expect_bad;
  int                                       leaked;
  int                                       lost_start [$];
  int                                       preloaded;
  int                                       inject_used_pulses;
  int                                       inject_cells;
  int                                       first_inject_write;
  logic [3:0]                               first_inject_value;
  longint                                   writes;
  longint                                   stalled_heads;
  longint                                   stalled_bank;
  longint                                   cycle;

  // bl_ready follows the bank credits, as the link writer does
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      bl_ready[s] = 1'b0;
    end
    if (bl_valid[0] && int'(bl_from[0][PTR_BITS-1:INDEX_BITS]) < NB) begin
      bl_ready[0] = bl_go[0] && credit[bl_from[0][PTR_BITS-1:INDEX_BITS]] != 4'd0;
    end
    if (bl_valid[1] && int'(bl_from[1][PTR_BITS-1:INDEX_BITS]) < NB) begin
      if (bl_ready[0] && bl_from[0][PTR_BITS-1:INDEX_BITS] == bl_from[1][PTR_BITS-1:INDEX_BITS]) begin
        bl_ready[1] = bl_go[1] && credit[bl_from[1][PTR_BITS-1:INDEX_BITS]] > 4'd1;
      end else begin
        bl_ready[1] = bl_go[1] && credit[bl_from[1][PTR_BITS-1:INDEX_BITS]] != 4'd0;
      end
    end
  end

  // ---------------------------------------------------------------- bench reset
  function automatic void bench_reset();
    packets.delete();
    for (int p = 0; p < NB * 256; p++) begin
      owner_key[p] = FREE;
      owner_k[p]   = 0;
      link_to[p]   = -1;
      corrupt[p]   = 0;
    end
    for (int b = 0; b < NB; b++) begin
      bitmap[b]            = '0;
      link_queue_head[b]   = 0;
      link_queue_count[b]  = 0;
      reg_wr[b]            = 1'b0;
      reg_rd[b]            = 1'b0;
      reg_wk[b]            = 1'b0;
      reg_lw[b][0]         = 1'b0;
      reg_lw[b][1]         = 1'b0;
      issue_rd[b]          = 1'b0;
      issue_lw[b][0]       = 1'b0;
      issue_lw[b][1]       = 1'b0;
      lw_done[b]           = 1'b0;
    end
    read_queue_0.delete();
    read_queue_1.delete();
    for (int s = 0; s < 2; s++) begin
      gen_active[s]     = 1'b0;
      last_append_id[s] = -1;
    end
    drop_events        = 0;
    trim_events        = 0;
    fixed_events       = 0;
    bad_events         = 0;
    expect_fixed       = 0;
    expect_bad         = 0;
    leaked             = 0;
    lost_start.delete();
    preloaded          = 0;
    inject_used_pulses = 0;
    inject_cells       = 0;
    first_inject_write = 0;
    first_inject_value = 4'b0000;
    cand_seen_valid    = '0;
    report_delay_valid = '1;
    report_delay_index = '0;
    credit             <= {NB{4'd8}};
    bank_free_valid    <= '1;
    bank_free_index    <= '0;
    rd_cand_valid      <= '0;
    rd_issue_valid     <= '0;
    app_ready          <= '0;
    bl_go              <= '0;
    in_valid           <= '0;
  endfunction

  // ---------------------------------------------------------------- scoreboard events
  function automatic void record_write(int bank, int index, int stream, logic [DATA_BITS-1:0] data,
                                       logic [HDR_BITS-1:0] hdr, logic [3:0] inject);
    int      p;
    int      id;
    int      k;
    int      key;
    packet_c packet;
    p = bank * 256 + index;
    if (owner_key[p] != FREE) begin
      fail($sformatf("index %0d of bank %0d allocated twice", index, bank));
      return;
    end
    id  = int'(data[31:0]);
    k   = int'(data[39:32]);
    key = make_key(stream, id);
    if (int'(data[40]) != stream) begin
      fail($sformatf("stream %0d bus carries a cell of stream %0d", stream, data[40]));
      return;
    end
    if (!packets.exists(key)) begin
      fail($sformatf("write of an unknown cell, stream %0d packet %0d", stream, id));
      return;
    end
    packet = packets[key];
    if (k != packet.written) begin
      fail($sformatf("stream %0d packet %0d: cell %0d written after %0d cells", stream, id, k, packet.written));
    end
    if (data != cell_data(stream, id, k) || hdr != cell_hdr(stream, id, k, packet.len, packet.queue)) begin
      fail($sformatf("stream %0d packet %0d cell %0d: data or header changed on the way", stream, id, k));
    end
    packet.ptr[k]  = p;
    packet.written = packet.written + 1;
    owner_key[p]   = key;
    owner_k[p]     = k;
    link_to[p]     = -1;
    corrupt[p]     = 0;
    writes         = writes + 1;
    if (inject[1:0] != 2'b00) begin
      inject_cells = inject_cells + 1;
      if (inject_cells == 1) begin
        first_inject_write = int'(writes);
        first_inject_value = inject;
      end
    end
  endfunction

  function automatic void record_walker_read(int bank, int index);
    int      p;
    int      k;
    packet_c packet;
    p = bank * 256 + index;
    if (owner_key[p] < 0) begin
      fail($sformatf("walker read of index %0d in bank %0d, which no packet holds", index, bank));
      return;
    end
    packet = packets[owner_key[p]];
    k      = owner_k[p];
    if (packet.walker_freed[k]) begin
      fail($sformatf("walker freed stream %0d packet %0d cell %0d twice", packet.stream, packet.id, k));
    end
    packet.walker_freed[k] = 1'b1;
    // The walker follows the link of every listed cell but the last on its
    // release chain, which is exactly a cell whose link has been sent.
    if (link_to[p] >= 0) begin
      if (corrupt[p] == 1) begin
        expect_fixed = expect_fixed + 1;
      end
      if (corrupt[p] == 2) begin
        expect_bad = expect_bad + 1;
        lost_start.push_back(link_to[p]);
      end
    end
    owner_key[p] = FREE;
  endfunction

  function automatic void record_port_read(int bank, int index);
    int p;
    p = bank * 256 + index;
    if (owner_key[p] < 0) begin
      fail($sformatf("port read of index %0d in bank %0d, which no packet holds", index, bank));
      return;
    end
    owner_key[p] = FREE;
  endfunction

  // ---------------------------------------------------------------- bank model, edge 2
  // Commands taken at the previous edge reach the SRAMs and the bitmap, and
  // the report is registered from the bitmap after them.
  function automatic void bank_edge_two();
    logic [NB-1:0][3:0]  report_valid;
    logic [NB-1:0][23:0] report_index;
    for (int b = 0; b < NB; b++) begin
      int                   arrivals;
      int                   arrival_index [2];
      logic [LINK_BITS-1:0] arrival_data [2];
      logic [LINK_BITS-1:0] word;
      int                   read_index;
      bit                   link_read;
      if (reg_wr[b] && reg_rd[b]) begin
        fail($sformatf("bank %0d got a write and a port read in one cycle", b));
      end
      if (reg_wk[b] && reg_rd[b]) begin
        fail($sformatf("bank %0d got a walker read and a port read in one cycle", b));
      end
      if (reg_wr[b]) begin
        if (bitmap[b][reg_wr_index[b]]) begin
          fail($sformatf("bank %0d: write to allocated index %0d", b, reg_wr_index[b]));
        end
        bitmap[b][reg_wr_index[b]]    = 1'b1;
        mem_data[b][reg_wr_index[b]]  = reg_data[b];
        mem_hdr[b][reg_wr_index[b]]   = reg_hdr[b];
        mem_inject[b][reg_wr_index[b]] = reg_inject[b];
      end
      if (reg_rd[b]) begin
        if (!bitmap[b][reg_rd_index[b]]) begin
          fail($sformatf("bank %0d: port read of free index %0d", b, reg_rd_index[b]));
        end
        bitmap[b][reg_rd_index[b]] = 1'b0;
      end
      if (reg_wk[b]) begin
        if (!bitmap[b][reg_wk_index[b]]) begin
          fail($sformatf("bank %0d: walker read of free index %0d", b, reg_wk_index[b]));
        end
        bitmap[b][reg_wk_index[b]] = 1'b0;
      end
      for (int q = 0; q < 4; q++) begin
        report_valid[b][q]        = 1'b0;
        report_index[b][6*q +: 6] = '0;
        for (int i = 63; i >= 0; i--) begin
          if (!bitmap[b][64 * q + i]) begin
            report_valid[b][q]        = 1'b1;
            report_index[b][6*q +: 6] = 6'(i);
          end
        end
      end

      // link SRAM: a port read, else a walker read, else the oldest deferred write
      arrivals = 0;
      for (int s = 0; s < 2; s++) begin
        if (reg_lw[b][s]) begin
          arrival_index[arrivals] = reg_lw_index[s];
          arrival_data[arrivals]  = reg_lw_data[s];
          arrivals = arrivals + 1;
        end
      end
      link_read  = reg_rd[b] || reg_wk[b];
      read_index = reg_rd[b] ? reg_rd_index[b] : reg_wk_index[b];
      lw_done[b] = 1'b0;
      if (link_read) begin
        word = link_mem[b][read_index];
        for (int e = 0; e < link_queue_count[b]; e++) begin
          int slot;
          slot = (link_queue_head[b] + e) % 8;
          if (int'(link_queue_index[b][slot]) == read_index) begin
            word = link_queue_data[b][slot];
          end
        end
        for (int a = 0; a < arrivals; a++) begin
          if (arrival_index[a] == read_index) begin
            word = arrival_data[a];
          end
        end
        bank_lk_data[b] <= word;
      end else begin
        bank_lk_data[b] <= LINK_BITS'({$urandom, $urandom});
      end
      for (int a = 0; a < arrivals; a++) begin
        if (link_queue_count[b] == 8) begin
          fail($sformatf("bank %0d: deferred link queue overflow", b));
        end else begin
          link_queue_index[b][(link_queue_head[b] + link_queue_count[b]) % 8] = 8'(arrival_index[a]);
          link_queue_data[b][(link_queue_head[b] + link_queue_count[b]) % 8]  = arrival_data[a];
          link_queue_count[b] = link_queue_count[b] + 1;
        end
      end
      if (!link_read && link_queue_count[b] != 0) begin
        link_mem[b][link_queue_index[b][link_queue_head[b]]] = link_queue_data[b][link_queue_head[b]];
        link_queue_head[b]  = (link_queue_head[b] + 1) % 8;
        link_queue_count[b] = link_queue_count[b] - 1;
        lw_done[b]          = 1'b1;
      end
    end

    // a late report breaks the rule that the top relies on
    if (fault_late_report != 0) begin
      bank_free_valid    <= report_delay_valid;
      bank_free_index    <= report_delay_index;
      report_delay_valid = report_valid;
      report_delay_index = report_index;
    end else begin
      bank_free_valid <= report_valid;
      bank_free_index <= report_index;
    end
  endfunction

  // ---------------------------------------------------------------- bank model, edge 1
  function automatic void bank_edge_one();
    for (int b = 0; b < NB; b++) begin
      reg_wr[b]        = wr_en[b];
      reg_wr_stream[b] = wr_stream[b];
      reg_wr_index[b]  = int'(wr_index[wr_stream[b]]);
      reg_data[b]      = s_data[wr_stream[b]][0];
      reg_hdr[b]       = s_hdr[wr_stream[b]][0];
      reg_inject[b]    = s_inject[wr_stream[b]];
      reg_rd[b]        = issue_rd[b];
      reg_rd_index[b]  = issue_rd_index[b];
      reg_wk[b]        = wk_en[b];
      reg_wk_index[b]  = int'(wk_index[wk_sel[b]]);
      reg_lw[b][0]     = issue_lw[b][0];
      reg_lw[b][1]     = issue_lw[b][1];
      if (reg_wr[b]) begin
        record_write(b, reg_wr_index[b], int'(reg_wr_stream[b]), reg_data[b], reg_hdr[b], reg_inject[b]);
      end
      if (reg_wk[b]) begin
        record_walker_read(b, reg_wk_index[b]);
      end
      if (reg_rd[b]) begin
        record_port_read(b, reg_rd_index[b]);
      end
    end
    for (int s = 0; s < 2; s++) begin
      reg_lw_index[s] = issue_lw_index[s];
      reg_lw_data[s]  = issue_lw_data[s];
    end
  endfunction

  // ---------------------------------------------------------------- side copies
  // Each stream bus has two copies, one for each group of banks. Both must
  // carry the same cell in every cycle in which a bank writes the stream,
  // so the bank model takes copy 0 whichever group the bank is in.
  function automatic void check_copies();
    for (int s = 0; s < 2; s++) begin
      if ((wr_en & (s == 1 ? wr_stream : ~wr_stream)) != '0
          && (s_data[s][0] != s_data[s][1] || s_hdr[s][0] != s_hdr[s][1])) begin
        fail($sformatf("stream %0d: the two copies of the stream bus differ in a write cycle", s));
      end
    end
  endfunction

  // ---------------------------------------------------------------- exclusion checks
  function automatic void check_exclusions();
    for (int b = 0; b < NB; b++) begin
      bit named;
      named = (cand_seen_valid[0] && int'(cand_seen_bank[0]) == b) || (cand_seen_valid[1] && int'(cand_seen_bank[1]) == b);
      if (wr_en[b] && named) begin
        fail($sformatf("write to bank %0d, which rd_cand named", b));
      end
      if (wk_en[b] && named) begin
        fail($sformatf("walker read of bank %0d, which rd_cand named", b));
      end
      if (wr_en[b] && wk_en[b]) begin
        fail($sformatf("write and walker read in bank %0d in one cycle", b));
      end
    end
    if ((wr_en & ~wr_stream) != '0 && $countones(wr_en & ~wr_stream) != 1) begin
      fail("stream 0 written to two banks");
    end
    if ($countones(wr_en & wr_stream) > 1) begin
      fail("stream 1 written to two banks");
    end
    if (dut.u_allocator.walk_go == 2'b11 && dut.u_allocator.walk_bank[0] == dut.u_allocator.walk_bank[1]) begin
      fail("both walkers read one bank");
    end
    cand_seen_valid = rd_cand_valid;
    cand_seen_bank  = rd_cand_bank;
  endfunction

  // ---------------------------------------------------------------- stand-in: builder links
  function automatic void stand_in_links();
    logic [NB-1:0][3:0] sent;
    sent = '0;
    for (int b = 0; b < NB; b++) begin
      issue_lw[b][0] = 1'b0;
      issue_lw[b][1] = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      if (bl_valid[s] && bl_ready[s]) begin
        int                   from;
        int                   to;
        int                   bank;
        link_t                link;
        logic [LINK_BITS-1:0] word;
        packet_c              packet;
        from = int'(bl_from[s]);
        link = link_t'(bl_link[s]);
        to   = int'(link.ptr);
        bank = from / 256;
        if (link.sop || link.trim || link.len != '0) begin
          fail($sformatf("stream %0d builder link carries sop, trim or len", s));
        end
        if (owner_key[from] < 0 || owner_key[to] < 0) begin
          fail($sformatf("stream %0d builder link %0d -> %0d names a free cell", s, from, to));
        end else if (owner_key[from] != owner_key[to]) begin
          // a joining link of the release list: from the last stored cell on
          // a chain of an older packet to a first released cell of a newer one
          packet_c older;
          older  = packets[owner_key[from]];
          packet = packets[owner_key[to]];
          if (older.stream != s || packet.stream != s || older.id >= packet.id) begin
            fail($sformatf("stream %0d joining link %0d -> %0d: packets %0d of stream %0d and %0d of stream %0d", s,
                           from, to, older.id, older.stream, packet.id, packet.stream));
          end
          if (owner_k[from] + CHAINS < older.written || owner_k[to] > CHAINS || link.eop) begin
            fail($sformatf("stream %0d joining link from cell %0d of %0d to cell %0d", s, owner_k[from], older.written,
                           owner_k[to]));
          end
        end else begin
          packet = packets[owner_key[from]];
          if (packet.stream != s) begin
            fail($sformatf("stream %0d sent a link of stream %0d", s, packet.stream));
          end
          if (owner_k[to] != owner_k[from] + CHAINS) begin
            fail($sformatf("stream %0d builder link from cell %0d to cell %0d", s, owner_k[from], owner_k[to]));
          end
          if (link.eop != (owner_k[to] == packet.len - 1)) begin
            fail($sformatf("stream %0d builder link eop wrong for cell %0d", s, owner_k[to]));
          end
        end
        link_to[from] = to;
        word = link_encode(bl_link[s]);
        corrupt[from] = 0;
        if (flip_percent != 0 && $urandom_range(99) < flip_percent) begin
          if ($urandom_range(1) == 0) begin
            word[0] = ~word[0];
            corrupt[from] = 1;
          end else begin
            word[1:0] = ~word[1:0];
            corrupt[from] = 2;
          end
        end
        issue_lw[bank][s] = 1'b1;
        issue_lw_index[s] = from % 256;
        issue_lw_data[s]  = word;
        sent[bank] = sent[bank] + 4'd1;
      end
      bl_go[s] <= $urandom_range(99) < bl_percent;
    end
    for (int b = 0; b < NB; b++) begin
      credit[b] <= credit[b] - sent[b] + 4'(lw_done[b]);
    end
  endfunction

  // ---------------------------------------------------------------- stand-in: appends
  function automatic void push_read(int port, read_t read);
    if (port == 0) begin
      read_queue_0.push_back(read);
    end else begin
      read_queue_1.push_back(read);
    end
  endfunction

  function automatic void stand_in_append(int s);
    int      key;
    int      port;
    int      len;
    int      cells [256];
    packet_c packet;
    read_t   read;
    len = int'(app_len[s]);
    key = owner_key[int'(app_first[s][0])];
    if (key < 0) begin
      fail($sformatf("stream %0d append names a free cell", s));
      return;
    end
    packet = packets[key];
    if (packet.stream != s || owner_k[int'(app_first[s][0])] != 0) begin
      fail($sformatf("stream %0d append: first cell is not cell 0 of a stream %0d packet", s, s));
      return;
    end
    if (packet.id <= last_append_id[s]) begin
      fail($sformatf("stream %0d appends packet %0d after packet %0d", s, packet.id, last_append_id[s]));
    end
    last_append_id[s] = packet.id;
    port = packet.queue / 8;
    if (app_trim[s]) begin
      if (len != 1 || int'(app_queue[s]) != TRIM_QUEUE_0 + port) begin
        fail($sformatf("stream %0d trimmed append: queue %0d len %0d", s, app_queue[s], len));
      end
      if (packet.expect_drop) begin
        fail($sformatf("stream %0d packet %0d of a disabled queue was appended", s, packet.id));
      end
      packet.appended = APPENDED_TRIM;
      read.ptr   = int'(app_first[s][0]);
      read.queue = TRIM_QUEUE_0 + port;
      read.key   = key;
      read.k     = 0;
      push_read(port, read);
      return;
    end
    if (int'(app_queue[s]) != packet.queue || len != packet.len || packet.written != len) begin
      fail($sformatf("stream %0d append of packet %0d: queue %0d len %0d, expected queue %0d len %0d with %0d written",
                     s, packet.id, app_queue[s], len, packet.queue, packet.len, packet.written));
      return;
    end
    if (packet.expect_drop) begin
      fail($sformatf("stream %0d packet %0d of a disabled queue was appended", s, packet.id));
    end
    for (int i = 0; i < len; i++) begin
      if (i < CHAINS) begin
        cells[i] = int'(app_first[s][i]);
      end else if (link_to[cells[i - CHAINS]] >= 0) begin
        cells[i] = link_to[cells[i - CHAINS]];
      end else begin
        fail($sformatf("stream %0d packet %0d appended before the link to cell %0d", s, packet.id, i));
        return;
      end
      if (cells[i] != packet.ptr[i]) begin
        fail($sformatf("stream %0d packet %0d cell %0d found at %0d, written at %0d", s, packet.id, i, cells[i], packet.ptr[i]));
        return;
      end
    end
    for (int c = 0; c < CHAINS && c < len; c++) begin
      int last_on_chain;
      last_on_chain = c + CHAINS * ((len - 1 - c) / CHAINS);
      if (int'(app_last[s][c]) != packet.ptr[last_on_chain]) begin
        fail($sformatf("stream %0d packet %0d: last cell of chain %0d wrong", s, packet.id, c));
      end
    end
    packet.appended = APPENDED_DATA;
    for (int i = 0; i < len; i++) begin
      read.ptr   = cells[i];
      read.queue = packet.queue;
      read.key   = key;
      read.k     = i;
      push_read(port, read);
    end
  endfunction

  function automatic void stand_in_appends();
    for (int s = 0; s < 2; s++) begin
      if (app_valid[s] && app_ready[s]) begin
        stand_in_append(s);
      end
      app_ready[s] <= $urandom_range(99) < app_percent;
    end
  endfunction

  // ---------------------------------------------------------------- stand-in: port reads
  function automatic int read_count(int port);
    return port == 0 ? read_queue_0.size() : read_queue_1.size();
  endfunction

  function automatic read_t read_head(int port);
    return port == 0 ? read_queue_0[0] : read_queue_1[0];
  endfunction

  function automatic void stand_in_reads();
    bit issue [2];
    for (int b = 0; b < NB; b++) begin
      issue_rd[b] = 1'b0;
    end
    for (int p = 0; p < 2; p++) begin
      issue[p] = rd_cand_valid[p] && $urandom_range(99) >= cancel_percent;
    end
    if (issue[0] && issue[1] && rd_cand_bank[0] == rd_cand_bank[1]) begin
      issue[collision_turn] = 1'b0;
      collision_turn = 1 - collision_turn;
    end
    for (int p = 0; p < 2; p++) begin
      if (issue[p]) begin
        read_t   read;
        int      bank;
        int      index;
        packet_c packet;
        read  = read_head(p);
        bank  = read.ptr / 256;
        index = read.ptr % 256;
        if (p == 0) begin
          void'(read_queue_0.pop_front());
        end else begin
          void'(read_queue_1.pop_front());
        end
        packet = packets[read.key];
        if (mem_data[bank][index] != cell_data(packet.stream, packet.id, read.k)
            || mem_hdr[bank][index] != cell_hdr(packet.stream, packet.id, read.k, packet.len, packet.queue)) begin
          fail($sformatf("port %0d read of stream %0d packet %0d cell %0d found other contents",
                         p, packet.stream, packet.id, read.k));
        end
        packet.port_read[read.k] = 1'b1;
        issue_rd[bank]           = 1'b1;
        issue_rd_index[bank]     = index;
        rd_issue_valid[p] <= 1'b1;
        rd_issue_bank[p]  <= BANK_BITS'(bank);
        rd_issue_queue[p] <= QUEUE_BITS'(read.queue);
      end else begin
        rd_issue_valid[p] <= 1'b0;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (reads_paused == 0 && read_count(p) != 0 && $urandom_range(99) < read_percent) begin
        rd_cand_valid[p] <= 1'b1;
        rd_cand_bank[p]  <= BANK_BITS'(read_head(p).ptr / 256);
      end else begin
        rd_cand_valid[p] <= 1'b0;
        rd_cand_bank[p]  <= BANK_BITS'($urandom_range(NB - 1));
      end
    end
  endfunction

  // ---------------------------------------------------------------- stimulus
  function automatic void start_packet(int s);
    int      len;
    int      queue;
    packet_c packet;
    len = $urandom_range(len_max, len_min);
    if (long_percent != 0 && $urandom_range(99) < long_percent) begin
      len = $urandom_range(255, 100);
    end
    if (queue_pick[s] != 0) begin
      queue = $urandom_range(15);
    end else begin
      queue = fixed_queue[s];
    end
    packet = new(s, gen_id[s], queue, len);
    packet.expect_drop = !cfg_queue_enable[queue] || queue_disabled[queue];
    packets[make_key(s, gen_id[s])] = packet;
    gen_key[s]    = make_key(s, gen_id[s]);
    gen_len[s]    = len;
    gen_queue[s]  = queue;
    gen_k[s]      = 0;
    gen_active[s] = 1'b1;
    gen_id[s]     = gen_id[s] + 1;
  endfunction

  function automatic void drive_cell(int s, bit valid);
    in_valid[s] <= valid;
    in_data[s]  <= cell_data(s, gen_id[s] - 1, gen_k[s]);
    in_hdr[s]   <= cell_hdr(s, gen_id[s] - 1, gen_k[s], gen_len[s], gen_queue[s]);
  endfunction

  function automatic void stimulus();
    for (int s = 0; s < 2; s++) begin
      bit hold;
      hold = in_valid[s] && !in_ready[s];
      if (in_valid[s]) begin
        offered[s] = offered[s] + 1;
      end
      if (in_valid[s] && in_ready[s]) begin
        accepted[s] = accepted[s] + 1;
        packets[gen_key[s]].accepted = packets[gen_key[s]].accepted + 1;
        gen_k[s] = gen_k[s] + 1;
        if (gen_k[s] == gen_len[s]) begin
          gen_active[s] = 1'b0;
        end
      end
      if (!gen_active[s] && gen_enable[s] != 0) begin
        start_packet(s);
      end
      if (gen_active[s]) begin
        drive_cell(s, hold || $urandom_range(99) < offer_percent);
      end else begin
        in_valid[s] <= 1'b0;
      end
    end
  endfunction

  // ---------------------------------------------------------------- events
  function automatic void count_events();
    drop_events  = drop_events + longint'(ev_drop);
    trim_events  = trim_events + longint'($countones(ev_trim));
    fixed_events = fixed_events + longint'(ev_link_fixed);
    bad_events   = bad_events + longint'(ev_link_bad);
    if (inject_data_used) begin
      inject_used_pulses = inject_used_pulses + 1;
      inject_data <= 4'b0000;
    end
  endfunction

  // ---------------------------------------------------------------- cycle
  always @(posedge clk) begin
    cycle = cycle + 1;
    // an unknown reset before the first reset edge counts as reset
    if (core_rst_n !== 1'b1) begin
      if (in_ready != 2'b00) begin
        fail("in_ready high while the core is in reset");
      end
      bench_reset();
      // rst_n high now means the next cycle is the first one out of reset
      if (rst_n && offer_after_reset != 0) begin
        for (int s = 0; s < 2; s++) begin
          start_packet(s);
          drive_cell(s, 1'b1);
        end
      end
    end else begin
      // meaningful in a four-state simulator only
      if ($isunknown({in_ready, app_valid, bl_valid, wr_en, wr_stream, wk_en, wk_sel, inject_data_used,
                      free_cells, ev_drop, ev_trim, ev_link_fixed, ev_link_bad})) begin
        fail("a control output is unknown after reset");
      end
      bank_edge_two();
      check_copies();
      bank_edge_one();
      check_exclusions();
      stand_in_links();
      stand_in_appends();
      stand_in_reads();
      stimulus();
      count_events();
      for (int s = 0; s < 2; s++) begin
        if (dut.head_valid[s] && !dut.head_pop[s]) begin
          stalled_heads = stalled_heads + 1;
          if (dut.want[s]) begin
            stalled_bank = stalled_bank + 1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- admission reference
  // While on, every decision of queue model_queue is compared with the rules
  // of interface 4.2, from this model's own counts of admitted cells. Data
  // decisions stop the model at the first failure, after which the walker
  // changes the counts. With model_headers set, packets are one cell long,
  // no walker runs, and the trimmed-header decisions are followed as well.
  int model_on;
  int model_queue;
  int model_held;
  int model_trim_held;
  int model_free;
  int model_first_fail;
  int model_headers;
  int model_header_count;
  int model_drop_count;

  function automatic bit model_pass(int held, int free, int code);
    int shift;
    shift = code > 6 ? 6 : code;
    return longint'(held) * 8 < longint'(free) * (longint'(1) << shift);
  endfunction

  always @(posedge clk) begin
    if (core_rst_n && model_on != 0) begin
      for (int s = 0; s < 2; s++) begin
        if (model_on != 0 && dut.u_admission.check_valid[s]) begin
          tm_write_pkg::cell_tag_t tag;
          bit data_ok;
          bit header_ok;
          tag       = dut.u_admission.check_tag[s];
          data_ok   = model_pass(model_held, model_free, int'(cfg_alpha[model_queue]));
          header_ok = model_trim_held < model_free;
          if (int'(tag.data_queue) != model_queue) begin
            fail("admission model saw a cell of another queue");
          end
          if (data_ok) begin
            if (!tag.store || tag.header || tag.fail) begin
              fail($sformatf("stream %0d cell not admitted with held %0d and free %0d, alpha code %0d",
                             s, model_held, model_free, cfg_alpha[model_queue]));
            end
            model_held = model_held + 1;
            model_free = model_free - 1;
          end else begin
            if (model_first_fail < 0) begin
              model_first_fail = model_held;
            end
            if (tag.store && !tag.header) begin
              fail($sformatf("stream %0d cell admitted with held %0d and free %0d, alpha code %0d",
                             s, model_held, model_free, cfg_alpha[model_queue]));
            end
            if (model_headers == 0) begin
              model_on = 0;
            end else begin
              if (tag.store != header_ok || tag.header != header_ok || tag.fail) begin
                fail($sformatf("trimmed header %0d with %0d headers held and free %0d", tag.header, model_trim_held, model_free));
              end
              if (header_ok) begin
                model_trim_held    = model_trim_held + 1;
                model_free         = model_free - 1;
                model_header_count = model_header_count + 1;
              end else begin
                model_drop_count = model_drop_count + 1;
                if (model_drop_count == 50) begin
                  model_on = 0;
                end
              end
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- phase tasks
  task automatic quiet_defaults();
    offer_percent     = 100;
    len_min           = 1;
    len_max           = 16;
    long_percent      = 0;
    gen_enable[0]     = 0;
    gen_enable[1]     = 0;
    queue_pick[0]     = 1;
    queue_pick[1]     = 1;
    fixed_queue[0]    = 0;
    fixed_queue[1]    = 0;
    read_percent      = 100;
    reads_paused      = 0;
    cancel_percent    = 0;
    bl_percent        = 100;
    app_percent       = 100;
    flip_percent      = 0;
    offer_after_reset = 0;
    for (int q = 0; q < DATA_QUEUES; q++) begin
      cfg_alpha[q] = 4'd3;
    end
    cfg_queue_enable = '1;
    queue_disabled   = '0;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  function automatic bit write_path_idle();
    bit idle;
    idle = dut.u_ingress_0.filled == '0 && dut.u_ingress_1.filled == '0
        && !dut.u_ingress_0.input_valid && !dut.u_ingress_1.input_valid
        && !dut.g_stream[0].u_builder.taken_valid && !dut.g_stream[1].u_builder.taken_valid
        && dut.g_stream[0].u_builder.append_count == '0 && dut.g_stream[1].u_builder.append_count == '0
        && dut.g_stream[0].u_builder.link_count == '0 && dut.g_stream[1].u_builder.link_count == '0
        && !dut.g_stream[0].u_walker.busy && !dut.g_stream[1].u_walker.busy;
    return idle;
  endfunction

  task automatic drain();
    int idle_cycles;
    int waited;
    gen_enable[0] = 0;
    gen_enable[1] = 0;
    reads_paused  = 0;
    read_percent  = 100;
    app_percent   = 100;
    bl_percent    = 100;
    idle_cycles   = 0;
    waited        = 0;
    while (idle_cycles < 40 && waited < 200000) begin
      @(posedge clk);
      waited = waited + 1;
      if (!gen_active[0] && !gen_active[1] && in_valid == 2'b00 && write_path_idle()
          && read_queue_0.size() == 0 && read_queue_1.size() == 0) begin
        idle_cycles = idle_cycles + 1;
      end else begin
        idle_cycles = 0;
      end
    end
    if (idle_cycles < 40) begin
      fail("the write path did not drain");
    end
  endtask

  int last_kills;
  int last_trims;

  // Every packet is checked against what happened to it: stored whole and
  // appended, trimmed with its later stored cells freed by the walker,
  // dropped whole with every stored cell freed, or dropped at its first cell.
  task automatic check_drained();
    longint expect_drop;
    int     expect_trim;
    int     allocated;
    int     kills;
    int     trims;
    int     complete;

    // An uncorrectable link ends its release chain. Every cell linked on
    // from it, through joining links to later packets included, stays.
    while (lost_start.size() != 0) begin
      int p;
      p = lost_start.pop_front();
      while (p >= 0 && owner_key[p] >= 0 && !packets[owner_key[p]].leak[owner_k[p]]) begin
        packets[owner_key[p]].leak[owner_k[p]] = 1'b1;
        leaked = leaked + 1;
        p = link_to[p];
      end
    end

    expect_drop = 0;
    expect_trim = 0;
    kills       = 0;
    trims       = 0;
    complete    = 0;
    foreach (packets[key]) begin
      packet_c packet;
      packet = packets[key];
      if (packet.accepted != packet.len) begin
        fail($sformatf("stream %0d packet %0d accepted %0d of %0d cells", packet.stream, packet.id, packet.accepted, packet.len));
      end
      if (packet.expect_drop && packet.written != 0) begin
        fail($sformatf("stream %0d packet %0d of a disabled queue stored %0d cells", packet.stream, packet.id, packet.written));
      end
      case (packet.appended)
        APPENDED_DATA: begin
          complete = complete + 1;
          for (int k = 0; k < packet.len; k++) begin
            if (!packet.port_read[k] || packet.walker_freed[k]) begin
              fail($sformatf("stream %0d packet %0d cell %0d: read %0d freed %0d", packet.stream, packet.id, k,
                             packet.port_read[k], packet.walker_freed[k]));
            end
          end
        end
        APPENDED_TRIM: begin
          trims       = trims + 1;
          expect_trim = expect_trim + 1;
          expect_drop = expect_drop + packet.accepted - 1;
          if (!packet.port_read[0] || packet.walker_freed[0]) begin
            fail($sformatf("stream %0d packet %0d: trimmed header not read, or freed by the walker", packet.stream, packet.id));
          end
          for (int k = 1; k < packet.written; k++) begin
            if (packet.walker_freed[k] == packet.leak[k]) begin
              fail($sformatf("stream %0d packet %0d cell %0d of %0d: walker freed %0d", packet.stream, packet.id, k,
                             packet.written, packet.walker_freed[k]));
            end
          end
        end
        default: begin
          expect_drop = expect_drop + packet.accepted;
          if (packet.written != 0) begin
            kills = kills + 1;
          end
          for (int k = 0; k < packet.written; k++) begin
            if (packet.walker_freed[k] == packet.leak[k]) begin
              fail($sformatf("stream %0d packet %0d cell %0d of %0d (dropped whole): walker freed %0d", packet.stream,
                             packet.id, k, packet.written, packet.walker_freed[k]));
            end
          end
        end
      endcase
    end
    allocated = 0;
    for (int b = 0; b < NB; b++) begin
      allocated = allocated + $countones(bitmap[b]);
    end
    if (drop_events != expect_drop) begin
      fail($sformatf("ev_drop counted %0d cells, expected %0d", drop_events, expect_drop));
    end
    if (trim_events != longint'(expect_trim)) begin
      fail($sformatf("ev_trim counted %0d packets, expected %0d", trim_events, expect_trim));
    end
    if (fixed_events != expect_fixed || bad_events != expect_bad) begin
      fail($sformatf("link events: fixed %0d bad %0d, expected %0d and %0d", fixed_events, bad_events, expect_fixed, expect_bad));
    end
    if (int'(free_cells) != CELLS - leaked) begin
      fail($sformatf("free_cells %0d, expected %0d", free_cells, CELLS - leaked));
    end
    if (allocated != leaked + preloaded) begin
      fail($sformatf("%0d cells allocated in the banks, expected %0d", allocated, leaked + preloaded));
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (dut.u_admission.held[q] != '0) begin
        fail($sformatf("queue %0d still counts %0d cells", q, dut.u_admission.held[q]));
      end
    end
    $display("  packets: %0d complete, %0d trimmed, %0d dropped after storing, %0d dropped cells, %0d leaked cells",
             complete, trims, kills, expect_drop, leaked);
    last_kills = kills;
    last_trims = trims;
  endtask

  task automatic begin_phase(string name);
    phase_name   = name;
    phase_errors = errors;
    $display("phase %s", name);
  endtask

  task automatic end_phase();
    if (errors == phase_errors) begin
      phases_passed = phases_passed + 1;
      $display("  passed");
    end else begin
      phases_failed = phases_failed + 1;
      $display("  FAILED with %0d errors", errors - phase_errors);
    end
  endtask

  // ---------------------------------------------------------------- phases
  // Egress loses a slot to each bank collision, so at two cells per cycle
  // the store fills by about one cell in every NUM_BANKS cycles. Windows of
  // 5000 cycles with alpha 8 stay clear of admission failures and measure the
  // write path alone. A longer window at alpha 1 then runs into trimming,
  // and its rate is only shown.
  task automatic measure_window(int cycles, bit require);
    longint offered_start [2];
    longint accepted_start [2];
    longint drops_start;
    longint trims_start;
    real    rate;
    stalled_heads = 0;
    stalled_bank  = 0;
    drops_start   = drop_events;
    trims_start   = trim_events;
    for (int s = 0; s < 2; s++) begin
      offered_start[s]  = offered[s];
      accepted_start[s] = accepted[s];
    end
    repeat (cycles) @(posedge clk);
    rate = real'(accepted[0] - accepted_start[0] + accepted[1] - accepted_start[1])
         / real'(offered[0] - offered_start[0] + offered[1] - offered_start[1]);
    $display("  %0d cycles: stream 0 took %0d of %0d, stream 1 %0d of %0d, rate %7.5f, %0d waits (%0d for a bank), %0d trims",
             cycles, accepted[0] - accepted_start[0], offered[0] - offered_start[0],
             accepted[1] - accepted_start[1], offered[1] - offered_start[1], rate,
             stalled_heads, stalled_bank, trim_events - trims_start);
    if (require && rate < 0.999) begin
      fail($sformatf("acceptance rate %7.5f below 0.999", rate));
    end
    if (require && (drop_events != drops_start || trim_events != trims_start)) begin
      fail("admission failed inside a measuring window");
    end
  endtask

  task automatic phase_full_rate();
    begin_phase("full rate");
    for (int window = 0; window < 4; window++) begin
      quiet_defaults();
      len_min       = 1;
      len_max       = 20;
      long_percent  = 1;
      app_percent   = 99;
      if (window < 3) begin
        for (int q = 0; q < DATA_QUEUES; q++) begin
          cfg_alpha[q] = 4'd6;
        end
      end
      gen_enable[0] = 1;
      gen_enable[1] = 1;
      repeat (100) @(posedge clk);
      measure_window(window < 3 ? 5000 : 20000, window < 3);
      drain();
      check_drained();
    end
    end_phase();
  endtask

  task automatic phase_threshold(int code, int streams);
    int queue;
    int expected;
    int observed;
    begin_phase($sformatf("admission threshold, alpha code %0d, %0d stream(s)", code, streams));
    core_reset();
    quiet_defaults();
    queue          = 5;
    cfg_alpha[queue] = 4'(code);
    queue_pick[0]  = 0;
    queue_pick[1]  = 0;
    fixed_queue[0] = queue;
    fixed_queue[1] = queue;
    len_min        = 16;
    len_max        = 16;
    reads_paused   = 1;
    expected       = 0;
    while (model_pass(expected, CELLS - expected, code)) begin
      expected = expected + 1;
    end
    model_queue      = queue;
    model_held       = 0;
    model_trim_held  = 0;
    model_free       = CELLS;
    model_first_fail = -1;
    model_headers    = 0;
    model_on         = 1;
    gen_enable[0]    = 1;
    gen_enable[1]    = streams > 1;
    while (model_on != 0) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    observed = model_first_fail;
    $display("  first failure after %0d admitted cells, rule gives %0d", observed, expected);
    if (observed != expected) begin
      fail($sformatf("first admission failure after %0d cells, expected %0d", observed, expected));
    end
    if (streams == 1) begin
      // packets are 16 cells, so the trimmed packet and its position are known
      foreach (packets[key]) begin
        packet_c packet;
        packet = packets[key];
        if (packet.id < expected / 16 && packet.appended != APPENDED_DATA) begin
          fail($sformatf("packet %0d before the threshold was not appended whole", packet.id));
        end
        if (packet.id == expected / 16) begin
          if (packet.appended != APPENDED_TRIM || packet.written != (expected % 16 == 0 ? 1 : expected % 16)) begin
            fail($sformatf("packet %0d at the threshold: appended %0d, %0d cells stored", packet.id, packet.appended, packet.written));
          end
        end
      end
    end
    drain();
    check_drained();
    end_phase();
  endtask

  // One-cell packets to one queue with reads paused: the data queue fills to
  // its threshold, then each first cell becomes a trimmed header while the
  // trimmed-header queue holds fewer than the free cells, then cells drop.
  task automatic phase_trimmed_headers();
    int data_cells;
    int headers;
    begin_phase("trimmed-header threshold");
    core_reset();
    quiet_defaults();
    cfg_alpha[2]   = 4'd0;
    queue_pick[0]  = 0;
    fixed_queue[0] = 2;
    len_min        = 1;
    len_max        = 1;
    reads_paused   = 1;
    data_cells     = 0;
    while (model_pass(data_cells, CELLS - data_cells, 0)) begin
      data_cells = data_cells + 1;
    end
    headers = 0;
    while (headers < CELLS - data_cells - headers) begin
      headers = headers + 1;
    end
    model_queue        = 2;
    model_held         = 0;
    model_trim_held    = 0;
    model_free         = CELLS;
    model_first_fail   = -1;
    model_headers      = 1;
    model_header_count = 0;
    model_drop_count   = 0;
    model_on           = 1;
    gen_enable[0]      = 1;
    while (model_on != 0) begin
      @(posedge clk);
    end
    $display("  %0d cells admitted, %0d trimmed headers, then drops; the rules give %0d and %0d",
             model_first_fail, model_header_count, data_cells, headers);
    if (model_first_fail != data_cells || model_header_count != headers) begin
      fail("trimmed-header threshold differs from the rule");
    end
    drain();
    check_drained();
    end_phase();
  endtask

  task automatic phase_stress();
    begin_phase("trim stress with link errors");
    core_reset();
    quiet_defaults();
    len_min        = 1;
    len_max        = 24;
    long_percent   = 2;
    offer_percent  = 90;
    cancel_percent = 10;
    bl_percent     = 80;
    app_percent    = 80;
    flip_percent   = 6;
    for (int q = 0; q < DATA_QUEUES; q++) begin
      cfg_alpha[q] = 4'($urandom_range(7));
    end
    gen_enable[0] = 1;
    gen_enable[1] = 1;
    for (int round = 0; round < 12; round++) begin
      reads_paused = 1;
      repeat (2500) @(posedge clk);
      reads_paused = 0;
      read_percent = 40 + 5 * round;
      repeat (1500) @(posedge clk);
    end
    drain();
    check_drained();
    if (last_trims == 0 || last_kills == 0) begin
      fail($sformatf("stress made %0d trims and %0d whole drops, both must occur", last_trims, last_kills));
    end
    if (expect_fixed == 0 || expect_bad == 0) begin
      fail("stress made no corrected or no uncorrectable walker link");
    end
    $display("  walker links: %0d corrected, %0d uncorrectable", fixed_events, bad_events);
    end_phase();
  endtask

  task automatic phase_disabled();
    begin_phase("queue enable and disabled");
    core_reset();
    quiet_defaults();
    cfg_queue_enable[1]  = 1'b0;
    cfg_queue_enable[10] = 1'b0;
    queue_disabled[4]    = 1'b1;
    queue_disabled[13]   = 1'b1;
    gen_enable[0]        = 1;
    gen_enable[1]        = 1;
    repeat (5000) @(posedge clk);
    drain();
    check_drained();
    end_phase();
  endtask

  task automatic phase_inject();
    int writes_before;
    begin_phase("data error injection");
    core_reset();
    quiet_defaults();
    gen_enable[0] = 1;
    gen_enable[1] = 1;
    repeat (500) @(posedge clk);
    @(negedge clk);
    writes_before = int'(writes);
    inject_data = 4'b1110;
    repeat (500) @(posedge clk);
    drain();
    if (inject_used_pulses != 1 || inject_cells != 1) begin
      fail($sformatf("injection used %0d times, %0d cells carried it", inject_used_pulses, inject_cells));
    end
    if (first_inject_value != 4'b1110) begin
      fail($sformatf("the cell carried injection %04b, not the lane and kind written", first_inject_value));
    end
    if (first_inject_write > writes_before + 4) begin
      fail($sformatf("injection went out with write %0d, not with the next cell", first_inject_write - writes_before));
    end
    check_drained();
    end_phase();
  endtask

  // All banks but the last are filled in the model but for a few indices, so
  // that the allocator lives on one bank and the report round trip.
  task automatic phase_crowded();
    begin_phase($sformatf("crowded banks, %0d banks", NB));
    core_reset();
    quiet_defaults();
    @(posedge clk);
    for (int b = 0; b < NB - 1; b++) begin
      for (int i = 0; i < 256; i++) begin
        if (!(i % 64 == 17 && (i / 64) % 2 == b % 2) && i != 200) begin
          bitmap[b][i]           = 1'b1;
          owner_key[b * 256 + i] = PRELOAD;
          preloaded              = preloaded + 1;
        end
      end
    end
    repeat (5) @(posedge clk);
    len_min       = 1;
    len_max       = 8;
    gen_enable[0] = 1;
    gen_enable[1] = 1;
    measure_window(10000, 1'b0);
    drain();
    check_drained();
    end_phase();
  endtask

  task automatic phase_reset();
    int reset_cycles;
    begin_phase("core reset in mid-traffic");
    quiet_defaults();
    gen_enable[0] = 1;
    gen_enable[1] = 1;
    len_min       = 4;
    len_max       = 40;
    repeat (3000) @(posedge clk);
    // rst_n moves at a falling edge, so the next rising edge samples it
    @(negedge clk);
    rst_n = 1'b0;
    reset_cycles = 0;
    repeat (10) begin
      @(negedge clk);
      if (!core_rst_n) begin
        reset_cycles = reset_cycles + 1;
        if (in_ready != 2'b00) begin
          fail("in_ready high in a reset cycle");
        end
      end
    end
    // one packet per stream, offered from the first cycle after reset
    gen_enable[0]     = 0;
    gen_enable[1]     = 0;
    offer_after_reset = 1;
    rst_n = 1'b1;
    @(negedge clk);
    if (!core_rst_n || in_valid != 2'b11 || in_ready != 2'b00) begin
      fail($sformatf("the first cycle after reset: core_rst_n %0d in_valid %b in_ready %b", core_rst_n, in_valid, in_ready));
    end
    @(negedge clk);
    if (in_ready != 2'b11) begin
      fail("in_ready is not high in the second cycle after reset");
    end
    offer_after_reset = 0;
    $display("  %0d reset cycles, in_ready low in each", reset_cycles);
    drain();
    check_drained();
    if (packets.num() != 2) begin
      fail($sformatf("%0d packets after reset, expected the two offered in the first cycle", packets.num()));
    end
    foreach (packets[key]) begin
      if (packets[key].appended != APPENDED_DATA) begin
        fail($sformatf("stream %0d packet offered in the first cycle after reset was not appended", packets[key].stream));
      end
    end
    end_phase();
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    int seed;
    errors            = 0;
    phases_passed     = 0;
    phases_failed     = 0;
    cycle             = 0;
    writes            = 0;
    model_on          = 0;
    collision_turn    = 0;
    fault_late_report = 0;
    gen_id[0]         = 0;
    gen_id[1]         = 0;
    offered[0]        = 0;
    offered[1]        = 0;
    accepted[0]       = 0;
    accepted[1]       = 0;
    inject_data       = 4'b0000;
    rd_issue_bank     = '0;
    rd_issue_queue    = '0;
    rd_cand_bank      = '0;
    bank_lk_data      = '0;
    in_data           = '0;
    in_hdr            = '0;
    for (int b = 0; b < NB; b++) begin
      for (int i = 0; i < 256; i++) begin
        link_mem[b][i] = LINK_BITS'({$urandom, $urandom});
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if ($test$plusargs("fault_late_report")) begin
      fault_late_report = 1;
    end
    quiet_defaults();
    phase_name = "reset";
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    phase_full_rate();
    phase_threshold(0, 1);
    phase_threshold(3, 1);
    phase_threshold(6, 1);
    phase_threshold(7, 1);
    phase_threshold(3, 2);
    phase_threshold(6, 2);
    phase_trimmed_headers();
    phase_stress();
    phase_disabled();
    phase_inject();
    phase_crowded();
    phase_reset();

    $display("tm_write_path_unit_tb: %0d banks, seed %0d, %0d cycles", NB, seed, cycle);
    $display("%0d passed, %0d failed", phases_passed, phases_failed);
    if (errors != 0) begin
      $fatal(1, "tm_write_path_unit_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
