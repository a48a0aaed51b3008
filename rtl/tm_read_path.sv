// ============================================================================
// tm_read_path.sv : queues, schedulers, read engines and egress
// ============================================================================

module tm_read_path
  import tm_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       core_rst_n,

  // ---------------------------------------------------------------- egress ports
  output logic                                       out0_valid,
  output logic [DATA_BITS-1:0]                       out0_data,
  output logic [HDR_BITS-1:0]                        out0_hdr,
  output logic                                       out0_trim,
  output logic                                       out0_err,
  input  logic                                       out0_credit,
  output logic                                       out1_valid,
  output logic [DATA_BITS-1:0]                       out1_data,
  output logic [HDR_BITS-1:0]                        out1_hdr,
  output logic                                       out1_trim,
  output logic                                       out1_err,
  input  logic                                       out1_credit,

  // ---------------------------------------------------------------- configuration
  input  logic [15:0][7:0]                           cfg_quantum,
  input  logic [1:0][7:0]                            cfg_credit_init,
  input  logic                                       credit_load,
  input  logic [1:0]                                 inject_link,
  output logic                                       inject_link_used,

  // ---------------------------------------------------------------- from the write path
  input  logic [1:0]                                 app_valid,
  output logic [1:0]                                 app_ready,
  input  logic [1:0][QUEUE_BITS-1:0]                 app_queue,
  input  logic [1:0][LEN_BITS-1:0]                   app_len,
  input  logic [1:0]                                 app_trim,
  input  logic [1:0][CHAINS-1:0][PTR_BITS-1:0]       app_first,
  input  logic [1:0][CHAINS-1:0][PTR_BITS-1:0]       app_last,
  input  logic [1:0]                                 bl_valid,
  output logic [1:0]                                 bl_ready,
  input  logic [1:0][PTR_BITS-1:0]                   bl_from,
  input  logic [1:0][LINK_DATA_BITS-1:0]             bl_link,

  // ---------------------------------------------------------------- to the write path
  output logic [1:0]                                 rd_cand_valid,
  output logic [1:0][BANK_BITS-1:0]                  rd_cand_bank,
  output logic [1:0]                                 rd_issue_valid,
  output logic [1:0][BANK_BITS-1:0]                  rd_issue_bank,
  output logic [1:0][QUEUE_BITS-1:0]                 rd_issue_queue,
  output logic [QUEUES-1:0]                          queue_disabled,

  // ---------------------------------------------------------------- banks
  output logic [INDEX_BITS-1:0]                      rd0_index,
  output logic [INDEX_BITS-1:0]                      rd1_index,
  output logic [NUM_BANKS-1:0]                       rd_en,
  output logic [NUM_BANKS-1:0]                       rd_port,
  output logic [INDEX_BITS-1:0]                      lw0_index,
  output logic [INDEX_BITS-1:0]                      lw1_index,
  output logic [LINK_BITS-1:0]                       lw0_data,
  output logic [LINK_BITS-1:0]                       lw1_data,
  output logic [NUM_BANKS-1:0][1:0]                  lw_en,
  input  logic [NUM_BANKS-1:0][LINK_BITS-1:0]        bank_lk_data,
  input  logic [NUM_BANKS-1:0]                       bank_lw_done,
  input  logic [NUM_BANKS-1:0]                       bank_rd_valid,
  input  logic [NUM_BANKS-1:0]                       bank_rd_port,
  input  logic [NUM_BANKS-1:0][DATA_BITS-1:0]        bank_rd_data,
  input  logic [NUM_BANKS-1:0][HDR_BITS-1:0]         bank_rd_hdr,
  input  logic [NUM_BANKS-1:0]                       bank_rd_err,
  input  logic [NUM_BANKS-1:0]                       bank_rd_fixed,

  // ---------------------------------------------------------------- status and events
  output logic [QUEUES-1:0][COUNT_BITS-1:0]          queue_depth,
  output logic                                       ev_collision,
  output logic [1:0]                                 ev_data_fixed,
  output logic [1:0]                                 ev_data_bad,
  output logic [1:0]                                 ev_link_fixed,
  output logic [1:0]                                 ev_link_bad
);

  localparam int ENTRIES = 18;

  // ==========================================================================
  // Signals between the units
  // ==========================================================================

  link_t [1:0][8:0][CHAINS-1:0]                head;
  logic  [1:0][8:0][CHAINS-1:0]                head_valid;
  logic  [1:0][8:0][CHAINS-1:0]                head_bad;
  logic  [1:0][8:0][CHAINS-1:0][PTR_BITS-1:0] tail;
  logic  [1:0][8:0][CHAINS-1:0]                read_chain;
  logic  [1:0][8:0]                            queue_nonempty;
  logic  [1:0][8:0]                            queue_more;
  logic  [1:0][8:0]                            queue_off;

  logic  [1:0][CHAINS-1:0]                     push_slot;
  logic  [1:0][CHAINS-1:0]                     push_live;
  logic  [1:0][CHAINS-1:0][PTR_BITS-1:0]       push_from;
  link_t [1:0][CHAINS-1:0]                     push_link;
  logic  [1:0]                                 push_space;

  logic  [ENTRIES-1:0]                         entry_valid;
  logic  [ENTRIES-1:0][PTR_BITS-1:0]           entry_from;
  link_t [ENTRIES-1:0]                         entry_link;
  logic  [1:0][ENTRIES-1:0]                    entry_kill;

  logic  [1:0][8:0]                            served;
  logic  [1:0]                                 in_packet;
  logic  [1:0]                                 request;
  logic  [1:0][BANK_BITS-1:0]                  request_bank;
  logic  [1:0]                                 grant;
  logic  [1:0]                                 issue;
  logic  [1:0]                                 error_issue;
  logic  [1:0]                                 cell_sop;
  logic  [1:0]                                 cell_eop;
  logic  [1:0]                                 cell_tail;
  logic  [1:0][LEN_BITS-1:0]                   cell_len;

  logic  [1:0]                                 read_valid;
  logic  [1:0][NUM_BANKS-1:0]                  read_bank;
  logic  [1:0][BANK_BITS-1:0]                  read_bank_number;
  logic  [1:0][INDEX_BITS-1:0]                 read_index;
  logic  [1:0][QUEUE_BITS-1:0]                 read_queue;

  logic  [1:0][8:0][CHAINS-1:0]                return_write;
  logic  [1:0][LINK_BITS-1:0]                  return_word;
  logic  [1:0][LINK_DATA_BITS-1:0]             return_data;
  logic  [1:0]                                 check_load;
  logic  [1:0][8:0][CHAINS-1:0]                check_target;
  logic  [1:0][8:0][CHAINS-1:0]                check_select;
  logic  [1:0]                                 check_error;
  logic  [1:0]                                 check_fix;
  logic  [1:0]                                 check_bad;
  link_t [1:0]                                 check_link;

  logic  [1:0]                                 egress_valid;
  logic  [1:0]                                 egress_error;
  logic  [1:0]                                 egress_trim;
  logic  [1:0][3:0]                            egress_queue;
  logic  [1:0]                                 egress_cell;
  logic  [1:0]                                 out_credit;

  assign out_credit[0] = out0_credit;
  assign out_credit[1] = out1_credit;

  // ==========================================================================
  // Queue manager
  // ==========================================================================

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      return_data[p] = return_word[p][LINK_DATA_BITS-1:0];
    end
  end

  tm_queue_manager u_queue_manager (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .app_valid      (app_valid),
    .app_ready      (app_ready),
    .app_queue      (app_queue),
    .app_len        (app_len),
    .app_trim       (app_trim),
    .app_first      (app_first),
    .app_last       (app_last),
    .push_space     (push_space),
    .push_slot      (push_slot),
    .push_live      (push_live),
    .push_from      (push_from),
    .push_link      (push_link),
    .head           (head),
    .head_valid     (head_valid),
    .head_bad       (head_bad),
    .tail           (tail),
    .read_chain     (read_chain),
    .queue_nonempty (queue_nonempty),
    .queue_more     (queue_more),
    .queue_off      (queue_off),
    .served         (served),
    .issue          (issue),
    .issue_tail     (cell_tail),
    .issue_eop      (cell_eop),
    .return_write   (return_write),
    .return_word    (return_data),
    .check_select   (check_select),
    .check_fix      (check_fix),
    .check_bad      (check_bad),
    .check_link     (check_link),
    .queue_disabled (queue_disabled),
    .queue_depth    (queue_depth)
  );

  // ==========================================================================
  // Link writer
  // ==========================================================================

  tm_link_writer u_link_writer (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .bl_valid         (bl_valid),
    .bl_ready         (bl_ready),
    .bl_from          (bl_from),
    .bl_link          (bl_link),
    .push_slot        (push_slot),
    .push_live        (push_live),
    .push_from        (push_from),
    .push_link        (push_link),
    .push_space       (push_space),
    .entry_valid      (entry_valid),
    .entry_from       (entry_from),
    .entry_link       (entry_link),
    .entry_kill       (entry_kill[0] | entry_kill[1]),
    .inject_link      (inject_link),
    .inject_link_used (inject_link_used),
    .lw0_index        (lw0_index),
    .lw1_index        (lw1_index),
    .lw0_data         (lw0_data),
    .lw1_data         (lw1_data),
    .lw_en            (lw_en),
    .bank_lw_done     (bank_lw_done)
  );

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  tm_bank_arbiter u_bank_arbiter (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .request      (request),
    .request_bank (request_bank),
    .grant        (grant),
    .ev_collision (ev_collision)
  );

  // ==========================================================================
  // Per port
  // ==========================================================================

  for (genvar p = 0; p < 2; p++) begin : g_port

    tm_scheduler u_scheduler (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .quantum        (cfg_quantum[8 * p +: 8]),
      .queue_nonempty (queue_nonempty[p]),
      .queue_more     (queue_more[p]),
      .queue_off      (queue_off[p]),
      .issue          (issue[p]),
      .error_issue    (error_issue[p]),
      .cell_sop       (cell_sop[p]),
      .cell_eop       (cell_eop[p]),
      .cell_len       (cell_len[p]),
      .served         (served[p]),
      .in_packet      (in_packet[p])
    );

    tm_read_engine #(
      .PORT    (p),
      .ENTRIES (ENTRIES)
    ) u_read_engine (
      .clk              (clk),
      .core_rst_n       (core_rst_n),
      .head             (head[p]),
      .head_valid       (head_valid[p]),
      .head_bad         (head_bad[p]),
      .tail             (tail[p]),
      .read_chain       (read_chain[p]),
      .served           (served[p]),
      .in_packet        (in_packet[p]),
      .request          (request[p]),
      .request_bank     (request_bank[p]),
      .grant            (grant[p]),
      .check_select     (check_select[p]),
      .check_error      (check_error[p]),
      .entry_valid      (entry_valid),
      .entry_from       (entry_from),
      .entry_link       (entry_link),
      .entry_kill       (entry_kill[p]),
      .issue            (issue[p]),
      .error_issue      (error_issue[p]),
      .cell_sop         (cell_sop[p]),
      .cell_eop         (cell_eop[p]),
      .cell_tail        (cell_tail[p]),
      .cell_len         (cell_len[p]),
      .read_valid       (read_valid[p]),
      .read_bank        (read_bank[p]),
      .read_bank_number (read_bank_number[p]),
      .read_index       (read_index[p]),
      .read_queue       (read_queue[p]),
      .bank_lk_data     (bank_lk_data),
      .return_write     (return_write[p]),
      .return_word      (return_word[p]),
      .check_load       (check_load[p]),
      .check_target     (check_target[p]),
      .egress_valid     (egress_valid[p]),
      .egress_error     (egress_error[p]),
      .egress_trim      (egress_trim[p]),
      .egress_queue     (egress_queue[p]),
      .egress_cell      (egress_cell[p]),
      .credit_load      (credit_load),
      .credit_init      (cfg_credit_init[p]),
      .credit_return    (out_credit[p])
    );

    tm_link_check u_link_check (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .load          (check_load[p]),
      .word          (return_word[p]),
      .target        (check_target[p]),
      .check_select  (check_select[p]),
      .check_error   (check_error[p]),
      .check_fix     (check_fix[p]),
      .check_bad     (check_bad[p]),
      .check_link    (check_link[p]),
      .ev_link_fixed (ev_link_fixed[p]),
      .ev_link_bad   (ev_link_bad[p])
    );

  end

  // ==========================================================================
  // Egress
  // ==========================================================================

  // The read data of the banks along the band and of those under the notch
  // is merged in a register of each side, so that one result per port, not
  // every bank's data, runs to the output registers.
  logic [1:0][1:0][DATA_BITS-1:0]  part_data;
  logic [1:0][1:0][HDR_BITS-1:0]   part_hdr;
  logic [1:0][1:0]                 part_err;
  logic [1:0][1:0]                 part_fixed;

  tm_read_merge #(
    .STEP_BANKS (WEST_MERGE)
  ) u_merge_west (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_port  (bank_rd_port),
    .bank_rd_data  (bank_rd_data),
    .bank_rd_hdr   (bank_rd_hdr),
    .bank_rd_err   (bank_rd_err),
    .bank_rd_fixed (bank_rd_fixed),
    .part_data     (part_data[0]),
    .part_hdr      (part_hdr[0]),
    .part_err      (part_err[0]),
    .part_fixed    (part_fixed[0])
  );

  tm_read_merge #(
    .STEP_BANKS (EAST_MERGE)
  ) u_merge_east (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_port  (bank_rd_port),
    .bank_rd_data  (bank_rd_data),
    .bank_rd_hdr   (bank_rd_hdr),
    .bank_rd_err   (bank_rd_err),
    .bank_rd_fixed (bank_rd_fixed),
    .part_data     (part_data[1]),
    .part_hdr      (part_hdr[1]),
    .part_err      (part_err[1]),
    .part_fixed    (part_fixed[1])
  );

  tm_egress u_egress_0 (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .west_data     (part_data[0][0]),
    .west_hdr      (part_hdr[0][0]),
    .west_err      (part_err[0][0]),
    .west_fixed    (part_fixed[0][0]),
    .east_data     (part_data[1][0]),
    .east_hdr      (part_hdr[1][0]),
    .east_err      (part_err[1][0]),
    .east_fixed    (part_fixed[1][0]),
    .cell_valid    (egress_valid[0]),
    .error_cell    (egress_error[0]),
    .trim          (egress_trim[0]),
    .queue         (egress_queue[0]),
    .cell_out      (egress_cell[0]),
    .out_valid     (out0_valid),
    .out_data      (out0_data),
    .out_hdr       (out0_hdr),
    .out_trim      (out0_trim),
    .out_err       (out0_err),
    .ev_data_fixed (ev_data_fixed[0]),
    .ev_data_bad   (ev_data_bad[0])
  );

  tm_egress u_egress_1 (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .west_data     (part_data[0][1]),
    .west_hdr      (part_hdr[0][1]),
    .west_err      (part_err[0][1]),
    .west_fixed    (part_fixed[0][1]),
    .east_data     (part_data[1][1]),
    .east_hdr      (part_hdr[1][1]),
    .east_err      (part_err[1][1]),
    .east_fixed    (part_fixed[1][1]),
    .cell_valid    (egress_valid[1]),
    .error_cell    (egress_error[1]),
    .trim          (egress_trim[1]),
    .queue         (egress_queue[1]),
    .cell_out      (egress_cell[1]),
    .out_valid     (out1_valid),
    .out_data      (out1_data),
    .out_hdr       (out1_hdr),
    .out_trim      (out1_trim),
    .out_err       (out1_err),
    .ev_data_fixed (ev_data_fixed[1]),
    .ev_data_bad   (ev_data_bad[1])
  );

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  // The read enables are the issue registers, gated by a cancel register.
  assign rd0_index = read_index[0];
  assign rd1_index = read_index[1];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      rd_en[b]   = (read_valid[0] & read_bank[0][b]) | (read_valid[1] & read_bank[1][b]);
      rd_port[b] = read_valid[1] & read_bank[1][b];
    end
    for (int p = 0; p < 2; p++) begin
      rd_cand_valid[p]  = request[p];
      rd_cand_bank[p]   = request_bank[p];
      rd_issue_valid[p] = read_valid[p];
      rd_issue_bank[p]  = read_bank_number[p];
      rd_issue_queue[p] = read_queue[p];
    end
  end

endmodule
