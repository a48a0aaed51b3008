// ============================================================================
// tm_queue_manager.sv : queue heads, tails, counts and appends
// ============================================================================

module tm_queue_manager
  import tm_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        core_rst_n,

  // ---------------------------------------------------------------- appends
  input  logic [1:0]                                  app_valid,
  output logic [1:0]                                  app_ready,
  input  logic [1:0][QUEUE_BITS-1:0]                  app_queue,
  input  logic [1:0][LEN_BITS-1:0]                    app_len,
  input  logic [1:0]                                  app_trim,
  input  logic [1:0][CHAINS-1:0][PTR_BITS-1:0]        app_first,
  input  logic [1:0][CHAINS-1:0][PTR_BITS-1:0]        app_last,

  // ---------------------------------------------------------------- append links
  input  logic [1:0]                                  push_space,
  output logic [1:0][CHAINS-1:0]                      push_slot,
  output logic [1:0][CHAINS-1:0]                      push_live,
  output logic [1:0][CHAINS-1:0][PTR_BITS-1:0]        push_from,
  output link_t [1:0][CHAINS-1:0]                     push_link,

  // ---------------------------------------------------------------- queue state, local queue 8 holds trimmed headers
  output link_t [1:0][8:0][CHAINS-1:0]                head,
  output logic  [1:0][8:0][CHAINS-1:0]                head_valid,
  output logic  [1:0][8:0][CHAINS-1:0]                head_bad,
  output logic  [1:0][8:0][CHAINS-1:0][PTR_BITS-1:0]  tail,
  output logic  [1:0][8:0][CHAINS-1:0]                read_chain,
  output logic  [1:0][8:0]                            queue_nonempty,
  output logic  [1:0][8:0]                            queue_more,
  output logic  [1:0][8:0]                            queue_off,

  // ---------------------------------------------------------------- issue
  input  logic  [1:0][8:0]                            served,
  input  logic  [1:0]                                 issue,
  input  logic  [1:0]                                 issue_tail,
  input  logic  [1:0]                                 issue_eop,

  // ---------------------------------------------------------------- link return
  input  logic  [1:0][8:0][CHAINS-1:0]                return_write,
  input  logic  [1:0][LINK_DATA_BITS-1:0]             return_word,

  // ---------------------------------------------------------------- link check
  input  logic  [1:0][8:0][CHAINS-1:0]                check_select,
  input  logic  [1:0]                                 check_fix,
  input  logic  [1:0]                                 check_bad,
  input  link_t [1:0]                                 check_link,

  output logic  [QUEUES-1:0]                          queue_disabled,
  output logic  [QUEUES-1:0][COUNT_BITS-1:0]          queue_depth
);

  // ==========================================================================
  // State
  // ==========================================================================

  logic [1:0][8:0][CHAINS-1:0]        chain_empty;
  logic [1:0][8:0][CHAINS-1:0]        write_chain;
  logic [1:0][8:0][COUNT_BITS-1:0]    cells;
  logic [1:0][8:0][COUNT_BITS-1:0]    packets;

  function automatic logic [QUEUE_BITS-1:0] queue_number(input int port, input int local_queue);
    if (local_queue == 8) begin
      return QUEUE_BITS'(TRIM_QUEUE_0 + port);
    end
    return QUEUE_BITS'(8 * port + local_queue);
  endfunction

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  // Two appends to one queue in one cycle are both taken, stream 0's first.
  // Stream 1's is never taken without stream 0's, which the write path
  // presents first where the two are for one data queue.
  logic [1:0] accept;
  logic       pair;

  assign pair         = app_valid[0] & (app_queue[0] == app_queue[1]);
  assign app_ready[0] = core_rst_n & push_space[0];
  assign app_ready[1] = core_rst_n & push_space[1] & ~(pair & ~push_space[0]);
  assign accept       = app_valid & app_ready;

  // ==========================================================================
  // Append decode
  // ==========================================================================

  // Each stream's packet is turned to queue chains once, at the write chain
  // of its target queue. The queues then only pick a stream. The target is
  // found from the queue number alone, and the accept gates the results.
  logic  [1:0][1:0][8:0]                   hit;
  logic  [1:0][8:0][CHAINS-1:0]            head_leaving;
  logic  [1:0][8:0][CHAINS-1:0]            tail_leaving;
  logic  [1:0][CHAINS-1:0]                 covered;
  link_t [1:0][CHAINS-1:0]                 stream_head;
  logic  [1:0][CHAINS-1:0][PTR_BITS-1:0]   stream_tail;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 9; l++) begin
        for (int c = 0; c < CHAINS; c++) begin
          head_leaving[p][l][c] = issue[p] & served[p][l] & read_chain[p][l][c];
          tail_leaving[p][l][c] = head_leaving[p][l][c] & issue_tail[p];
        end
      end
    end

    for (int s = 0; s < 2; s++) begin
      logic [CHAINS-1:0]                chain_base;
      logic [1:0]                       chain_offset;
      logic [CHAINS-1:0]                target_empty;
      logic [CHAINS-1:0]                target_leaving;
      logic [CHAINS-1:0][PTR_BITS-1:0]  target_tail;
      logic [CHAINS-1:0]                longer;
      logic [CHAINS-1:0]                ending;
      logic [CHAINS-1:0]                behind;
      logic [CHAINS-1:0][PTR_BITS-1:0]  behind_from;

      chain_base     = '0;
      target_empty   = '0;
      target_leaving = '0;
      target_tail    = '0;
      for (int p = 0; p < 2; p++) begin
        for (int l = 0; l < 9; l++) begin
          logic found;
          found          = (app_queue[s] == queue_number(p, l));
          hit[s][p][l]   = accept[s] & found;
          chain_base     = chain_base | ({CHAINS{found}} & write_chain[p][l]);
          target_empty   = target_empty | ({CHAINS{found}} & chain_empty[p][l]);
          target_leaving = target_leaving | ({CHAINS{found}} & tail_leaving[p][l]);
          for (int c = 0; c < CHAINS; c++) begin
            target_tail[c] = target_tail[c] | ({PTR_BITS{found}} & tail[p][l][c]);
          end
        end
      end
      for (int i = 0; i < CHAINS; i++) begin
        longer[i] = (app_len[s] > LEN_BITS'(i));
        ending[i] = (app_len[s] == LEN_BITS'(i + 1));
      end

      // Behind stream 0's packet in the same queue, stream 1 starts at the
      // chain after that packet's last cell. Its packet chain i then lands
      // on stream 0's packet chain (len + i) mod 4, which stream 0 took when
      // len + i reaches 4, and links from stream 0's last cell there.
      chain_offset = (s == 1 && pair) ? app_len[0][1:0] : 2'd0;
      case (chain_offset)
        2'd1:    chain_base = {chain_base[2:0], chain_base[3]};
        2'd2:    chain_base = {chain_base[1:0], chain_base[3:2]};
        2'd3:    chain_base = {chain_base[0], chain_base[3:1]};
        default: chain_base = chain_base;
      endcase
      for (int i = 0; i < CHAINS; i++) begin
        behind[i]      = (s == 1) && pair && (app_len[0] >= LEN_BITS'(CHAINS - i));
        behind_from[i] = app_last[0][2'(app_len[0][1:0] + 2'(i))];
      end

      // queue chain c takes packet chain i when the write chain is c - i
      for (int c = 0; c < CHAINS; c++) begin
        logic [CHAINS-1:0]   take;
        logic                linked;
        logic [PTR_BITS-1:0] linked_from;
        for (int i = 0; i < CHAINS; i++) begin
          take[i] = chain_base[(c - i) & 3];
        end
        covered[s][c]          = |(take & longer);
        stream_head[s][c].ptr  = '0;
        stream_tail[s][c]      = '0;
        linked_from            = '0;
        for (int i = 0; i < CHAINS; i++) begin
          stream_head[s][c].ptr = stream_head[s][c].ptr | ({PTR_BITS{take[i]}} & app_first[s][i]);
          stream_tail[s][c]     = stream_tail[s][c] | ({PTR_BITS{take[i]}} & app_last[s][i]);
          linked_from           = linked_from | ({PTR_BITS{take[i]}} & behind_from[i]);
        end
        linked                 = |(take & behind);
        stream_head[s][c].sop  = take[0];
        stream_head[s][c].eop  = |(take & ending);
        stream_head[s][c].trim = app_trim[s];
        stream_head[s][c].len  = {LEN_BITS{take[0]}} & app_len[s];

        // The slot is taken before the issue is known. A link whose tail
        // leaves in this cycle is written dead and dropped by the writer.
        push_slot[s][c] = accept[s] & covered[s][c] & (linked | ~target_empty[c]);
        push_live[s][c] = push_slot[s][c] & (linked | ~target_leaving[c]);
        push_from[s][c] = linked ? linked_from : target_tail[c];
        push_link[s][c] = stream_head[s][c];
      end
    end
  end

  logic  [1:0][8:0]                           append_hit;
  logic  [1:0][8:0][CHAINS-1:0]               append_set;
  logic  [1:0][8:0][CHAINS-1:0]               append_direct;
  logic  [1:0][1:0][8:0][CHAINS-1:0]          stream_set;
  logic  [1:0][1:0][8:0][CHAINS-1:0]          stream_direct;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 9; l++) begin
        append_hit[p][l] = hit[0][p][l] | hit[1][p][l];
        for (int c = 0; c < CHAINS; c++) begin
          for (int s = 0; s < 2; s++) begin
            stream_set[s][p][l][c] = hit[s][p][l] & covered[s][c];
          end
          stream_direct[0][p][l][c] = stream_set[0][p][l][c] & (chain_empty[p][l][c] | tail_leaving[p][l][c]);
          stream_direct[1][p][l][c] = stream_set[1][p][l][c] & (chain_empty[p][l][c] | tail_leaving[p][l][c])
                                    & ~stream_set[0][p][l][c];
          append_set[p][l][c]    = stream_set[0][p][l][c] | stream_set[1][p][l][c];
          append_direct[p][l][c] = stream_direct[0][p][l][c] | stream_direct[1][p][l][c];
        end
      end
    end
  end

  // ==========================================================================
  // Counts
  // ==========================================================================

  // Appends are counted one cycle late from registered copies, so the
  // counters do not wait for the append decode. Issues count at once.
  logic [1:0]                      counted_valid;
  logic [1:0][QUEUE_BITS-1:0]      counted_queue;
  logic [1:0][LEN_BITS-1:0]        counted_len;
  logic [LEN_BITS:0]               counted_both;
  logic [1:0][8:0][1:0]            counted_packets;
  logic [1:0][8:0][LEN_BITS:0]     counted_cells;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      counted_valid <= '0;
    end else begin
      counted_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    counted_queue <= app_queue;
    counted_len   <= app_len;
    counted_both  <= (LEN_BITS + 1)'(app_len[0]) + (LEN_BITS + 1)'(app_len[1]);
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 9; l++) begin
        logic [1:0] from;
        for (int s = 0; s < 2; s++) begin
          from[s] = counted_valid[s] & (counted_queue[s] == queue_number(p, l));
        end
        counted_packets[p][l] = 2'(from[0]) + 2'(from[1]);
        case (from)
          2'b01:   counted_cells[p][l] = (LEN_BITS + 1)'(counted_len[0]);
          2'b10:   counted_cells[p][l] = (LEN_BITS + 1)'(counted_len[1]);
          2'b11:   counted_cells[p][l] = counted_both;
          default: counted_cells[p][l] = '0;
        endcase
      end
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  // write chain step of a queue that both streams append to, off the accept path
  logic [1:0] both_advance;

  assign both_advance = app_len[0][1:0] + app_len[1][1:0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid  <= '0;
      head_bad    <= '0;
      chain_empty <= '1;
      write_chain <= {18{4'b0001}};
      cells       <= '0;
      packets     <= '0;
      queue_off   <= '0;
      for (int p = 0; p < 2; p++) begin
        for (int l = 0; l < 9; l++) begin
          read_chain[p][l] <= 4'b0001;
        end
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int l = 0; l < 9; l++) begin
          logic issued;
          issued = issue[p] & served[p][l];

          // heads
          for (int c = 0; c < CHAINS; c++) begin
            if (return_write[p][l][c] | append_direct[p][l][c]) begin
              head_valid[p][l][c] <= 1'b1;
            end else if (head_leaving[p][l][c]) begin
              head_valid[p][l][c] <= 1'b0;
            end
            if (check_bad[p] & check_select[p][l][c]) begin
              head_bad[p][l][c] <= 1'b1;
            end
            if (append_set[p][l][c]) begin
              chain_empty[p][l][c] <= 1'b0;
            end else if (tail_leaving[p][l][c]) begin
              chain_empty[p][l][c] <= 1'b1;
            end
          end

          // chains and counts
          if (issued) begin
            read_chain[p][l] <= {read_chain[p][l][CHAINS-2:0], read_chain[p][l][CHAINS-1]};
          end
          if (append_hit[p][l]) begin
            logic [1:0] advance;
            case ({hit[1][p][l], hit[0][p][l]})
              2'b01:   advance = app_len[0][1:0];
              2'b10:   advance = app_len[1][1:0];
              default: advance = both_advance;
            endcase
            case (advance)
              2'd1:    write_chain[p][l] <= {write_chain[p][l][2:0], write_chain[p][l][3]};
              2'd2:    write_chain[p][l] <= {write_chain[p][l][1:0], write_chain[p][l][3:2]};
              2'd3:    write_chain[p][l] <= {write_chain[p][l][0], write_chain[p][l][3:1]};
              default: write_chain[p][l] <= write_chain[p][l];
            endcase
          end

          // the issue arrives late, so it selects between two sums
          begin
            logic [COUNT_BITS-1:0] cells_added;
            logic [COUNT_BITS-1:0] packets_added;
            cells_added   = cells[p][l] + COUNT_BITS'(counted_cells[p][l]);
            packets_added = packets[p][l] + COUNT_BITS'(counted_packets[p][l]);
            cells[p][l]   <= issued ? cells_added - COUNT_BITS'(1) : cells_added;
            packets[p][l] <= (issued & issue_eop[p]) ? packets_added - COUNT_BITS'(1) : packets_added;
          end
          if (check_bad[p] & (|check_select[p][l])) begin
            queue_off[p][l] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // The returned link is the last select before the head register, to keep
  // the path from the bank pins short. At most one source writes a head in
  // a cycle, so the others form one AND-OR. Where both streams append to a
  // chain, stream 1's cell is the new tail.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 9; l++) begin
        for (int c = 0; c < CHAINS; c++) begin
          logic  fix;
          logic  hold;
          link_t other;
          fix   = check_fix[p] & check_select[p][l][c];
          hold  = ~append_direct[p][l][c] & ~fix;
          other = link_t'(({LINK_DATA_BITS{stream_direct[0][p][l][c]}} & stream_head[0][c])
                        | ({LINK_DATA_BITS{stream_direct[1][p][l][c]}} & stream_head[1][c])
                        | ({LINK_DATA_BITS{fix}} & check_link[p])
                        | ({LINK_DATA_BITS{hold}} & head[p][l][c]));
          head[p][l][c] <= return_write[p][l][c] ? link_t'(return_word[p]) : other;
          tail[p][l][c] <= ({PTR_BITS{stream_set[0][p][l][c] & ~stream_set[1][p][l][c]}} & stream_tail[0][c])
                         | ({PTR_BITS{stream_set[1][p][l][c]}} & stream_tail[1][c])
                         | ({PTR_BITS{~append_set[p][l][c]}} & tail[p][l][c]);
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 9; l++) begin
        queue_nonempty[p][l] = (packets[p][l] != '0);
        queue_more[p][l]     = (packets[p][l] > COUNT_BITS'(1));
        queue_disabled[queue_number(p, l)] = queue_off[p][l];
        queue_depth[queue_number(p, l)]    = cells[p][l];
      end
    end
  end

endmodule
