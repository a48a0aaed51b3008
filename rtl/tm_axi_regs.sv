// ============================================================================
// tm_axi_regs.sv : AXI4-Lite slave, configuration and status registers
// ============================================================================

module tm_axi_regs
  import tm_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   core_rst_n,
  input  logic                                   clk_axi,
  input  logic                                   s_axi_aresetn,

  // AXI4-Lite slave
  input  logic                                   s_axi_awvalid,
  output logic                                   s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                            s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                   s_axi_wvalid,
  output logic                                   s_axi_wready,
  input  logic [31:0]                            s_axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                             s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                   s_axi_bvalid,
  input  logic                                   s_axi_bready,
  output logic [1:0]                             s_axi_bresp,
  input  logic                                   s_axi_arvalid,
  output logic                                   s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                            s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                   s_axi_rvalid,
  input  logic                                   s_axi_rready,
  output logic [31:0]                            s_axi_rdata,
  output logic [1:0]                             s_axi_rresp,

  // configuration
  output logic [DATA_QUEUES-1:0][3:0]            cfg_alpha,
  output logic [DATA_QUEUES-1:0]                 cfg_queue_enable,
  output logic [DATA_QUEUES-1:0][7:0]            cfg_quantum,
  output logic [1:0][7:0]                        cfg_credit_init,
  output logic                                   credit_load,

  // error injection
  output logic [3:0]                             inject_data,
  input  logic                                   inject_data_used,
  output logic [1:0]                             inject_link,
  input  logic                                   inject_link_used,

  // status
  input  logic [COUNT_BITS-1:0]                  free_cells,
  input  logic [QUEUES-1:0]                      queue_disabled,
  input  logic [QUEUES-1:0][COUNT_BITS-1:0]      queue_depth,

  // events
  input  logic [3:0]                             ev_drop,
  input  logic [1:0]                             ev_trim,
  input  logic                                   ev_collision,
  input  logic [1:0]                             ev_data_fixed,
  input  logic [1:0]                             ev_data_bad,
  input  logic [1:0]                             ev_link_fixed,
  input  logic [1:0]                             ev_link_bad,
  input  logic                                   ev_walker_link_fixed,
  input  logic                                   ev_walker_link_bad
);

  // ---------------------------------------------------------------- register map
  localparam logic [9:0]  WORD_ID                = 10'h000;
  localparam logic [9:0]  WORD_QUEUE_ENABLE      = 10'h001;
  localparam logic [9:0]  WORD_CREDIT_INIT       = 10'h002;
  localparam logic [9:0]  WORD_ALPHA_LO          = 10'h004;
  localparam logic [9:0]  WORD_ALPHA_HI          = 10'h005;
  localparam logic [9:0]  WORD_QUANTUM_0         = 10'h008;
  localparam logic [9:0]  WORD_QUANTUM_1         = 10'h009;
  localparam logic [9:0]  WORD_QUANTUM_2         = 10'h00A;
  localparam logic [9:0]  WORD_QUANTUM_3         = 10'h00B;
  localparam logic [9:0]  WORD_ECC_INJECT        = 10'h00C;
  localparam logic [9:0]  WORD_FREE_CELLS        = 10'h010;
  localparam logic [9:0]  WORD_DROP_CELLS        = 10'h011;
  localparam logic [9:0]  WORD_TRIM_PKTS         = 10'h012;
  localparam logic [9:0]  WORD_ECC_CORRECTED     = 10'h013;
  localparam logic [9:0]  WORD_ECC_UNCORRECTABLE = 10'h014;
  localparam logic [9:0]  WORD_COLLISIONS        = 10'h015;
  localparam logic [9:0]  WORD_QUEUE_DISABLED    = 10'h016;
  localparam logic [9:0]  WORD_QUEUE_DEPTH       = 10'h020;

  localparam logic [31:0] ID_VALUE               = 32'h544D_0001;

  // ---------------------------------------------------------------- address decode
  function automatic logic is_config(input logic [9:0] word);
    return (word <= WORD_CREDIT_INIT)
        || (word == WORD_ALPHA_LO)
        || (word == WORD_ALPHA_HI)
        || ((word >= WORD_QUANTUM_0) && (word <= WORD_QUANTUM_3));
  endfunction

  function automatic logic is_core(input logic [9:0] word);
    return (word == WORD_ECC_INJECT)
        || ((word >= WORD_FREE_CELLS) && (word <= WORD_QUEUE_DISABLED))
        || ((word >= WORD_QUEUE_DEPTH) && (word < WORD_QUEUE_DEPTH + 10'(QUEUES)));
  endfunction

  logic [9:0] write_word;
  logic [9:0] read_word;
  logic       write_core;
  logic       read_core;
  logic       write_mapped;
  logic       read_mapped;

  assign write_word = s_axi_awaddr[11:2];
  assign read_word = s_axi_araddr[11:2];
  assign write_core = is_core(write_word);
  assign read_core = is_core(read_word);
  assign write_mapped = is_config(write_word) | write_core;
  assign read_mapped = is_config(read_word) | read_core;

  // A core-domain access looks at the reset port, not at core_rst_n. A write
  // answered OKAY at this edge reaches the core registers one clk edge later,
  // when core_rst_n holds the value that rst_n has now.
  logic write_refused;
  logic read_refused;

  assign write_refused = ~write_mapped | (write_core & ~rst_n);
  assign read_refused = ~read_mapped | (read_core & ~rst_n);

  // ---------------------------------------------------------------- write channel
  // AWREADY and WREADY are one register, raised a cycle after both channels
  // are valid, so that no path runs from an input port to an output port.
  logic write_ready_q;
  logic bvalid_q;
  logic bresp_error_q;
  logic write_accept;

  assign write_accept = write_ready_q & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge clk_axi) begin
    if (!s_axi_aresetn) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_error_q <= 1'b0;
    end else begin
      write_ready_q <= ~write_ready_q & s_axi_awvalid & s_axi_wvalid & (~bvalid_q | s_axi_bready);
      if (write_accept) begin
        bvalid_q <= 1'b1;
        bresp_error_q <= write_refused;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_ready_q;
  assign s_axi_wready = write_ready_q;
  assign s_axi_bvalid = bvalid_q;
  // OKAY or SLVERR
  assign s_axi_bresp = {bresp_error_q, 1'b0};

  // ---------------------------------------------------------------- configuration registers
  logic [DATA_QUEUES-1:0]      queue_enable_q;
  logic [1:0][7:0]             credit_init_q;
  logic [DATA_QUEUES-1:0][3:0] alpha_q;
  logic [DATA_QUEUES-1:0][7:0] quantum_q;

  always_ff @(posedge clk_axi) begin
    if (!s_axi_aresetn) begin
      queue_enable_q <= 16'hFFFF;
      credit_init_q <= 16'h2020;
      alpha_q <= 64'h3333_3333_3333_3333;
      quantum_q <= 128'h1010_1010_1010_1010_1010_1010_1010_1010;
    end else if (write_accept) begin
      case (write_word)
        WORD_QUEUE_ENABLE: queue_enable_q <= s_axi_wdata[15:0];
        WORD_CREDIT_INIT:  credit_init_q <= s_axi_wdata[15:0];
        WORD_ALPHA_LO:     alpha_q[7:0] <= s_axi_wdata;
        WORD_ALPHA_HI:     alpha_q[15:8] <= s_axi_wdata;
        WORD_QUANTUM_0:    quantum_q[3:0] <= s_axi_wdata;
        WORD_QUANTUM_1:    quantum_q[7:4] <= s_axi_wdata;
        WORD_QUANTUM_2:    quantum_q[11:8] <= s_axi_wdata;
        WORD_QUANTUM_3:    quantum_q[15:12] <= s_axi_wdata;
        default: begin
        end
      endcase
    end
  end

  assign cfg_queue_enable = queue_enable_q;
  assign cfg_credit_init = credit_init_q;
  assign cfg_alpha = alpha_q;
  assign cfg_quantum = quantum_q;

  // ---------------------------------------------------------------- writes into the core domain
  // Each pulse lasts one clk_axi cycle, two clk cycles. The clk side acts on
  // its first cycle only, found by comparing with its own copy.
  logic       inject_write_q;
  logic       credit_write_q;
  logic [5:0] inject_value_q;
  logic       axi_reset_q;

  always_ff @(posedge clk_axi) begin
    if (!s_axi_aresetn) begin
      inject_write_q <= 1'b0;
      credit_write_q <= 1'b0;
    end else begin
      inject_write_q <= write_accept & ~write_refused & (write_word == WORD_ECC_INJECT);
      credit_write_q <= write_accept & (write_word == WORD_CREDIT_INIT);
    end
  end

  always_ff @(posedge clk_axi) begin
    if (write_accept) begin
      inject_value_q <= s_axi_wdata[5:0];
    end
  end

  always_ff @(posedge clk_axi) begin
    axi_reset_q <= ~s_axi_aresetn;
  end

  logic inject_write_seen_q;
  logic credit_write_seen_q;
  logic inject_write;

  always_ff @(posedge clk) begin
    inject_write_seen_q <= inject_write_q;
    credit_write_seen_q <= credit_write_q;
  end

  assign inject_write = inject_write_q & ~inject_write_seen_q;

  // Both resets together reload the credit counters from the defaults, which
  // the configuration registers hold while axi_reset_q is set.
  assign credit_load = (credit_write_q & ~credit_write_seen_q) | (~core_rst_n & axi_reset_q);

  // ---------------------------------------------------------------- error injection
  logic [5:0] ecc_inject_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ecc_inject_q <= 6'b000000;
    end else if (inject_write) begin
      ecc_inject_q <= inject_value_q;
    end else begin
      if (inject_data_used) begin
        ecc_inject_q[1:0] <= 2'b00;
        ecc_inject_q[5:4] <= 2'b00;
      end
      if (inject_link_used) begin
        ecc_inject_q[3:2] <= 2'b00;
      end
    end
  end

  assign inject_data = {ecc_inject_q[5:4], ecc_inject_q[1:0]};
  assign inject_link = ecc_inject_q[3:2];

  // ---------------------------------------------------------------- event counts
  // Events are registered first because the units that raise them lie far
  // from this block.
  logic [3:0] drop_step_q;
  logic [1:0] trim_step_q;
  logic [2:0] corrected_step_q;
  logic [2:0] uncorrectable_step_q;
  logic       collision_step_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_step_q <= 4'd0;
      trim_step_q <= 2'd0;
      corrected_step_q <= 3'd0;
      uncorrectable_step_q <= 3'd0;
      collision_step_q <= 1'b0;
    end else begin
      drop_step_q <= ev_drop;
      trim_step_q <= 2'($countones(ev_trim));
      corrected_step_q <= 3'($countones({ev_data_fixed, ev_link_fixed, ev_walker_link_fixed}));
      uncorrectable_step_q <= 3'($countones({ev_data_bad, ev_link_bad, ev_walker_link_bad}));
      collision_step_q <= ev_collision;
    end
  end

  // ---------------------------------------------------------------- counters
  logic [31:0] drop_cells_q;
  logic [31:0] trim_pkts_q;
  logic [31:0] ecc_corrected_q;
  logic [31:0] ecc_uncorrectable_q;
  logic [31:0] collisions_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_cells_q <= 32'd0;
      trim_pkts_q <= 32'd0;
      ecc_corrected_q <= 32'd0;
      ecc_uncorrectable_q <= 32'd0;
      collisions_q <= 32'd0;
    end else begin
      drop_cells_q <= drop_cells_q + 32'(drop_step_q);
      trim_pkts_q <= trim_pkts_q + 32'(trim_step_q);
      ecc_corrected_q <= ecc_corrected_q + 32'(corrected_step_q);
      ecc_uncorrectable_q <= ecc_uncorrectable_q + 32'(uncorrectable_step_q);
      collisions_q <= collisions_q + 32'(collision_step_q);
    end
  end

  // ---------------------------------------------------------------- status copies
  logic [COUNT_BITS-1:0]             free_cells_q;
  logic [QUEUES-1:0]                 queue_disabled_q;
  logic [QUEUES-1:0][COUNT_BITS-1:0] queue_depth_q;

  // Each copy resets to the value of a slice just out of a core reset, since a
  // read accepted at the first edge at which rst_n is sampled high, or at the
  // next clk edge, returns the copy while core_rst_n still holds it in reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      free_cells_q <= COUNT_BITS'(TOTAL_CELLS);
      queue_disabled_q <= '0;
      queue_depth_q <= '0;
    end else begin
      free_cells_q <= free_cells;
      queue_disabled_q <= queue_disabled;
      queue_depth_q <= queue_depth;
    end
  end

  // ---------------------------------------------------------------- read channel
  // ARREADY is registered for the same reason as AWREADY.
  logic                  read_ready_q;
  logic                  rvalid_q;
  logic                  rresp_error_q;
  logic [31:0]           rdata_q;
  logic                  read_accept;
  logic [31:0]           read_value;
  logic [COUNT_BITS-1:0] depth_value;

  assign read_accept = read_ready_q & s_axi_arvalid;
  always_comb begin
    depth_value = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (read_word == WORD_QUEUE_DEPTH + 10'(q)) begin
        depth_value = queue_depth_q[q];
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      WORD_ID:                read_value = ID_VALUE;
      WORD_QUEUE_ENABLE:      read_value = 32'(queue_enable_q);
      WORD_CREDIT_INIT:       read_value = 32'(credit_init_q);
      WORD_ALPHA_LO:          read_value = alpha_q[7:0];
      WORD_ALPHA_HI:          read_value = alpha_q[15:8];
      WORD_QUANTUM_0:         read_value = quantum_q[3:0];
      WORD_QUANTUM_1:         read_value = quantum_q[7:4];
      WORD_QUANTUM_2:         read_value = quantum_q[11:8];
      WORD_QUANTUM_3:         read_value = quantum_q[15:12];
      WORD_ECC_INJECT:        read_value = 32'(ecc_inject_q);
      WORD_FREE_CELLS:        read_value = 32'(free_cells_q);
      WORD_DROP_CELLS:        read_value = drop_cells_q;
      WORD_TRIM_PKTS:         read_value = trim_pkts_q;
      WORD_ECC_CORRECTED:     read_value = ecc_corrected_q;
      WORD_ECC_UNCORRECTABLE: read_value = ecc_uncorrectable_q;
      WORD_COLLISIONS:        read_value = collisions_q;
      WORD_QUEUE_DISABLED:    read_value = 32'(queue_disabled_q);
      default:                read_value = 32'(depth_value);
    endcase
  end

  always_ff @(posedge clk_axi) begin
    if (!s_axi_aresetn) begin
      read_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_error_q <= 1'b0;
    end else begin
      read_ready_q <= ~read_ready_q & s_axi_arvalid & (~rvalid_q | s_axi_rready);
      if (read_accept) begin
        rvalid_q <= 1'b1;
        rresp_error_q <= read_refused;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (read_accept) begin
      rdata_q <= read_refused ? 32'd0 : read_value;
    end
  end

  assign s_axi_arready = read_ready_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = {rresp_error_q, 1'b0};
  assign s_axi_rdata = rdata_q;

endmodule
