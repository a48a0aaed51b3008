// ============================================================================
// tm_read_path_unit_tb.sv : self-checking unit testbench of tm_read_path
// ============================================================================

module tm_read_path_unit_tb;

  import tm_pkg::*;

  localparam int NB         = NUM_BANKS;
  localparam int CELLS      = NB * CELLS_PER_BANK;
  localparam int REUSE_WAIT = 6;

  // A data packet whose first cell leaves this many cycles or more after a
  // trimmed header's append was chosen after the scheduler saw the header.
  // The count includes the group register of the read return.
  localparam int TRIM_SEEN  = 9;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                                       clk = 1'b0;
  logic                                       core_rst_n = 1'b0;

  logic                                       out0_valid;
  logic [DATA_BITS-1:0]                       out0_data;
  logic [HDR_BITS-1:0]                        out0_hdr;
  logic                                       out0_trim;
  logic                                       out0_err;
  logic                                       out0_credit = 1'b0;
  logic                                       out1_valid;
  logic [DATA_BITS-1:0]                       out1_data;
  logic [HDR_BITS-1:0]                        out1_hdr;
  logic                                       out1_trim;
  logic                                       out1_err;
  logic                                       out1_credit = 1'b0;

  logic [15:0][7:0]                           cfg_quantum;
  logic [1:0][7:0]                            cfg_credit_init;
  logic                                       credit_load = 1'b0;
  logic [1:0]                                 inject_link = 2'b00;
  logic                                       inject_link_used;

  logic [1:0]                                 app_valid = '0;
  logic [1:0]                                 app_ready;
  logic [1:0][QUEUE_BITS-1:0]                 app_queue = '0;
  logic [1:0][LEN_BITS-1:0]                   app_len = '0;
  logic [1:0]                                 app_trim = '0;
  logic [1:0][CHAINS-1:0][PTR_BITS-1:0]       app_first = '0;
  logic [1:0][CHAINS-1:0][PTR_BITS-1:0]       app_last = '0;
  logic [1:0]                                 bl_valid = '0;
  logic [1:0]                                 bl_ready;
  logic [1:0][PTR_BITS-1:0]                   bl_from = '0;
  logic [1:0][LINK_DATA_BITS-1:0]             bl_link = '0;

  logic [1:0]                                 rd_cand_valid;
  logic [1:0][BANK_BITS-1:0]                  rd_cand_bank;
  logic [1:0]                                 rd_issue_valid;
  logic [1:0][BANK_BITS-1:0]                  rd_issue_bank;
  logic [1:0][QUEUE_BITS-1:0]                 rd_issue_queue;
  logic [QUEUES-1:0]                          queue_disabled;

  logic [INDEX_BITS-1:0]                      rd0_index;
  logic [INDEX_BITS-1:0]                      rd1_index;
  logic [NB-1:0]                              rd_en;
  logic [NB-1:0]                              rd_port;
  logic [INDEX_BITS-1:0]                      lw0_index;
  logic [INDEX_BITS-1:0]                      lw1_index;
  logic [LINK_BITS-1:0]                       lw0_data;
  logic [LINK_BITS-1:0]                       lw1_data;
  logic [NB-1:0][1:0]                         lw_en;
  logic [NB-1:0][LINK_BITS-1:0]               bank_lk_data;
  logic [NB-1:0]                              bank_lw_done = '0;
  logic [NB-1:0]                              bank_rd_valid = '0;
  logic [NB-1:0]                              bank_rd_port = '0;
  logic [NB-1:0][DATA_BITS-1:0]               bank_rd_data = '0;
  logic [NB-1:0][HDR_BITS-1:0]                bank_rd_hdr = '0;
  logic [NB-1:0]                              bank_rd_err = '0;
  logic [NB-1:0]                              bank_rd_fixed = '0;

  logic [QUEUES-1:0][COUNT_BITS-1:0]          queue_depth;
  logic                                       ev_collision;
  logic [1:0]                                 ev_data_fixed;
  logic [1:0]                                 ev_data_bad;
  logic [1:0]                                 ev_link_fixed;
  logic [1:0]                                 ev_link_bad;

  tm_read_path dut (.*);

  always #5 clk = ~clk;

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int unsigned cycle;
  int          errors;
  int          checks;
  int          tests_passed;
  int          tests_failed;
  int          reset_left;
  int unsigned release_cycle;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // cell records, indexed by pointer {bank, index}
  localparam int FREE   = 0;
  localparam int OPEN   = 1;
  localparam int QUEUED = 2;

  int                    cell_state    [CELLS];
  int unsigned           cell_reuse_at [CELLS];
  logic [DATA_BITS-1:0]  cell_data     [CELLS];
  logic [HDR_BITS-1:0]   cell_hdr      [CELLS];
  logic [1:0]            cell_error    [CELLS];
  bit                    cell_trim     [CELLS];

  // Rings stand in for arrays of queues, which this simulator mishandles.
  localparam int RING = 4096;

  int ring_data  [QUEUES + 4][RING];
  int ring_first [QUEUES + 4];
  int ring_count [QUEUES + 4];

  function automatic int ring_size(input int r);
    return ring_count[r];
  endfunction

  function automatic int ring_at(input int r, input int i);
    return ring_data[r][(ring_first[r] + i) % RING];
  endfunction

  function automatic void ring_push(input int r, input int value);
    ring_data[r][(ring_first[r] + ring_count[r]) % RING] = value;
    ring_count[r]++;
  endfunction

  function automatic int ring_pop(input int r);
    int value;
    value         = ring_data[r][ring_first[r]];
    ring_first[r] = (ring_first[r] + 1) % RING;
    ring_count[r]--;
    return value;
  endfunction

  function automatic void ring_clear(input int r);
    ring_first[r] = 0;
    ring_count[r] = 0;
  endfunction

  // rings 0 to 17 hold the expected cells of each queue in append order,
  // 18 and 19 the trimmed headers waiting per port, 20 and 21 the credits
  // that the editor still holds per port
  localparam int TRIM_RING   = QUEUES;
  localparam int CREDIT_RING = QUEUES + 2;

  int                    open_cells [QUEUES];

  // a queue cut by an uncorrectable link error
  bit                    cut [QUEUES];
  int                    cut_ptr [QUEUES];
  bit                    cut_seen [QUEUES];

  // ==========================================================================
  // Bank model
  // ==========================================================================

  // Edge 1 registers every input, edge 2 is the SRAM access, lk_data is
  // driven between edges 2 and 3, and the data result is registered at edge 3.
  logic [NB-1:0]              bank_in_read = '0;
  logic [NB-1:0]              bank_in_port;
  logic [NB-1:0][7:0]         bank_in_index;
  logic [NB-1:0][1:0]         bank_in_link = '0;
  logic [1:0][7:0]            bank_in_link_index;
  logic [1:0][LINK_BITS-1:0]  bank_in_link_data;
  logic [NB-1:0]              bank_sram_read = '0;
  logic [NB-1:0]              bank_sram_port;
  logic [NB-1:0][7:0]         bank_sram_index;
  logic [NB-1:0]              link_out_valid = '0;
  logic [NB-1:0][LINK_BITS-1:0] link_out;
  logic [NB-1:0][LINK_BITS-1:0] link_junk;

  logic [LINK_BITS-1:0]       link_memory    [NB][256];
  int                         deferred_count [NB];
  logic [7:0]                 deferred_index [NB][8];
  logic [LINK_BITS-1:0]       deferred_data  [NB][8];
  int                         walker_percent;
  bit [NB-1:0]                walker_banks;

  // corrupted link entries seen on the link buses
  int                         corrupt_from;
  int                         corrupt_kind;

  always_comb begin
    for (int b = 0; b < NB; b++) begin
      bank_lk_data[b] = link_out_valid[b] ? link_out[b] : link_junk[b];
    end
  end

  task automatic bank_step();
    if (!core_rst_n) begin
      bank_in_read   <= '0;
      bank_in_link   <= '0;
      bank_sram_read <= '0;
      link_out_valid <= '0;
      bank_rd_valid  <= '0;
      bank_lw_done   <= '0;
      for (int b = 0; b < NB; b++) begin
        deferred_count[b] = 0;
      end
      return;
    end

    for (int b = 0; b < NB; b++) begin
      bit done;
      done = 1'b0;

      // SRAM access at this edge
      if (bank_in_read[b]) begin
        logic [LINK_BITS-1:0] word;
        bit                   forwarded;
        int                   ptr;
        forwarded = 1'b0;
        word      = link_memory[b][bank_in_index[b]];
        for (int k = 0; k < deferred_count[b]; k++) begin
          if (deferred_index[b][k] == bank_in_index[b]) begin
            word      = deferred_data[b][k];
            forwarded = 1'b1;
          end
        end
        for (int s = 0; s < 2; s++) begin
          if (bank_in_link[b][s] && (bank_in_link_index[s] == bank_in_index[b])) begin
            word      = bank_in_link_data[s];
            forwarded = 1'b1;
          end
        end
        link_out[b]       <= word;
        link_out_valid[b] <= 1'b1;
        ptr = b * 256 + int'(bank_in_index[b]);
        if (cell_state[ptr] != QUEUED) begin
          fail($sformatf("bank %0d reads index %0d, which holds no queued cell", b, bank_in_index[b]));
        end
        cell_state[ptr]    = FREE;
        cell_reuse_at[ptr] = cycle + REUSE_WAIT;
      end else begin
        link_out_valid[b] <= 1'b0;
        if (!(walker_banks[b] && ($urandom_range(99) < walker_percent)) && deferred_count[b] > 0) begin
          link_memory[b][deferred_index[b][0]] = deferred_data[b][0];
          for (int k = 1; k < deferred_count[b]; k++) begin
            deferred_index[b][k - 1] = deferred_index[b][k];
            deferred_data[b][k - 1]  = deferred_data[b][k];
          end
          deferred_count[b]--;
          done = 1'b1;
        end
      end
      bank_lw_done[b]    <= done;
      bank_sram_read[b]  <= bank_in_read[b];
      bank_sram_port[b]  <= bank_in_port[b];
      bank_sram_index[b] <= bank_in_index[b];
      link_junk[b]       <= LINK_BITS'({$urandom, $urandom});

      // deferred link queue takes the writes of the input registers
      for (int s = 0; s < 2; s++) begin
        if (bank_in_link[b][s]) begin
          if (deferred_count[b] == 8) begin
            fail($sformatf("bank %0d deferred link queue overflows", b));
          end else begin
            deferred_index[b][deferred_count[b]] = bank_in_link_index[s];
            deferred_data[b][deferred_count[b]]  = bank_in_link_data[s];
            deferred_count[b]++;
          end
        end
      end

      // data result at edge 3
      begin
        int ptr;
        ptr = b * 256 + int'(bank_sram_index[b]);
        bank_rd_valid[b] <= bank_sram_read[b];
        bank_rd_port[b]  <= bank_sram_port[b];
        bank_rd_data[b]  <= cell_data[ptr];
        bank_rd_hdr[b]   <= cell_hdr[ptr];
        bank_rd_err[b]   <= bank_sram_read[b] && (cell_error[ptr] == 2'b10);
        bank_rd_fixed[b] <= bank_sram_read[b] && (cell_error[ptr] == 2'b01);
      end
    end

    // input registers at this edge
    bank_in_read <= rd_en;
    bank_in_port <= rd_port;
    for (int b = 0; b < NB; b++) begin
      bank_in_index[b] <= rd_port[b] ? rd1_index : rd0_index;
    end
    bank_in_link          <= lw_en;
    bank_in_link_index[0] <= lw0_index;
    bank_in_link_index[1] <= lw1_index;
    bank_in_link_data[0]  <= lw0_data;
    bank_in_link_data[1]  <= lw1_data;

    // note a corrupted entry on a link bus
    for (int b = 0; b < NB; b++) begin
      for (int s = 0; s < 2; s++) begin
        if (lw_en[b][s]) begin
          logic [LINK_DATA_BITS+1:0] decoded;
          decoded = link_decode(s == 0 ? lw0_data : lw1_data);
          if (decoded[LINK_DATA_BITS+1:LINK_DATA_BITS] != 2'b00) begin
            corrupt_from = b * 256 + ((s == 0) ? int'(lw0_index) : int'(lw1_index));
            corrupt_kind = decoded[LINK_DATA_BITS+1] ? 2 : 1;
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Packet builders
  // ==========================================================================

  bit          gen_on        [2];
  bit [17:0]   gen_queues    [2];
  int          gen_packets   [2];
  int          gen_len_min;
  int          gen_len_max;
  int          gen_gap_max;
  bit [NB-1:0] gen_banks;
  bit          gen_shortest;
  int          gen_same_cycle_percent;
  int          gen_error_percent;

  bit                  stream_active   [2];
  int                  stream_queue    [2];
  int                  stream_len      [2];
  int                  stream_k        [2];
  int                  stream_gap      [2];
  bit                  stream_trim     [2];
  int                  stream_cell     [2][256];
  bit                  stream_bl       [2];
  bit                  stream_app      [2];
  bit                  stream_app_wait [2];
  int unsigned         accepted_at;

  function automatic int allocate_cell();
    int start;
    int bank_start;
    bank_start = $urandom_range(NB - 1);
    for (int bb = 0; bb < NB; bb++) begin
      int b;
      b = (bank_start + bb) % NB;
      if (gen_banks[b]) begin
        start = $urandom_range(255);
        for (int ii = 0; ii < 256; ii++) begin
          int ptr;
          ptr = b * 256 + (start + ii) % 256;
          if (cell_state[ptr] == FREE && cell_reuse_at[ptr] <= cycle) begin
            return ptr;
          end
        end
      end
    end
    return -1;
  endfunction

  function automatic int free_cells_allowed();
    int count;
    count = 0;
    for (int ptr = 0; ptr < CELLS; ptr++) begin
      if (gen_banks[ptr / 256] && cell_state[ptr] == FREE && cell_reuse_at[ptr] <= cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int pick_queue(input int s);
    int best;
    int best_size;
    int choices [$];
    for (int q = 0; q < QUEUES; q++) begin
      if (gen_queues[s][q] && !cut[q]) begin
        choices.push_back(q);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    if (!gen_shortest) begin
      return choices[$urandom_range(choices.size() - 1)];
    end
    best = choices[0];
    best_size = 1 << 30;
    foreach (choices[i]) begin
      int size;
      size = ring_size(choices[i]) + open_cells[choices[i]];
      if (size < best_size) begin
        best      = choices[i];
        best_size = size;
      end
    end
    return best;
  endfunction

  task automatic start_packet(input int s);
    int q;
    int len;
    if (!gen_on[s] || gen_packets[s] == 0) begin
      return;
    end
    if (stream_gap[s] > 0) begin
      stream_gap[s]--;
      return;
    end
    q = pick_queue(s);
    if (q < 0) begin
      return;
    end
    len = (q >= 16) ? 1 : $urandom_range(gen_len_max, gen_len_min);
    if (free_cells_allowed() < len + 2) begin
      return;
    end
    for (int k = 0; k < len; k++) begin
      int                  ptr;
      logic [HDR_BITS-1:0] header;
      ptr = allocate_cell();
      cell_state[ptr] = OPEN;
      cell_data[ptr]  = {16{$urandom}};
      header          = HDR_BITS'($urandom);
      header[HDR_SOP_BIT] = (k == 0);
      header[HDR_EOP_BIT] = (k == len - 1);
      if (q >= 16) begin
        header[3:0] = {1'(q - 16), 3'($urandom_range(7))};
      end else begin
        header[3:0] = 4'(q);
      end
      cell_hdr[ptr]   = header;
      cell_trim[ptr]  = (q >= 16);
      cell_error[ptr] = 2'b00;
      if ($urandom_range(99) < gen_error_percent) begin
        cell_error[ptr] = ($urandom_range(1) == 0) ? 2'b01 : 2'b10;
      end
      stream_cell[s][k] = ptr;
    end
    stream_active[s] = 1'b1;
    stream_queue[s]  = q;
    stream_len[s]    = len;
    stream_trim[s]   = (q >= 16);
    stream_k[s]      = 0;
    stream_gap[s]    = $urandom_range(gen_gap_max);
    open_cells[q]   += len;
    if (gen_packets[s] > 0) begin
      gen_packets[s]--;
    end
  endtask

  task automatic stream_step(input int s);
    // handshakes of the cycle that just ended
    if (bl_valid[s] && bl_ready[s]) begin
      stream_bl[s] = 1'b0;
    end
    if (app_valid[s] && app_ready[s]) begin
      int q;
      q = stream_queue[s];
      for (int k = 0; k < stream_len[s]; k++) begin
        ring_push(q, stream_cell[s][k]);
        cell_state[stream_cell[s][k]] = QUEUED;
      end
      if (q >= 16) begin
        ring_push(TRIM_RING + q - 16, int'(cycle));
      end
      open_cells[q]   -= stream_len[s];
      stream_app[s]    = 1'b0;
      stream_active[s] = 1'b0;
      accepted_at      = cycle;
    end

    // one cell arrives per cycle while nothing is refused
    if (stream_app_wait[s]) begin
      stream_app_wait[s] = 1'b0;
      stream_app[s]      = 1'b1;
    end else if (!stream_bl[s] && !stream_app[s]) begin
      if (!stream_active[s]) begin
        start_packet(s);
      end
      if (stream_active[s] && stream_k[s] < stream_len[s]) begin
        int k;
        k = stream_k[s];
        if (k >= 4) begin
          link_t link;
          link.ptr  = PTR_BITS'(stream_cell[s][k]);
          link.sop  = 1'b0;
          link.eop  = (k == stream_len[s] - 1);
          link.trim = 1'b0;
          link.len  = '0;
          stream_bl[s] = 1'b1;
          bl_from[s] <= PTR_BITS'(stream_cell[s][k - 4]);
          bl_link[s] <= link;
        end
        stream_k[s]++;
        if (stream_k[s] == stream_len[s]) begin
          if ($urandom_range(99) < gen_same_cycle_percent) begin
            stream_app[s] = 1'b1;
          end else begin
            stream_app_wait[s] = 1'b1;
          end
        end
      end
    end

    // drive the append of the finished packet
    bl_valid[s]  <= stream_bl[s];
    app_valid[s] <= stream_app[s];
    if (stream_app[s] || stream_app_wait[s]) begin
      app_queue[s] <= QUEUE_BITS'(stream_queue[s]);
      app_len[s]   <= LEN_BITS'(stream_len[s]);
      app_trim[s]  <= stream_trim[s];
      for (int i = 0; i < CHAINS; i++) begin
        if (i < stream_len[s]) begin
          app_first[s][i] <= PTR_BITS'(stream_cell[s][i]);
          app_last[s][i]  <= PTR_BITS'(stream_cell[s][i + 4 * ((stream_len[s] - 1 - i) / 4)]);
        end else begin
          app_first[s][i] <= '0;
          app_last[s][i]  <= '0;
        end
      end
    end
  endtask

  // ==========================================================================
  // Egress monitor and editor
  // ==========================================================================

  int          outstanding     [2];
  int          most_outstanding[2];
  int          credit_limit    [2];
  int          return_min;
  int          return_max;
  bit          in_packet       [2];
  int          packet_queue    [2];
  int          delivered       [QUEUES];
  int          error_cells;
  int          trim_late;
  bit          reset_sampled;
  bit          powered;

  task automatic monitor_port(input int p, input logic valid, input logic [DATA_BITS-1:0] data,
                              input logic [HDR_BITS-1:0] header, input logic trim, input logic err,
                              input logic fixed_event, input logic bad_event);
    // outputs are known from the first reset edge on
    if (!powered) begin
      return;
    end
    if (!reset_sampled && valid) begin
      fail($sformatf("out%0d_valid high during core reset", p));
    end
    if (!valid) begin
      if (fixed_event || bad_event) begin
        fail($sformatf("port %0d data event without a cell", p));
      end
      return;
    end

    outstanding[p]++;
    if (outstanding[p] > most_outstanding[p]) begin
      most_outstanding[p] = outstanding[p];
    end
    if (outstanding[p] > credit_limit[p]) begin
      fail($sformatf("port %0d has %0d cells out against %0d credits", p, outstanding[p], credit_limit[p]));
    end
    ring_push(CREDIT_RING + p, int'(cycle) + int'($urandom_range(return_max, return_min)));
    checks++;

    if (err && data == '0 && header[HDR_EOP_BIT] && header[HDR_BITS-1:HDR_SOP_BIT+2] == '0 && !header[HDR_SOP_BIT]) begin
      int q;
      q = int'(header[3:0]);
      error_cells++;
      if (!cut[q] || cut_seen[q] || ring_size(q) == 0 || ring_at(q, 0) != cut_ptr[q]) begin
        fail($sformatf("unexpected error cell for queue %0d", q));
      end else if (!in_packet[p] || packet_queue[p] != q) begin
        fail($sformatf("error cell for queue %0d outside its packet", q));
      end
      cut_seen[q]    = 1'b1;
      ring_clear(q);
      in_packet[p]   = 1'b0;
      return;
    end

    begin
      int q;
      int ptr;
      q = trim ? 16 + p : int'(header[3:0]);
      if (header[3] != 1'(p)) begin
        fail($sformatf("cell of queue %0d leaves on port %0d", q, p));
        return;
      end
      if (ring_size(q) == 0) begin
        fail($sformatf("port %0d sends a cell for queue %0d, which holds none", p, q));
        return;
      end
      ptr = ring_pop(q);
      if (cut[q] && ptr == cut_ptr[q]) begin
        fail($sformatf("queue %0d sends the cell behind its bad link", q));
      end
      if (data != cell_data[ptr] || header != cell_hdr[ptr] || trim != cell_trim[ptr]) begin
        fail($sformatf("port %0d queue %0d: cell out of order or corrupted (pointer %0d)", p, q, ptr));
      end
      if (err != (cell_error[ptr] == 2'b10) || bad_event != (cell_error[ptr] == 2'b10)
          || fixed_event != (cell_error[ptr] == 2'b01)) begin
        fail($sformatf("port %0d: data error flags wrong on pointer %0d", p, ptr));
      end
      if (in_packet[p] && packet_queue[p] != q) begin
        fail($sformatf("port %0d interleaves queue %0d into a packet of queue %0d", p, q, packet_queue[p]));
      end
      if (in_packet[p] == header[HDR_SOP_BIT]) begin
        fail($sformatf("port %0d: sop %0d inside packet %0d", p, header[HDR_SOP_BIT], in_packet[p]));
      end

      // a waiting trimmed header must leave at the next packet boundary
      if (trim) begin
        void'(ring_pop(TRIM_RING + p));
      end else if (header[HDR_SOP_BIT] && ring_size(TRIM_RING + p) > 0
                   && int'(cycle) >= ring_at(TRIM_RING + p, 0) + TRIM_SEEN) begin
        trim_late++;
        fail($sformatf("port %0d starts a data packet while a trimmed header waits", p));
      end

      in_packet[p]    = !header[HDR_EOP_BIT];
      packet_queue[p] = q;
      delivered[q]++;
    end
  endtask

  task automatic editor_step();
    for (int p = 0; p < 2; p++) begin
      logic credit;
      credit = 1'b0;
      if (ring_size(CREDIT_RING + p) > 0 && ring_at(CREDIT_RING + p, 0) <= int'(cycle)) begin
        void'(ring_pop(CREDIT_RING + p));
        outstanding[p]--;
        credit = 1'b1;
      end
      if (p == 0) begin
        out0_credit <= credit;
      end else begin
        out1_credit <= credit;
      end
    end
  endtask

  // ==========================================================================
  // Statistics and coverage
  // ==========================================================================

  bit          measuring;
  int          measured_cycles;
  int          measured_issues [2];
  int          measured_collisions;
  int          contended;
  int          collision_events;
  int          issues          [2];
  int          link_fixed_events;
  int          link_bad_events;
  int          cover_same_cycle;
  int          cover_dead_push;
  int          cover_slot_lookup;
  int          cover_builder_lookup;
  int          cover_cancel;
  int          cover_swallow;
  bit          contended_last;

  task automatic statistics_step();
    // collision accounting: a lost slot is seen one cycle after the contest
    if (reset_sampled && ev_collision != contended_last) begin
      fail("ev_collision does not follow a contest of both ports for one bank");
    end
    contended_last = core_rst_n && rd_cand_valid[0] && rd_cand_valid[1] && (rd_cand_bank[0] == rd_cand_bank[1]);
    if (contended_last) begin
      contended++;
    end
    collision_events += int'(ev_collision);

    for (int p = 0; p < 2; p++) begin
      issues[p] += int'(rd_issue_valid[p]);
    end
    if (measuring) begin
      measured_cycles++;
      measured_issues[0]  += int'(rd_issue_valid[0]);
      measured_issues[1]  += int'(rd_issue_valid[1]);
      measured_collisions += int'(ev_collision);
    end

    link_fixed_events += int'(ev_link_fixed[0]) + int'(ev_link_fixed[1]);
    link_bad_events   += int'(ev_link_bad[0]) + int'(ev_link_bad[1]);

    cover_same_cycle += $countones(dut.u_queue_manager.append_direct & dut.u_queue_manager.tail_leaving);
    cover_dead_push  += $countones(dut.u_queue_manager.push_slot & ~dut.u_queue_manager.push_live);
    for (int p = 0; p < 2; p++) begin
      logic [17:0] kill;
      kill = (p == 0) ? dut.g_port[0].u_read_engine.entry_kill : dut.g_port[1].u_read_engine.entry_kill;
      cover_slot_lookup    += $countones(kill[15:0]);
      cover_builder_lookup += $countones(kill[17:16]);
    end
    for (int p = 0; p < 2; p++) begin
      logic cancelled;
      cancelled = (p == 0) ? (dut.g_port[0].u_read_engine.s0_valid && dut.g_port[0].u_read_engine.s0_cancel)
                           : (dut.g_port[1].u_read_engine.s0_valid && dut.g_port[1].u_read_engine.s0_cancel);
      cover_cancel += int'(cancelled);
    end
    cover_swallow += $countones(dut.u_link_writer.bl_dead & bl_valid & bl_ready);

    // the bank results agree with the issue pipelines
    for (int p = 0; p < 2; p++) begin
      logic from_banks;
      from_banks = 1'b0;
      for (int b = 0; b < NB; b++) begin
        from_banks = from_banks | (bank_rd_valid[b] && bank_rd_port[b] == 1'(p));
      end
      if (core_rst_n && from_banks != ((p == 0) ? dut.g_port[0].u_read_engine.egress_valid
                                                : dut.g_port[1].u_read_engine.egress_valid)) begin
        fail($sformatf("port %0d: bank result and issue pipeline disagree", p));
      end
    end

    // no port takes a transfer while the logic behind it is in reset
    if (!core_rst_n && (app_ready != '0 || bl_ready != '0)) begin
      fail("append or builder link accepted during core reset");
    end

    // the pending injection clears when used, as the register does
    if (inject_link_used) begin
      inject_link <= 2'b00;
    end
  endtask

  // ==========================================================================
  // Cycle
  // ==========================================================================

  task automatic reset_bench();
    for (int q = 0; q < QUEUES; q++) begin
      ring_clear(q);
      open_cells[q] = 0;
      cut[q]        = 1'b0;
      cut_seen[q]   = 1'b0;
    end
    for (int ptr = 0; ptr < CELLS; ptr++) begin
      cell_state[ptr] = FREE;
    end
    for (int s = 0; s < 2; s++) begin
      stream_active[s]   = 1'b0;
      stream_bl[s]       = 1'b0;
      stream_app[s]      = 1'b0;
      stream_app_wait[s] = 1'b0;
      in_packet[s]       = 1'b0;
      ring_clear(TRIM_RING + s);
      bl_valid[s]  <= 1'b0;
      app_valid[s] <= 1'b0;
    end
  endtask

  // The reset is driven from here so that the builders can present an
  // append in the first cycle after it ends.
  always @(posedge clk) begin
    bit releasing;
    releasing = (reset_left == 1);
    if (reset_left > 0) begin
      reset_left--;
      core_rst_n <= (reset_left == 0);
    end
    if (releasing) begin
      release_cycle = cycle + 1;
    end

    bank_step();
    monitor_port(0, out0_valid, out0_data, out0_hdr, out0_trim, out0_err, ev_data_fixed[0], ev_data_bad[0]);
    monitor_port(1, out1_valid, out1_data, out1_hdr, out1_trim, out1_err, ev_data_fixed[1], ev_data_bad[1]);
    if (!core_rst_n) begin
      reset_bench();
    end
    if (core_rst_n || releasing) begin
      stream_step(0);
      stream_step(1);
    end
    editor_step();
    if (powered) begin
      statistics_step();
    end
    powered       = powered || !core_rst_n;
    reset_sampled = core_rst_n;
    cycle++;
  end

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic settle(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic load_credits(input int port0, input int port1);
    cfg_credit_init[0] <= 8'(port0);
    cfg_credit_init[1] <= 8'(port1);
    credit_load        <= 1'b1;
    @(posedge clk);
    credit_load        <= 1'b0;
    credit_limit[0]     = port0;
    credit_limit[1]     = port1;
    most_outstanding[0] = 0;
    most_outstanding[1] = 0;
  endtask

  task automatic wait_credits_home();
    int waited;
    waited = 0;
    while ((outstanding[0] != 0 || outstanding[1] != 0) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 5000) begin
      fail("credits never came home");
    end
  endtask

  function automatic bit builders_idle();
    return (gen_packets[0] == 0 || !gen_on[0]) && (gen_packets[1] == 0 || !gen_on[1])
           && !stream_active[0] && !stream_active[1]
           && !stream_bl[0] && !stream_bl[1] && !stream_app[0] && !stream_app[1]
           && !stream_app_wait[0] && !stream_app_wait[1];
  endfunction

  function automatic bit links_idle();
    bit idle;
    idle = (dut.u_link_writer.count == '0) && !dut.u_link_writer.lw_valid[0] && !dut.u_link_writer.lw_valid[1]
           && bank_in_link == '0;
    for (int b = 0; b < NB; b++) begin
      idle = idle && (deferred_count[b] == 0);
    end
    return idle;
  endfunction

  function automatic bit queues_drained();
    for (int q = 0; q < QUEUES; q++) begin
      if (ring_size(q) != 0 && !(cut[q] && cut_seen[q])) begin
        if (!(cut[q] && ring_at(q, 0) == cut_ptr[q])) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_appended(input int limit);
    int waited;
    waited = 0;
    while (!builders_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail("packet builders did not finish");
    end
  endtask

  task automatic wait_links_written();
    int waited;
    waited = 0;
    while (!links_idle() && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 2000) begin
      fail("link writes did not drain");
    end
  endtask

  task automatic drain(input string name, input int limit);
    int waited;
    wait_appended(limit);
    waited = 0;
    while (!queues_drained() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    settle(12);
    if (!queues_drained()) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (ring_size(q) != 0) begin
          fail($sformatf("%s: queue %0d still holds %0d cells (depth %0d)", name, q, ring_size(q), queue_depth[q]));
        end
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (!cut[q] && queue_depth[q] != '0) begin
        fail($sformatf("%s: queue_depth[%0d] is %0d after draining", name, q, queue_depth[q]));
      end
    end
  endtask

  task automatic builders(input bit [17:0] queues0, input int packets0, input bit [17:0] queues1, input int packets1);
    gen_queues[0]  = queues0;
    gen_packets[0] = packets0;
    gen_on[0]      = (packets0 != 0);
    gen_queues[1]  = queues1;
    gen_packets[1] = packets1;
    gen_on[1]      = (packets1 != 0);
  endtask

  task automatic defaults();
    gen_len_min            = 1;
    gen_len_max            = 12;
    gen_gap_max            = 0;
    gen_banks              = '1;
    gen_shortest           = 1'b0;
    gen_same_cycle_percent = 50;
    gen_error_percent      = 0;
    walker_percent         = 0;
    walker_banks           = '0;
    return_min             = 2;
    return_max             = 12;
    for (int q = 0; q < 16; q++) begin
      cfg_quantum[q] <= 8'd16;
    end
  endtask

  task automatic core_reset(input int length);
    reset_left = length + 1;
    while (reset_left != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic report(input string name, input int errors_before);
    string line;
    line = name;
    while (line.len() < 46) begin
      line = {line, " "};
    end
    $display("%s %s", line, (errors == errors_before) ? "pass" : "FAIL");
    if (errors == errors_before) begin
      tests_passed++;
    end else begin
      tests_failed++;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_order();
    int errors_at_start;
    errors_at_start = errors;
    defaults();
    gen_gap_max       = 3;
    gen_error_percent = 2;
    load_credits(32, 32);
    builders(18'h3FFFF, 400, 18'h3FFFF, 400);
    drain("order", 40000);
    wait_credits_home();
    report("order and contiguity, all queues", errors_at_start);
  endtask

  task automatic test_alternate();
    int errors_at_start;
    int first;
    int last;
    int served_order [$];
    errors_at_start = errors;
    defaults();
    cfg_quantum[2] <= 8'd1;
    cfg_quantum[5] <= 8'd1;
    gen_len_max = 1;
    load_credits(0, 0);
    builders(18'h00004, 150, 18'h00020, 150);
    wait_appended(5000);
    wait_links_written();
    load_credits(64, 64);
    first = -1;
    last  = -1;
    for (int t = 0; t < 400; t++) begin
      @(posedge clk);
      if (rd_issue_valid[0]) begin
        if (first < 0) begin
          first = t;
        end
        last = t;
        served_order.push_back(int'(rd_issue_queue[0]));
      end
    end
    if (served_order.size() != 300) begin
      fail($sformatf("alternate: %0d issues, expected 300", served_order.size()));
    end
    if (last - first + 1 != 300) begin
      fail($sformatf("alternate: 300 cells took %0d cycles", last - first + 1));
    end
    for (int i = 1; i < served_order.size(); i++) begin
      if (served_order[i] == served_order[i - 1]) begin
        fail($sformatf("alternate: queue %0d served twice in a row at cell %0d", served_order[i], i));
        break;
      end
    end
    $display("  two queues, one-cell packets, quantum 1: 300 cells in %0d cycles", last - first + 1);
    drain("alternate", 2000);
    wait_credits_home();
    report("R1 alternating queues at full rate", errors_at_start);
  endtask

  task automatic test_trickle();
    int errors_at_start;
    int same_before;
    int slot_before;
    int builder_before;
    int dead_before;
    int swallow_before;
    errors_at_start = errors;
    same_before    = cover_same_cycle;
    slot_before    = cover_slot_lookup;
    builder_before = cover_builder_lookup;
    dead_before    = cover_dead_push;
    swallow_before = cover_swallow;
    defaults();
    gen_len_max    = 6;
    gen_gap_max    = 6;
    walker_banks   = '1;
    walker_percent = 85;
    return_min     = 1;
    return_max     = 3;
    load_credits(32, 32);
    builders(18'h00008, 1500, 18'h00800, 1500);
    drain("trickle", 60000);

    // one bank whose link SRAM is mostly busy: builder links wait for
    // credits while their packets are already being read
    gen_banks      = 1;
    gen_len_min    = 5;
    gen_len_max    = 6;
    gen_gap_max    = 2;
    walker_percent = 97;
    builders(18'h00008, 400, 18'h00800, 400);
    drain("trickle on one bank", 60000);
    wait_credits_home();
    $display("  appends with the tail issued in the same cycle %0d, dead append links %0d",
             cover_same_cycle - same_before, cover_dead_push - dead_before);
    $display("  reads served by lookup: append links %0d, builder links %0d, of which taken without a write %0d",
             cover_slot_lookup - slot_before, cover_builder_lookup - builder_before, cover_swallow - swallow_before);
    if (cover_same_cycle == same_before || cover_slot_lookup == slot_before || cover_builder_lookup == builder_before
        || cover_swallow == swallow_before) begin
      fail("trickle: a hazard case was not reached");
    end
    report("R3 appends while the port drains", errors_at_start);
  endtask

  task automatic test_collision();
    int errors_at_start;
    int issues_before [2];
    int contended_before;
    int collisions_before;
    errors_at_start = errors;
    defaults();
    gen_banks   = 1;
    gen_len_min = 4;
    gen_len_max = 4;
    load_credits(0, 0);
    builders(18'h00002, 30, 18'h00200, 30);
    wait_appended(5000);
    wait_links_written();
    issues_before[0]  = issues[0];
    issues_before[1]  = issues[1];
    contended_before  = contended;
    collisions_before = collision_events;
    load_credits(64, 64);
    drain("collision", 5000);
    wait_credits_home();
    $display("  one bank: port 0 %0d reads, port 1 %0d reads, %0d collisions",
             issues[0] - issues_before[0], issues[1] - issues_before[1], collision_events - collisions_before);
    if (collision_events - collisions_before < 100) begin
      fail("collision: too few collisions");
    end
    if (collision_events - collisions_before != contended - contended_before) begin
      fail("collision: ev_collision count differs from the contests");
    end
    report("both ports on one bank", errors_at_start);
  endtask

  task automatic test_drr();
    int errors_at_start;
    int start [16];
    int total;
    int quantum_sum;
    errors_at_start = errors;
    defaults();
    gen_len_min  = 1;
    gen_len_max  = 16;
    gen_shortest = 1'b1;
    quantum_sum  = 0;
    for (int l = 0; l < 8; l++) begin
      cfg_quantum[l] <= 8'(8 * (l + 1));
      quantum_sum += 8 * (l + 1);
    end
    load_credits(64, 64);
    builders(18'h000FF, -1, 18'h000FF, -1);
    settle(4000);
    for (int q = 0; q < 16; q++) begin
      start[q] = delivered[q];
    end
    settle(30000);
    total = 0;
    for (int l = 0; l < 8; l++) begin
      total += delivered[l] - start[l];
    end
    for (int l = 0; l < 8; l++) begin
      real share;
      real want;
      share = real'(delivered[l] - start[l]) / real'(total);
      want  = real'(8 * (l + 1)) / real'(quantum_sum);
      $display("  queue %0d quantum %0d: %0d cells, share %.4f, quantum share %.4f",
               l, 8 * (l + 1), delivered[l] - start[l], share, want);
      if (share < want * 0.95 || share > want * 1.05) begin
        fail($sformatf("drr: queue %0d share %.4f against %.4f", l, share, want));
      end
    end
    if (total < 29900) begin
      fail($sformatf("drr: port 0 sent %0d cells in 30000 cycles", total));
    end
    gen_packets[0] = 0;
    gen_packets[1] = 0;
    drain("drr", 20000);
    wait_credits_home();
    report("deficit round robin shares", errors_at_start);
  endtask

  task automatic test_trim_priority();
    int errors_at_start;
    int trims_before;
    errors_at_start = errors;
    trims_before = delivered[16] + delivered[17];
    defaults();
    gen_len_min = 8;
    gen_len_max = 24;
    load_credits(0, 0);
    builders(18'h00F0F, -1, 18'h00000, 0);
    settle(2000);
    load_credits(64, 64);
    for (int n = 0; n < 60; n++) begin
      gen_queues[1]  = 18'h30000;
      gen_packets[1] = 1;
      gen_on[1]      = 1'b1;
      settle($urandom_range(60, 20));
    end
    gen_packets[0] = 0;
    drain("trim priority", 20000);
    wait_credits_home();
    $display("  %0d trimmed headers sent ahead of data packets", delivered[16] + delivered[17] - trims_before);
    if (delivered[16] + delivered[17] - trims_before != 60) begin
      fail("trim priority: trimmed headers lost");
    end
    report("trimmed-header priority", errors_at_start);
  endtask

  task automatic test_credits();
    int errors_at_start;
    errors_at_start = errors;
    defaults();
    return_min = 0;
    return_max = 20;
    load_credits(3, 1);
    builders(18'h3FFFF, 150, 18'h3FFFF, 150);
    drain("credits", 40000);
    wait_credits_home();
    $display("  most cells out: port 0 %0d of 3, port 1 %0d of 1", most_outstanding[0], most_outstanding[1]);
    if (most_outstanding[0] != 3 || most_outstanding[1] != 1) begin
      fail("credits: the credit bound was never reached");
    end
    load_credits(5, 2);
    builders(18'h3FFFF, 100, 18'h3FFFF, 100);
    drain("credits reloaded", 40000);
    wait_credits_home();
    report("egress credits", errors_at_start);
  endtask

  task automatic link_error_case(input int kind, input int queue);
    int position;
    int found_queue;
    corrupt_from = -1;
    load_credits(0, 0);
    gen_len_min = 6;
    gen_len_max = 6;
    builders(18'(1) << queue, 3, 18'h00000, 0);
    wait_appended(2000);
    wait_links_written();

    // the next link sent carries the error: cell 0 to cell 4 of a 20-cell packet
    inject_link <= 2'(kind);
    gen_len_min = 20;
    gen_len_max = 20;
    builders(18'(1) << queue, 1, 18'h00000, 0);
    wait_appended(2000);
    gen_len_min = 6;
    gen_len_max = 6;
    builders(18'(1) << queue | 18'h00400, 3, 18'h00100, 4);
    wait_appended(2000);
    wait_links_written();
    if (corrupt_from < 0 || corrupt_kind != kind) begin
      fail("link error: the injected entry was not seen");
      return;
    end

    found_queue = -1;
    position    = -1;
    for (int q = 0; q < QUEUES; q++) begin
      for (int i = 0; i < ring_size(q); i++) begin
        if (ring_at(q, i) == corrupt_from) begin
          found_queue = q;
          position    = i;
        end
      end
    end
    if (found_queue != queue || position + 4 >= ring_size(queue)) begin
      fail("link error: the corrupted entry is not where it was placed");
      return;
    end
    if (kind == 2) begin
      cut[queue]     = 1'b1;
      cut_ptr[queue] = ring_at(queue, position + 4);
    end
    load_credits(32, 32);
    drain("link error", 5000);
    wait_credits_home();
  endtask

  task automatic test_link_errors();
    int errors_at_start;
    int cancel_before;
    errors_at_start = errors;
    cancel_before = cover_cancel;
    defaults();

    // correctable
    link_fixed_events = 0;
    link_bad_events   = 0;
    link_error_case(1, 12);
    if (link_fixed_events != 1 || link_bad_events != 0) begin
      fail($sformatf("correctable link error: %0d fixed and %0d bad events", link_fixed_events, link_bad_events));
    end
    if (cover_cancel == cancel_before) begin
      fail("correctable link error: the read from the raw head was not cancelled");
    end
    if (queue_disabled != '0) begin
      fail("correctable link error disabled a queue");
    end
    $display("  correctable: corrected, %0d read cancelled and issued again", cover_cancel - cancel_before);

    // uncorrectable
    link_fixed_events = 0;
    link_bad_events   = 0;
    error_cells       = 0;
    link_error_case(2, 13);
    if (link_bad_events != 1 || error_cells != 1 || !cut_seen[13]) begin
      fail($sformatf("uncorrectable link error: %0d bad events, %0d error cells", link_bad_events, error_cells));
    end
    if (queue_disabled != (QUEUES'(1) << 13)) begin
      fail($sformatf("uncorrectable link error: queue_disabled is %05h", queue_disabled));
    end
    $display("  uncorrectable: queue 13 ended with an error cell and disabled, others drained");

    // a core reset re-enables the queue
    core_reset(10);
    settle(2);
    if (queue_disabled != '0) begin
      fail("core reset left a queue disabled");
    end
    report("R5 correctable and uncorrectable link errors", errors_at_start);
  endtask

  task automatic test_core_reset();
    int errors_at_start;
    errors_at_start = errors;
    defaults();
    load_credits(32, 32);
    builders(18'h3FFFF, -1, 18'h3FFFF, -1);
    settle(700);

    // an append presented in the first cycle after the reset
    reset_left = 11;
    while (reset_left > 1) begin
      @(posedge clk);
    end
    gen_len_min            = 1;
    gen_len_max            = 1;
    gen_gap_max            = 0;
    gen_same_cycle_percent = 100;
    builders(18'h00001, 1, 18'h00000, 0);
    while (reset_left != 0) begin
      @(posedge clk);
    end
    settle(2);
    if (accepted_at != release_cycle) begin
      fail($sformatf("core reset: first append taken in cycle %0d, reset ended in cycle %0d", accepted_at, release_cycle));
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (q != 0 && queue_depth[q] != '0) begin
        fail("core reset left a queue depth");
      end
    end
    drain("after core reset", 2000);

    // credits held by the editor across a reset alone
    defaults();
    return_min = 150;
    return_max = 150;
    wait_credits_home();
    load_credits(4, 4);
    builders(18'h3FFFF, 40, 18'h3FFFF, 40);
    settle(100);
    core_reset(10);
    return_min = 2;
    return_max = 8;
    builders(18'h3FFFF, 100, 18'h3FFFF, 100);
    drain("credits across a core reset", 20000);
    wait_credits_home();
    report("core reset in mid-traffic", errors_at_start);
  endtask

  task automatic test_steady_rate();
    int errors_at_start;
    real rate0;
    real rate1;
    real with_collisions;
    errors_at_start = errors;
    defaults();
    gen_len_max = 16;
    return_min  = 6;
    return_max  = 6;
    load_credits(0, 0);
    builders(18'h000FF, -1, 18'h0FF00, -1);
    settle(2500);
    load_credits(64, 64);
    settle(500);
    measuring           = 1'b1;
    measured_cycles     = 0;
    measured_issues[0]  = 0;
    measured_issues[1]  = 0;
    measured_collisions = 0;
    settle(20000);
    measuring = 1'b0;
    rate0           = real'(measured_issues[0]) / real'(measured_cycles);
    rate1           = real'(measured_issues[1]) / real'(measured_cycles);
    with_collisions = real'(measured_issues[0] + measured_issues[1] + measured_collisions) / real'(2 * measured_cycles);
    $display("  steady run of %0d cycles: port 0 %.4f, port 1 %.4f cells per cycle, %0d collisions",
             measured_cycles, rate0, rate1, measured_collisions);
    $display("  issue rate with lost slots added back: %.5f cells per cycle per port", with_collisions);
    if (with_collisions < 0.999) begin
      fail("steady run: a port lost slots other than to collisions");
    end
    gen_packets[0] = 0;
    gen_packets[1] = 0;
    drain("steady", 20000);
    wait_credits_home();
    report("steady issue rate", errors_at_start);
  endtask

  initial begin
    defaults();
    for (int p = 0; p < 2; p++) begin
      credit_limit[p] = 32;
      gen_on[p]       = 1'b0;
      gen_packets[p]  = 0;
    end
    cfg_credit_init[0] <= 8'd32;
    cfg_credit_init[1] <= 8'd32;

    // both resets at power-up load the credits
    credit_load <= 1'b1;
    core_reset(10);
    credit_load <= 1'b0;
    settle(5);

    test_order();
    test_alternate();
    test_trickle();
    test_collision();
    test_drr();
    test_trim_priority();
    test_credits();
    test_link_errors();
    test_core_reset();
    test_steady_rate();

    $display("%0d cells checked, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (errors != 0) begin
      $fatal(1, "tm_read_path unit testbench failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "testbench timeout");
  end

endmodule
