// ============================================================================
// tm_allocator.sv : bank and index allocation, walker read grants
// ============================================================================

module tm_allocator
  import tm_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   core_rst_n,

  // requests from the packet builders
  input  logic [1:0]                             want,
  output logic [1:0]                             grant,
  output logic [1:0][PTR_BITS-1:0]               cell_ptr,

  // requests from the walkers
  input  logic [1:0]                             walk_request,
  input  logic [1:0][BANK_BITS-1:0]              walk_bank,
  input  logic [1:0][INDEX_BITS-1:0]             walk_index,
  output logic [1:0]                             walk_go,
  output logic [1:0]                             walk_read,

  // port reads
  input  logic [1:0]                             rd_cand_valid,
  input  logic [1:0][BANK_BITS-1:0]              rd_cand_bank,
  input  logic [1:0]                             rd_issue_valid,
  input  logic [1:0][BANK_BITS-1:0]              rd_issue_bank,

  // free report of the banks
  input  logic [NUM_BANKS-1:0][3:0]              bank_free_valid,
  input  logic [NUM_BANKS-1:0][23:0]             bank_free_index,

  // error injection
  input  logic [3:0]                             inject_data,
  output logic                                   inject_data_used,
  output logic [1:0][3:0]                        stream_inject,

  // bank commands
  output logic [INDEX_BITS-1:0]                  wr0_index,
  output logic [INDEX_BITS-1:0]                  wr1_index,
  output logic [NUM_BANKS-1:0]                   wr_en,
  output logic [NUM_BANKS-1:0]                   wr_stream,
  output logic [INDEX_BITS-1:0]                  wk0_index,
  output logic [INDEX_BITS-1:0]                  wk1_index,
  output logic [NUM_BANKS-1:0]                   wk_en,
  output logic [NUM_BANKS-1:0]                   wk_sel
);

  localparam int NB        = NUM_BANKS;
  localparam int FREE_BITS = 9;
  localparam int RANK_BITS = 3;

  // ---------------------------------------------------------------- free report
  logic [NB-1:0][3:0]      report_valid;
  logic [NB-1:0][3:0][5:0] report_index;

  always_ff @(posedge clk) begin
    report_index <= bank_free_index;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      report_valid <= '0;
    end else begin
      report_valid <= bank_free_valid;
    end
  end

  // ---------------------------------------------------------------- quarter rest
  // A quarter written at edge A shows its new lowest index in the registered
  // report only from edge A+3, so it rests for the allocations of A+1 to A+3.
  // The write register itself closes it for A+1, and rest, loaded from the
  // write register at A+1, for A+2 and A+3. No grant reaches rest directly.
  // The allocator reads its own copies of the write commands (written*), and
  // the copies on the ports drive only the far banks' pins.
  logic [NB-1:0][3:0][1:0]       rest;
  logic [NB-1:0][3:0]            quarter_used;
  logic [NB-1:0][3:0]            quarter_open;
  logic [NB-1:0][3:0]            quarter_pick;
  logic [NB-1:0]                 usable;
  logic [NB-1:0][INDEX_BITS-1:0] bank_index;
  logic [NB-1:0]                 written;
  logic [NB-1:0]                 written_stream;
  logic [1:0][INDEX_BITS-1:0]    written_index;

  always_comb begin
    for (int b = 0; b < NB; b++) begin
      for (int q = 0; q < 4; q++) begin
        quarter_open[b][q] = report_valid[b][q] && rest[b][q] == 2'd0 && !(written[b] && quarter_used[b][q]);
      end
      quarter_pick[b][0] = quarter_open[b][0];
      quarter_pick[b][1] = quarter_open[b][1] && !quarter_open[b][0];
      quarter_pick[b][2] = quarter_open[b][2] && !quarter_open[b][1] && !quarter_open[b][0];
      quarter_pick[b][3] = quarter_open[b][3] && !quarter_open[b][2] && !quarter_open[b][1] && !quarter_open[b][0];
      usable[b]          = |quarter_open[b];
      bank_index[b]      = '0;
      for (int q = 0; q < 4; q++) begin
        bank_index[b] = bank_index[b] | ({INDEX_BITS{quarter_pick[b][q]}} & {2'(q), report_index[b][q]});
      end
    end
  end

  // ---------------------------------------------------------------- first six open banks
  // order[i] is the one-hot bank of rank i, most free cells first. The port
  // candidates and the walker requests close at most four banks, so both
  // grants lie among the first six usable banks in that order, which are
  // found here from registers alone.
  localparam int PICKS = 6;

  logic [NB-1:0][NB-1:0]            order;
  logic [NB-1:0]                    rank_open;
  logic [NB-1:0][2:0]               rank_before;
  logic [PICKS-1:0][NB-1:0]         pick_bank;
  logic [PICKS-1:0]                 pick_valid;
  logic [PICKS-1:0][BANK_BITS-1:0]  pick_code;
  logic [PICKS-1:0][INDEX_BITS-1:0] pick_index;

  always_comb begin
    for (int i = 0; i < NB; i++) begin
      rank_open[i] = |(order[i] & usable);
    end
    for (int i = 0; i < NB; i++) begin
      rank_before[i] = '0;
      for (int j = 0; j < i; j++) begin
        rank_before[i] = rank_before[i] + 3'(rank_open[j]);
      end
    end
    for (int p = 0; p < PICKS; p++) begin
      pick_bank[p] = '0;
      for (int i = 0; i < NB; i++) begin
        if (rank_open[i] && rank_before[i] == 3'(p)) begin
          pick_bank[p] = pick_bank[p] | order[i];
        end
      end
      pick_valid[p] = |pick_bank[p];
      pick_code[p]  = '0;
      pick_index[p] = '0;
      for (int b = 0; b < NB; b++) begin
        pick_code[p]  = pick_code[p] | ({BANK_BITS{pick_bank[p][b]}} & BANK_BITS'(b));
        pick_index[p] = pick_index[p] | ({INDEX_BITS{pick_bank[p][b]}} & bank_index[b]);
      end
    end
  end

  // ---------------------------------------------------------------- late choice
  // The only logic behind rd_cand and the walker requests: compares against
  // six bank numbers, a priority over six and AND-OR selects.
  logic [PICKS-1:0]      pick_ok;
  logic [PICKS-1:0]      take_first;
  logic [PICKS-1:0]      take_second;
  logic                  have_first;
  logic                  have_second;
  logic [NB-1:0]         first_bank;
  logic [NB-1:0]         second_bank;
  logic [INDEX_BITS-1:0] first_index;
  logic [INDEX_BITS-1:0] second_index;
  logic                  one_before;
  logic                  two_before;

  always_comb begin
    for (int p = 0; p < PICKS; p++) begin
      pick_ok[p] = pick_valid[p]
                && !(rd_cand_valid[0] && rd_cand_bank[0] == pick_code[p])
                && !(rd_cand_valid[1] && rd_cand_bank[1] == pick_code[p])
                && !(walk_request[0] && walk_bank[0] == pick_code[p])
                && !(walk_request[1] && walk_bank[1] == pick_code[p]);
    end
    for (int p = 0; p < PICKS; p++) begin
      one_before = 1'b0;
      two_before = 1'b0;
      for (int j = 0; j < p; j++) begin
        one_before = one_before | pick_ok[j];
        for (int k = j + 1; k < p; k++) begin
          two_before = two_before | (pick_ok[j] & pick_ok[k]);
        end
      end
      take_first[p]  = pick_ok[p] && !one_before;
      take_second[p] = pick_ok[p] && one_before && !two_before;
    end
    have_first   = |take_first;
    have_second  = |take_second;
    first_bank   = '0;
    second_bank  = '0;
    first_index  = '0;
    second_index = '0;
    for (int p = 0; p < PICKS; p++) begin
      first_bank   = first_bank | ({NB{take_first[p]}} & pick_bank[p]);
      second_bank  = second_bank | ({NB{take_second[p]}} & pick_bank[p]);
      first_index  = first_index | ({INDEX_BITS{take_first[p]}} & pick_index[p]);
      second_index = second_index | ({INDEX_BITS{take_second[p]}} & pick_index[p]);
    end
  end

  // ---------------------------------------------------------------- streams to banks
  // The stream that gets the first bank alternates, so that a single open
  // bank is shared.
  logic            prefer_one;
  logic            zero_first;
  logic [NB-1:0]   bank_zero;
  logic [NB-1:0]   bank_one;
  logic [NB-1:0]   bank_any;
  logic [INDEX_BITS-1:0] index_zero;
  logic [INDEX_BITS-1:0] index_one;

  assign zero_first = want[0] && (!want[1] || !prefer_one);
  assign grant[0]   = want[0] && (zero_first ? have_first : have_second);
  assign grant[1]   = want[1] && (zero_first ? have_second : have_first);
  assign bank_zero  = !want[0] ? '0 : (zero_first ? first_bank : second_bank);
  assign bank_one   = !want[1] ? '0 : (zero_first ? second_bank : first_bank);
  assign bank_any   = bank_zero | bank_one;
  assign index_zero = zero_first ? first_index : second_index;
  assign index_one  = zero_first ? second_index : first_index;

  // ---------------------------------------------------------------- walker grants
  // Walker 1 yields a bank that walker 0 asks for, whether or not walker 0 is
  // granted, which keeps the check off the late path.
  logic [1:0] walk_named;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      walk_named[w] = (rd_cand_valid[0] && rd_cand_bank[0] == walk_bank[w])
                   || (rd_cand_valid[1] && rd_cand_bank[1] == walk_bank[w]);
    end
  end

  assign walk_go[0] = walk_request[0] && !walk_named[0];
  assign walk_go[1] = walk_request[1] && !walk_named[1]
                   && !(walk_request[0] && walk_bank[0] == walk_bank[1]);

  // ---------------------------------------------------------------- injection
  logic inject_live;

  assign inject_live = inject_data[1:0] != 2'b00 && !inject_data_used;

  // ---------------------------------------------------------------- command registers
  always_ff @(posedge clk) begin
    quarter_used     <= quarter_pick;
    wr0_index        <= index_zero;
    wr1_index        <= index_one;
    written_index[0] <= index_zero;
    written_index[1] <= index_one;
    wk0_index        <= walk_index[0];
    wk1_index        <= walk_index[1];
    stream_inject[0] <= inject_live ? inject_data : 4'b0000;
    stream_inject[1] <= (inject_live && !grant[0]) ? inject_data : 4'b0000;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wr_en            <= '0;
      wr_stream        <= '0;
      written          <= '0;
      written_stream   <= '0;
      wk_en            <= '0;
      wk_sel           <= '0;
      walk_read        <= '0;
      inject_data_used <= 1'b0;
      prefer_one       <= 1'b0;
      rest             <= '0;
    end else begin
      wr_en            <= bank_any;
      wr_stream        <= bank_one;
      written          <= bank_any;
      written_stream   <= bank_one;
      for (int b = 0; b < NB; b++) begin
        wk_en[b]  <= (walk_go[0] && walk_bank[0] == BANK_BITS'(b)) || (walk_go[1] && walk_bank[1] == BANK_BITS'(b));
        wk_sel[b] <= walk_go[1] && walk_bank[1] == BANK_BITS'(b);
        for (int q = 0; q < 4; q++) begin
          if (written[b] && quarter_used[b][q]) begin
            rest[b][q] <= 2'd2;
          end else if (rest[b][q] != 2'd0) begin
            rest[b][q] <= rest[b][q] - 2'd1;
          end
        end
      end
      walk_read        <= walk_go;
      inject_data_used <= inject_live && (grant[0] || grant[1]);
      prefer_one       <= !prefer_one;
    end
  end

  // ---------------------------------------------------------------- pointers of the cells just allocated
  logic [NB-1:0] bank_of_zero;
  logic [NB-1:0] bank_of_one;

  assign bank_of_zero = written & ~written_stream;
  assign bank_of_one  = written & written_stream;

  always_comb begin
    cell_ptr = '0;
    for (int b = 0; b < NB; b++) begin
      if (bank_of_zero[b]) begin
        cell_ptr[0][PTR_BITS-1:INDEX_BITS] = BANK_BITS'(b);
      end
      if (bank_of_one[b]) begin
        cell_ptr[1][PTR_BITS-1:INDEX_BITS] = BANK_BITS'(b);
      end
    end
    cell_ptr[0][INDEX_BITS-1:0] = written_index[0];
    cell_ptr[1][INDEX_BITS-1:0] = written_index[1];
  end

  // ---------------------------------------------------------------- bank free counts and order
  // Free cells per bank serve only to order the banks. They follow the
  // command registers and the registered port issues one cycle late, which
  // keeps the grants and the read path's late outputs off this path.
  logic [NB-1:0][FREE_BITS-1:0]  bank_free;
  logic [NB-1:0][RANK_BITS-1:0]  rank;
  logic [NB-1:0][1:0]            free_return;
  logic [1:0]                    issue_valid;
  logic [1:0][BANK_BITS-1:0]     issue_bank;

  always_ff @(posedge clk) begin
    issue_bank <= rd_issue_bank;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= rd_issue_valid;
    end
  end

  always_comb begin
    for (int b = 0; b < NB; b++) begin
      free_return[b] = 2'(issue_valid[0] && issue_bank[0] == BANK_BITS'(b))
                     + 2'(issue_valid[1] && issue_bank[1] == BANK_BITS'(b))
                     + 2'(wk_en[b]);
    end
  end

  // The comparisons are registered before the ranks are counted, so the
  // order follows the counts two cycles late.
  logic [NB-1:0][NB-1:0] ahead;

  always_ff @(posedge clk) begin
    for (int b = 0; b < NB; b++) begin
      for (int a = 0; a < NB; a++) begin
        ahead[b][a] <= (a < b && bank_free[a] >= bank_free[b]) || (a > b && bank_free[a] > bank_free[b]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NB; b++) begin
      rank[b] = '0;
      for (int a = 0; a < NB; a++) begin
        rank[b] = rank[b] + RANK_BITS'(ahead[b][a]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int b = 0; b < NB; b++) begin
        bank_free[b] <= FREE_BITS'(CELLS_PER_BANK);
        for (int i = 0; i < NB; i++) begin
          order[i][b] <= i == b;
        end
      end
    end else begin
      for (int b = 0; b < NB; b++) begin
        bank_free[b] <= bank_free[b] - FREE_BITS'(written[b]) + FREE_BITS'(free_return[b]);
        for (int i = 0; i < NB; i++) begin
          order[i][b] <= rank[b] == RANK_BITS'(i);
        end
      end
    end
  end

endmodule
