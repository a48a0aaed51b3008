// ============================================================================
// tm_slice.sv : traffic manager slice top level
// ============================================================================

module tm_slice
  import tm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       axi_phase,
  input  logic                       s_axi_aresetn,

  // ingress streams
  input  logic                       in0_valid,
  output logic                       in0_ready,
  input  logic [DATA_BITS-1:0]       in0_data,
  input  logic [HDR_BITS-1:0]        in0_hdr,
  input  logic                       in1_valid,
  output logic                       in1_ready,
  input  logic [DATA_BITS-1:0]       in1_data,
  input  logic [HDR_BITS-1:0]        in1_hdr,

  // egress streams
  output logic                       out0_valid,
  output logic [DATA_BITS-1:0]       out0_data,
  output logic [HDR_BITS-1:0]        out0_hdr,
  output logic                       out0_trim,
  output logic                       out0_err,
  input  logic                       out0_credit,
  output logic                       out1_valid,
  output logic [DATA_BITS-1:0]       out1_data,
  output logic [HDR_BITS-1:0]        out1_hdr,
  output logic                       out1_trim,
  output logic                       out1_err,
  input  logic                       out1_credit,

  // AXI4-Lite slave
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [11:0]                s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,

  // scan
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // ---------------------------------------------------------------- reset and AXI4-Lite clock
  // rst_n is synchronous at the port, so one register stage without a reset
  // of its own drives every unit and bank.
  logic core_rst_n;
  logic axi_enable;
  logic clk_axi;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    axi_enable <= axi_phase;
  end

  // The generated clock clk_axi is declared on u_axi_clock_gate/u_icg/GCLK.
  tm_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_axi)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[SCAN_TOP-1:0] = '0;

  // ---------------------------------------------------------------- configuration and status
  logic [DATA_QUEUES-1:0][3:0]           cfg_alpha;
  logic [DATA_QUEUES-1:0]                cfg_queue_enable;
  logic [DATA_QUEUES-1:0][7:0]           cfg_quantum;
  logic [1:0][7:0]                       cfg_credit_init;
  logic                                  credit_load;
  logic [3:0]                            inject_data;
  logic                                  inject_data_used;
  logic [1:0]                            inject_link;
  logic                                  inject_link_used;
  logic [COUNT_BITS-1:0]                 free_cells;
  logic [QUEUES-1:0]                     queue_disabled;
  logic [QUEUES-1:0][COUNT_BITS-1:0]     queue_depth;
  logic [3:0]                            ev_drop;
  logic [1:0]                            ev_trim;
  logic                                  ev_collision;
  logic [1:0]                            ev_data_fixed;
  logic [1:0]                            ev_data_bad;
  logic [1:0]                            ev_link_fixed;
  logic [1:0]                            ev_link_bad;
  logic                                  ev_walker_link_fixed;
  logic                                  ev_walker_link_bad;

  // ---------------------------------------------------------------- between the paths
  logic [1:0]                            rd_cand_valid;
  logic [1:0][BANK_BITS-1:0]             rd_cand_bank;
  logic [1:0]                            rd_issue_valid;
  logic [1:0][BANK_BITS-1:0]             rd_issue_bank;
  logic [1:0][QUEUE_BITS-1:0]            rd_issue_queue;
  logic [1:0]                            app_valid;
  logic [1:0]                            app_ready;
  logic [1:0][QUEUE_BITS-1:0]            app_queue;
  logic [1:0][LEN_BITS-1:0]              app_len;
  logic [1:0]                            app_trim;
  logic [1:0][CHAINS-1:0][PTR_BITS-1:0]  app_first;
  logic [1:0][CHAINS-1:0][PTR_BITS-1:0]  app_last;
  logic [1:0]                            bl_valid;
  logic [1:0]                            bl_ready;
  logic [1:0][PTR_BITS-1:0]              bl_from;
  logic [1:0][LINK_DATA_BITS-1:0]        bl_link;

  // ---------------------------------------------------------------- bank commands
  logic [1:0][DATA_BITS-1:0]             s0_data;
  logic [1:0][HDR_BITS-1:0]              s0_hdr;
  logic [3:0]                            s0_inject;
  logic [1:0][DATA_BITS-1:0]             s1_data;
  logic [1:0][HDR_BITS-1:0]              s1_hdr;
  logic [3:0]                            s1_inject;
  logic [INDEX_BITS-1:0]                 wr0_index;
  logic [INDEX_BITS-1:0]                 wr1_index;
  logic [NUM_BANKS-1:0]                  wr_en;
  logic [NUM_BANKS-1:0]                  wr_stream;
  logic [INDEX_BITS-1:0]                 rd0_index;
  logic [INDEX_BITS-1:0]                 rd1_index;
  logic [NUM_BANKS-1:0]                  rd_en;
  logic [NUM_BANKS-1:0]                  rd_port;
  logic [INDEX_BITS-1:0]                 wk0_index;
  logic [INDEX_BITS-1:0]                 wk1_index;
  logic [NUM_BANKS-1:0]                  wk_en;
  logic [NUM_BANKS-1:0]                  wk_sel;
  logic [INDEX_BITS-1:0]                 lw0_index;
  logic [LINK_BITS-1:0]                  lw0_data;
  logic [INDEX_BITS-1:0]                 lw1_index;
  logic [LINK_BITS-1:0]                  lw1_data;
  logic [NUM_BANKS-1:0][1:0]             lw_en;

  // ---------------------------------------------------------------- bank returns
  logic [NUM_BANKS-1:0]                  bank_rd_valid;
  logic [NUM_BANKS-1:0]                  bank_rd_port;
  logic [NUM_BANKS-1:0][DATA_BITS-1:0]   bank_rd_data;
  logic [NUM_BANKS-1:0][HDR_BITS-1:0]    bank_rd_hdr;
  logic [NUM_BANKS-1:0]                  bank_rd_err;
  logic [NUM_BANKS-1:0]                  bank_rd_fixed;
  logic [NUM_BANKS-1:0][LINK_BITS-1:0]   bank_lk_data;
  logic [NUM_BANKS-1:0][3:0]             bank_free_valid;
  logic [NUM_BANKS-1:0][23:0]            bank_free_index;
  logic [NUM_BANKS-1:0]                  bank_lw_done;

  // ---------------------------------------------------------------- write path
  tm_write_path u_write_path (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .in0_valid        (in0_valid),
    .in0_ready        (in0_ready),
    .in0_data         (in0_data),
    .in0_hdr          (in0_hdr),
    .in1_valid        (in1_valid),
    .in1_ready        (in1_ready),
    .in1_data         (in1_data),
    .in1_hdr          (in1_hdr),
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
    .s0_data          (s0_data),
    .s0_hdr           (s0_hdr),
    .s0_inject        (s0_inject),
    .s1_data          (s1_data),
    .s1_hdr           (s1_hdr),
    .s1_inject        (s1_inject),
    .wr0_index        (wr0_index),
    .wr1_index        (wr1_index),
    .wr_en            (wr_en),
    .wr_stream        (wr_stream),
    .wk0_index        (wk0_index),
    .wk1_index        (wk1_index),
    .wk_en            (wk_en),
    .wk_sel           (wk_sel),
    .bank_free_valid  (bank_free_valid),
    .bank_free_index  (bank_free_index),
    .bank_lk_data     (bank_lk_data),
    .free_cells       (free_cells),
    .ev_drop          (ev_drop),
    .ev_trim          (ev_trim),
    .ev_link_fixed    (ev_walker_link_fixed),
    .ev_link_bad      (ev_walker_link_bad)
  );

  // ---------------------------------------------------------------- read path
  tm_read_path u_read_path (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .out0_valid       (out0_valid),
    .out0_data        (out0_data),
    .out0_hdr         (out0_hdr),
    .out0_trim        (out0_trim),
    .out0_err         (out0_err),
    .out0_credit      (out0_credit),
    .out1_valid       (out1_valid),
    .out1_data        (out1_data),
    .out1_hdr         (out1_hdr),
    .out1_trim        (out1_trim),
    .out1_err         (out1_err),
    .out1_credit      (out1_credit),
    .cfg_quantum      (cfg_quantum),
    .cfg_credit_init  (cfg_credit_init),
    .credit_load      (credit_load),
    .inject_link      (inject_link),
    .inject_link_used (inject_link_used),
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
    .rd_cand_valid    (rd_cand_valid),
    .rd_cand_bank     (rd_cand_bank),
    .rd_issue_valid   (rd_issue_valid),
    .rd_issue_bank    (rd_issue_bank),
    .rd_issue_queue   (rd_issue_queue),
    .queue_disabled   (queue_disabled),
    .rd0_index        (rd0_index),
    .rd1_index        (rd1_index),
    .rd_en            (rd_en),
    .rd_port          (rd_port),
    .lw0_index        (lw0_index),
    .lw1_index        (lw1_index),
    .lw0_data         (lw0_data),
    .lw1_data         (lw1_data),
    .lw_en            (lw_en),
    .bank_lk_data     (bank_lk_data),
    .bank_lw_done     (bank_lw_done),
    .bank_rd_valid    (bank_rd_valid),
    .bank_rd_port     (bank_rd_port),
    .bank_rd_data     (bank_rd_data),
    .bank_rd_hdr      (bank_rd_hdr),
    .bank_rd_err      (bank_rd_err),
    .bank_rd_fixed    (bank_rd_fixed),
    .queue_depth      (queue_depth),
    .ev_collision     (ev_collision),
    .ev_data_fixed    (ev_data_fixed),
    .ev_data_bad      (ev_data_bad),
    .ev_link_fixed    (ev_link_fixed),
    .ev_link_bad      (ev_link_bad)
  );

  // ---------------------------------------------------------------- registers
  tm_axi_regs u_axi_regs (
    .clk                  (clk),
    .rst_n                (rst_n),
    .core_rst_n           (core_rst_n),
    .clk_axi              (clk_axi),
    .s_axi_aresetn        (s_axi_aresetn),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .cfg_alpha            (cfg_alpha),
    .cfg_queue_enable     (cfg_queue_enable),
    .cfg_quantum          (cfg_quantum),
    .cfg_credit_init      (cfg_credit_init),
    .credit_load          (credit_load),
    .inject_data          (inject_data),
    .inject_data_used     (inject_data_used),
    .inject_link          (inject_link),
    .inject_link_used     (inject_link_used),
    .free_cells           (free_cells),
    .queue_disabled       (queue_disabled),
    .queue_depth          (queue_depth),
    .ev_drop              (ev_drop),
    .ev_trim              (ev_trim),
    .ev_collision         (ev_collision),
    .ev_data_fixed        (ev_data_fixed),
    .ev_data_bad          (ev_data_bad),
    .ev_link_fixed        (ev_link_fixed),
    .ev_link_bad          (ev_link_bad),
    .ev_walker_link_fixed (ev_walker_link_fixed),
    .ev_walker_link_bad   (ev_walker_link_bad)
  );

  // ---------------------------------------------------------------- banks
  // Written out one by one so that the instances are named u_bank_0 to
  // u_bank_7 exactly, as a generate loop would put its label in front.
  tm_bank u_bank_0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .s0_data     (s0_data[0]),
    .s0_hdr      (s0_hdr[0]),
    .s0_inject   (s0_inject),
    .s1_data     (s1_data[0]),
    .s1_hdr      (s1_hdr[0]),
    .s1_inject   (s1_inject),
    .wr0_index   (wr0_index),
    .wr1_index   (wr1_index),
    .wr_en       (wr_en[0]),
    .wr_stream   (wr_stream[0]),
    .rd0_index   (rd0_index),
    .rd1_index   (rd1_index),
    .rd_en       (rd_en[0]),
    .rd_port     (rd_port[0]),
    .wk0_index   (wk0_index),
    .wk1_index   (wk1_index),
    .wk_en       (wk_en[0]),
    .wk_sel      (wk_sel[0]),
    .lw0_index   (lw0_index),
    .lw0_data    (lw0_data),
    .lw1_index   (lw1_index),
    .lw1_data    (lw1_data),
    .lw_en       (lw_en[0]),
    .rd_valid    (bank_rd_valid[0]),
    .rd_port_out (bank_rd_port[0]),
    .rd_data     (bank_rd_data[0]),
    .rd_hdr      (bank_rd_hdr[0]),
    .rd_err      (bank_rd_err[0]),
    .rd_fixed    (bank_rd_fixed[0]),
    .lk_data     (bank_lk_data[0]),
    .free_valid  (bank_free_valid[0]),
    .free_index  (bank_free_index[0]),
    .lw_done     (bank_lw_done[0])
  );

  tm_bank u_bank_1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .s0_data     (s0_data[0]),
    .s0_hdr      (s0_hdr[0]),
    .s0_inject   (s0_inject),
    .s1_data     (s1_data[0]),
    .s1_hdr      (s1_hdr[0]),
    .s1_inject   (s1_inject),
    .wr0_index   (wr0_index),
    .wr1_index   (wr1_index),
    .wr_en       (wr_en[1]),
    .wr_stream   (wr_stream[1]),
    .rd0_index   (rd0_index),
    .rd1_index   (rd1_index),
    .rd_en       (rd_en[1]),
    .rd_port     (rd_port[1]),
    .wk0_index   (wk0_index),
    .wk1_index   (wk1_index),
    .wk_en       (wk_en[1]),
    .wk_sel      (wk_sel[1]),
    .lw0_index   (lw0_index),
    .lw0_data    (lw0_data),
    .lw1_index   (lw1_index),
    .lw1_data    (lw1_data),
    .lw_en       (lw_en[1]),
    .rd_valid    (bank_rd_valid[1]),
    .rd_port_out (bank_rd_port[1]),
    .rd_data     (bank_rd_data[1]),
    .rd_hdr      (bank_rd_hdr[1]),
    .rd_err      (bank_rd_err[1]),
    .rd_fixed    (bank_rd_fixed[1]),
    .lk_data     (bank_lk_data[1]),
    .free_valid  (bank_free_valid[1]),
    .free_index  (bank_free_index[1]),
    .lw_done     (bank_lw_done[1])
  );

  tm_bank u_bank_2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .s0_data     (s0_data[0]),
    .s0_hdr      (s0_hdr[0]),
    .s0_inject   (s0_inject),
    .s1_data     (s1_data[0]),
    .s1_hdr      (s1_hdr[0]),
    .s1_inject   (s1_inject),
    .wr0_index   (wr0_index),
    .wr1_index   (wr1_index),
    .wr_en       (wr_en[2]),
    .wr_stream   (wr_stream[2]),
    .rd0_index   (rd0_index),
    .rd1_index   (rd1_index),
    .rd_en       (rd_en[2]),
    .rd_port     (rd_port[2]),
    .wk0_index   (wk0_index),
    .wk1_index   (wk1_index),
    .wk_en       (wk_en[2]),
    .wk_sel      (wk_sel[2]),
    .lw0_index   (lw0_index),
    .lw0_data    (lw0_data),
    .lw1_index   (lw1_index),
    .lw1_data    (lw1_data),
    .lw_en       (lw_en[2]),
    .rd_valid    (bank_rd_valid[2]),
    .rd_port_out (bank_rd_port[2]),
    .rd_data     (bank_rd_data[2]),
    .rd_hdr      (bank_rd_hdr[2]),
    .rd_err      (bank_rd_err[2]),
    .rd_fixed    (bank_rd_fixed[2]),
    .lk_data     (bank_lk_data[2]),
    .free_valid  (bank_free_valid[2]),
    .free_index  (bank_free_index[2]),
    .lw_done     (bank_lw_done[2])
  );

  tm_bank u_bank_3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .s0_data     (s0_data[0]),
    .s0_hdr      (s0_hdr[0]),
    .s0_inject   (s0_inject),
    .s1_data     (s1_data[0]),
    .s1_hdr      (s1_hdr[0]),
    .s1_inject   (s1_inject),
    .wr0_index   (wr0_index),
    .wr1_index   (wr1_index),
    .wr_en       (wr_en[3]),
    .wr_stream   (wr_stream[3]),
    .rd0_index   (rd0_index),
    .rd1_index   (rd1_index),
    .rd_en       (rd_en[3]),
    .rd_port     (rd_port[3]),
    .wk0_index   (wk0_index),
    .wk1_index   (wk1_index),
    .wk_en       (wk_en[3]),
    .wk_sel      (wk_sel[3]),
    .lw0_index   (lw0_index),
    .lw0_data    (lw0_data),
    .lw1_index   (lw1_index),
    .lw1_data    (lw1_data),
    .lw_en       (lw_en[3]),
    .rd_valid    (bank_rd_valid[3]),
    .rd_port_out (bank_rd_port[3]),
    .rd_data     (bank_rd_data[3]),
    .rd_hdr      (bank_rd_hdr[3]),
    .rd_err      (bank_rd_err[3]),
    .rd_fixed    (bank_rd_fixed[3]),
    .lk_data     (bank_lk_data[3]),
    .free_valid  (bank_free_valid[3]),
    .free_index  (bank_free_index[3]),
    .lw_done     (bank_lw_done[3])
  );

  tm_bank u_bank_4 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .s0_data     (s0_data[0]),
    .s0_hdr      (s0_hdr[0]),
    .s0_inject   (s0_inject),
    .s1_data     (s1_data[0]),
    .s1_hdr      (s1_hdr[0]),
    .s1_inject   (s1_inject),
    .wr0_index   (wr0_index),
    .wr1_index   (wr1_index),
    .wr_en       (wr_en[4]),
    .wr_stream   (wr_stream[4]),
    .rd0_index   (rd0_index),
    .rd1_index   (rd1_index),
    .rd_en       (rd_en[4]),
    .rd_port     (rd_port[4]),
    .wk0_index   (wk0_index),
    .wk1_index   (wk1_index),
    .wk_en       (wk_en[4]),
    .wk_sel      (wk_sel[4]),
    .lw0_index   (lw0_index),
    .lw0_data    (lw0_data),
    .lw1_index   (lw1_index),
    .lw1_data    (lw1_data),
    .lw_en       (lw_en[4]),
    .rd_valid    (bank_rd_valid[4]),
    .rd_port_out (bank_rd_port[4]),
    .rd_data     (bank_rd_data[4]),
    .rd_hdr      (bank_rd_hdr[4]),
    .rd_err      (bank_rd_err[4]),
    .rd_fixed    (bank_rd_fixed[4]),
    .lk_data     (bank_lk_data[4]),
    .free_valid  (bank_free_valid[4]),
    .free_index  (bank_free_index[4]),
    .lw_done     (bank_lw_done[4])
  );

  tm_bank u_bank_5 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .s0_data     (s0_data[0]),
    .s0_hdr      (s0_hdr[0]),
    .s0_inject   (s0_inject),
    .s1_data     (s1_data[0]),
    .s1_hdr      (s1_hdr[0]),
    .s1_inject   (s1_inject),
    .wr0_index   (wr0_index),
    .wr1_index   (wr1_index),
    .wr_en       (wr_en[5]),
    .wr_stream   (wr_stream[5]),
    .rd0_index   (rd0_index),
    .rd1_index   (rd1_index),
    .rd_en       (rd_en[5]),
    .rd_port     (rd_port[5]),
    .wk0_index   (wk0_index),
    .wk1_index   (wk1_index),
    .wk_en       (wk_en[5]),
    .wk_sel      (wk_sel[5]),
    .lw0_index   (lw0_index),
    .lw0_data    (lw0_data),
    .lw1_index   (lw1_index),
    .lw1_data    (lw1_data),
    .lw_en       (lw_en[5]),
    .rd_valid    (bank_rd_valid[5]),
    .rd_port_out (bank_rd_port[5]),
    .rd_data     (bank_rd_data[5]),
    .rd_hdr      (bank_rd_hdr[5]),
    .rd_err      (bank_rd_err[5]),
    .rd_fixed    (bank_rd_fixed[5]),
    .lk_data     (bank_lk_data[5]),
    .free_valid  (bank_free_valid[5]),
    .free_index  (bank_free_index[5]),
    .lw_done     (bank_lw_done[5])
  );

`ifdef TM_NUM_BANKS
  // A build that sets the bank count makes the banks past the sixth in a
  // loop, whose instances carry the label g_bank.
  for (genvar b = 6; b < NUM_BANKS; b++) begin : g_bank
    tm_bank u_bank (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .scan_in     (scan_in[SCAN_TOP + SCAN_PER_BANK * b +: SCAN_PER_BANK]),
      .scan_out    (scan_out[SCAN_TOP + SCAN_PER_BANK * b +: SCAN_PER_BANK]),
      .s0_data     (s0_data[1]),
      .s0_hdr      (s0_hdr[1]),
      .s0_inject   (s0_inject),
      .s1_data     (s1_data[1]),
      .s1_hdr      (s1_hdr[1]),
      .s1_inject   (s1_inject),
      .wr0_index   (wr0_index),
      .wr1_index   (wr1_index),
      .wr_en       (wr_en[b]),
      .wr_stream   (wr_stream[b]),
      .rd0_index   (rd0_index),
      .rd1_index   (rd1_index),
      .rd_en       (rd_en[b]),
      .rd_port     (rd_port[b]),
      .wk0_index   (wk0_index),
      .wk1_index   (wk1_index),
      .wk_en       (wk_en[b]),
      .wk_sel      (wk_sel[b]),
      .lw0_index   (lw0_index),
      .lw0_data    (lw0_data),
      .lw1_index   (lw1_index),
      .lw1_data    (lw1_data),
      .lw_en       (lw_en[b]),
      .rd_valid    (bank_rd_valid[b]),
      .rd_port_out (bank_rd_port[b]),
      .rd_data     (bank_rd_data[b]),
      .rd_hdr      (bank_rd_hdr[b]),
      .rd_err      (bank_rd_err[b]),
      .rd_fixed    (bank_rd_fixed[b]),
      .lk_data     (bank_lk_data[b]),
      .free_valid  (bank_free_valid[b]),
      .free_index  (bank_free_index[b]),
      .lw_done     (bank_lw_done[b])
    );
  end
`else
  tm_bank u_bank_6 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28]),
    .s0_data     (s0_data[1]),
    .s0_hdr      (s0_hdr[1]),
    .s0_inject   (s0_inject),
    .s1_data     (s1_data[1]),
    .s1_hdr      (s1_hdr[1]),
    .s1_inject   (s1_inject),
    .wr0_index   (wr0_index),
    .wr1_index   (wr1_index),
    .wr_en       (wr_en[6]),
    .wr_stream   (wr_stream[6]),
    .rd0_index   (rd0_index),
    .rd1_index   (rd1_index),
    .rd_en       (rd_en[6]),
    .rd_port     (rd_port[6]),
    .wk0_index   (wk0_index),
    .wk1_index   (wk1_index),
    .wk_en       (wk_en[6]),
    .wk_sel      (wk_sel[6]),
    .lw0_index   (lw0_index),
    .lw0_data    (lw0_data),
    .lw1_index   (lw1_index),
    .lw1_data    (lw1_data),
    .lw_en       (lw_en[6]),
    .rd_valid    (bank_rd_valid[6]),
    .rd_port_out (bank_rd_port[6]),
    .rd_data     (bank_rd_data[6]),
    .rd_hdr      (bank_rd_hdr[6]),
    .rd_err      (bank_rd_err[6]),
    .rd_fixed    (bank_rd_fixed[6]),
    .lk_data     (bank_lk_data[6]),
    .free_valid  (bank_free_valid[6]),
    .free_index  (bank_free_index[6]),
    .lw_done     (bank_lw_done[6])
  );

  tm_bank u_bank_7 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[35:32]),
    .scan_out    (scan_out[35:32]),
    .s0_data     (s0_data[1]),
    .s0_hdr      (s0_hdr[1]),
    .s0_inject   (s0_inject),
    .s1_data     (s1_data[1]),
    .s1_hdr      (s1_hdr[1]),
    .s1_inject   (s1_inject),
    .wr0_index   (wr0_index),
    .wr1_index   (wr1_index),
    .wr_en       (wr_en[7]),
    .wr_stream   (wr_stream[7]),
    .rd0_index   (rd0_index),
    .rd1_index   (rd1_index),
    .rd_en       (rd_en[7]),
    .rd_port     (rd_port[7]),
    .wk0_index   (wk0_index),
    .wk1_index   (wk1_index),
    .wk_en       (wk_en[7]),
    .wk_sel      (wk_sel[7]),
    .lw0_index   (lw0_index),
    .lw0_data    (lw0_data),
    .lw1_index   (lw1_index),
    .lw1_data    (lw1_data),
    .lw_en       (lw_en[7]),
    .rd_valid    (bank_rd_valid[7]),
    .rd_port_out (bank_rd_port[7]),
    .rd_data     (bank_rd_data[7]),
    .rd_hdr      (bank_rd_hdr[7]),
    .rd_err      (bank_rd_err[7]),
    .rd_fixed    (bank_rd_fixed[7]),
    .lk_data     (bank_lk_data[7]),
    .free_valid  (bank_free_valid[7]),
    .free_index  (bank_free_index[7]),
    .lw_done     (bank_lw_done[7])
  );
`endif

endmodule
