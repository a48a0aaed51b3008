// ============================================================================
// tm_axi_regs_unit_tb.sv : unit testbench of the register block
// ============================================================================

`timescale 1ps/1ps

module tm_axi_regs_unit_tb;
  import tm_pkg::*;

  // ---------------------------------------------------------------- register map
  localparam logic [11:0] ADDR_ID                = 12'h000;
  localparam logic [11:0] ADDR_QUEUE_ENABLE      = 12'h004;
  localparam logic [11:0] ADDR_CREDIT_INIT       = 12'h008;
  localparam logic [11:0] ADDR_ALPHA_LO          = 12'h010;
  localparam logic [11:0] ADDR_ALPHA_HI          = 12'h014;
  localparam logic [11:0] ADDR_QUANTUM_0         = 12'h020;
  localparam logic [11:0] ADDR_ECC_INJECT        = 12'h030;
  localparam logic [11:0] ADDR_FREE_CELLS        = 12'h040;
  localparam logic [11:0] ADDR_DROP_CELLS        = 12'h044;
  localparam logic [11:0] ADDR_TRIM_PKTS         = 12'h048;
  localparam logic [11:0] ADDR_ECC_CORRECTED     = 12'h04C;
  localparam logic [11:0] ADDR_ECC_UNCORRECTABLE = 12'h050;
  localparam logic [11:0] ADDR_COLLISIONS        = 12'h054;
  localparam logic [11:0] ADDR_QUEUE_DISABLED    = 12'h058;
  localparam logic [11:0] ADDR_QUEUE_DEPTH       = 12'h080;

  localparam logic [11:0] UNMAPPED [11]          = '{12'h00C, 12'h018, 12'h01C, 12'h034, 12'h03C, 12'h05C,
                                                      12'h07C, 12'h0C8, 12'h100, 12'h800, 12'hFFC};

  localparam logic [1:0]  OKAY                   = 2'b00;
  localparam logic [1:0]  SLVERR                 = 2'b10;

  // ---------------------------------------------------------------- clocks
  // The gate is modelled as the top builds it: axi_phase registered on clk
  // and latched while clk is low.
  logic clk;
  logic axi_phase;
  logic axi_enable;
  logic gate_open;
  logic clk_axi;

  initial begin
    clk = 1'b0;
    axi_phase = 1'b0;
    gate_open = 1'b0;
    forever begin
      #625;
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    axi_phase <= ~axi_phase;
    axi_enable <= axi_phase;
  end

  always @(negedge clk) begin
    gate_open <= axi_enable;
  end

  assign clk_axi = clk & gate_open;

  // ---------------------------------------------------------------- design under test
  logic                              rst_n;
  logic                              core_rst_n;
  logic                              s_axi_aresetn;
  logic                              s_axi_awvalid;
  logic                              s_axi_awready;
  logic [11:0]                       s_axi_awaddr;
  logic                              s_axi_wvalid;
  logic                              s_axi_wready;
  logic [31:0]                       s_axi_wdata;
  logic [3:0]                        s_axi_wstrb;
  logic                              s_axi_bvalid;
  logic                              s_axi_bready;
  logic [1:0]                        s_axi_bresp;
  logic                              s_axi_arvalid;
  logic                              s_axi_arready;
  logic [11:0]                       s_axi_araddr;
  logic                              s_axi_rvalid;
  logic                              s_axi_rready;
  logic [31:0]                       s_axi_rdata;
  logic [1:0]                        s_axi_rresp;
  logic [DATA_QUEUES-1:0][3:0]       cfg_alpha;
  logic [DATA_QUEUES-1:0]            cfg_queue_enable;
  logic [DATA_QUEUES-1:0][7:0]       cfg_quantum;
  logic [1:0][7:0]                   cfg_credit_init;
  logic                              credit_load;
  logic [3:0]                        inject_data;
  logic                              inject_data_used;
  logic [1:0]                        inject_link;
  logic                              inject_link_used;
  logic [COUNT_BITS-1:0]             free_cells;
  logic [QUEUES-1:0]                 queue_disabled;
  logic [QUEUES-1:0][COUNT_BITS-1:0] queue_depth;
  logic [3:0]                        ev_drop;
  logic [1:0]                        ev_trim;
  logic                              ev_collision;
  logic [1:0]                        ev_data_fixed;
  logic [1:0]                        ev_data_bad;
  logic [1:0]                        ev_link_fixed;
  logic [1:0]                        ev_link_bad;
  logic                              ev_walker_link_fixed;
  logic                              ev_walker_link_bad;

  always @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  tm_axi_regs dut (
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

  // ---------------------------------------------------------------- checking
  int checks;
  int errors;

  task automatic check(input logic condition, input string what);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  task automatic check_value(input logic [31:0] actual, input logic [31:0] expected, input string what);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("FAIL at %0t ps: %s is 0x%08h, expected 0x%08h", $time, what, actual, expected);
    end
  endtask

  // ---------------------------------------------------------------- steps
  // Stimulus changes at the falling edge of clk. axi_step ends at the falling
  // edge just after the next clk_axi edge.
  task automatic clk_step();
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic axi_step();
    @(posedge clk_axi);
    @(negedge clk);
  endtask

  task automatic axi_steps(input int count);
    for (int i = 0; i < count; i++) begin
      axi_step();
    end
  endtask

  // ---------------------------------------------------------------- monitors
  // AXI reset as seen at the last clk_axi edge
  logic axi_in_reset;
  int   credit_load_cycles;
  int   both_reset_cycles;

  always @(posedge clk_axi) begin
    axi_in_reset <= ~s_axi_aresetn;
  end

  always @(negedge clk) begin
    if (axi_in_reset === 1'b1) begin
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "ready low in AXI reset");
      check(!s_axi_bvalid && !s_axi_rvalid, "valid low in AXI reset");
      check_value(32'(cfg_queue_enable), 32'h0000_FFFF, "QUEUE_ENABLE output in AXI reset");
      check_value(32'(cfg_credit_init), 32'h0000_2020, "CREDIT_INIT output in AXI reset");
    end
    if ((axi_in_reset === 1'b1) && (core_rst_n === 1'b0)) begin
      both_reset_cycles++;
      check(credit_load === 1'b1, "credit_load in every cycle of both resets");
      check_value(32'(cfg_credit_init), 32'h0000_2020, "credits loaded from the default");
    end
    if (credit_load === 1'b1) begin
      credit_load_cycles++;
    end
    check(s_axi_awready === s_axi_wready, "AWREADY and WREADY together");
  end

  // ---------------------------------------------------------------- AXI4-Lite transfers
  task automatic write_request(input logic [11:0] address, input logic [31:0] data);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
  endtask

  task automatic read_request(input logic [11:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
  endtask

  // Steps to the cycle after the acceptance edge and checks that B rose there.
  task automatic write_accepted();
    int waited;
    waited = 0;
    while (!s_axi_awready) begin
      axi_step();
      waited++;
      if (waited > 8) begin
        check(1'b0, "write accepted within 8 edges");
        return;
      end
    end
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    check(s_axi_bvalid, "BVALID at the acceptance edge");
    check(!s_axi_awready, "AWREADY drops after acceptance");
  endtask

  task automatic read_accepted();
    int waited;
    waited = 0;
    while (!s_axi_arready) begin
      axi_step();
      waited++;
      if (waited > 8) begin
        check(1'b0, "read accepted within 8 edges");
        return;
      end
    end
    axi_step();
    s_axi_arvalid = 1'b0;
    check(s_axi_rvalid, "RVALID at the acceptance edge");
    check(!s_axi_arready, "ARREADY drops after acceptance");
  endtask

  // A write and a read whose ready signals are both high now
  task automatic both_accepted();
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    check(s_axi_bvalid && s_axi_rvalid, "BVALID and RVALID at one acceptance edge");
  endtask

  task automatic write_response(input logic [1:0] expected, input string what);
    check_value(32'(s_axi_bresp), 32'(expected), {what, " BRESP"});
    s_axi_bready = 1'b1;
    axi_step();
    s_axi_bready = 1'b0;
    check(!s_axi_bvalid, {what, " BVALID drops after BREADY"});
  endtask

  task automatic read_response(input logic [31:0] expected_data, input logic [1:0] expected, input string what);
    check_value(32'(s_axi_rresp), 32'(expected), {what, " RRESP"});
    check_value(s_axi_rdata, expected_data, {what, " RDATA"});
    s_axi_rready = 1'b1;
    axi_step();
    s_axi_rready = 1'b0;
    check(!s_axi_rvalid, {what, " RVALID drops after RREADY"});
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    write_request(address, data);
    write_accepted();
    write_response(expected, $sformatf("write 0x%03h", address));
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    read_request(address);
    read_accepted();
    read_response(expected_data, expected, $sformatf("read 0x%03h", address));
  endtask

  // ---------------------------------------------------------------- event model
  int drop_total;
  int trim_total;
  int corrected_total;
  int uncorrectable_total;
  int collision_total;

  task automatic events_idle();
    ev_drop = 4'd0;
    ev_trim = 2'b00;
    ev_collision = 1'b0;
    ev_data_fixed = 2'b00;
    ev_data_bad = 2'b00;
    ev_link_fixed = 2'b00;
    ev_link_bad = 2'b00;
    ev_walker_link_fixed = 1'b0;
    ev_walker_link_bad = 1'b0;
  endtask

  // One clk cycle of events, counted by the model when the core runs.
  task automatic events_cycle(input logic [3:0] drop, input logic [1:0] trim, input logic [4:0] fixed, input logic [4:0] bad, input logic collision);
    ev_drop = drop;
    ev_trim = trim;
    ev_collision = collision;
    ev_data_fixed = fixed[1:0];
    ev_link_fixed = fixed[3:2];
    ev_walker_link_fixed = fixed[4];
    ev_data_bad = bad[1:0];
    ev_link_bad = bad[3:2];
    ev_walker_link_bad = bad[4];
    if (core_rst_n && rst_n) begin
      drop_total += int'(drop);
      trim_total += $countones(trim);
      corrected_total += $countones(fixed);
      uncorrectable_total += $countones(bad);
      collision_total += int'(collision);
    end
    clk_step();
    events_idle();
  endtask

  task automatic check_counters(input string what);
    // two clk cycles from an event to its counter
    clk_step();
    clk_step();
    axi_read(ADDR_DROP_CELLS, 32'(drop_total), OKAY);
    axi_read(ADDR_TRIM_PKTS, 32'(trim_total), OKAY);
    axi_read(ADDR_ECC_CORRECTED, 32'(corrected_total), OKAY);
    axi_read(ADDR_ECC_UNCORRECTABLE, 32'(uncorrectable_total), OKAY);
    axi_read(ADDR_COLLISIONS, 32'(collision_total), OKAY);
    $display("counters %s: drop %0d trim %0d corrected %0d uncorrectable %0d collisions %0d", what, drop_total, trim_total, corrected_total, uncorrectable_total, collision_total);
  endtask

  // ---------------------------------------------------------------- status inputs
  task automatic set_status(input int seed);
    free_cells = 12'(2048 - seed);
    queue_disabled = 18'(32'h2_A5A5 ^ seed);
    for (int q = 0; q < QUEUES; q++) begin
      queue_depth[q] = 12'(32'h100 + 7 * q + seed);
    end
  endtask

  task automatic check_defaults(input string what);
    $display("defaults %s", what);
    axi_read(ADDR_ID, 32'h544D_0001, OKAY);
    axi_read(ADDR_QUEUE_ENABLE, 32'h0000_FFFF, OKAY);
    axi_read(ADDR_CREDIT_INIT, 32'h0000_2020, OKAY);
    axi_read(ADDR_ALPHA_LO, 32'h3333_3333, OKAY);
    axi_read(ADDR_ALPHA_HI, 32'h3333_3333, OKAY);
    for (int k = 0; k < 4; k++) begin
      axi_read(ADDR_QUANTUM_0 + 12'(4 * k), 32'h1010_1010, OKAY);
    end
    check_value(32'(cfg_queue_enable), 32'h0000_FFFF, "cfg_queue_enable default");
    check_value(32'(cfg_credit_init), 32'h0000_2020, "cfg_credit_init default");
    for (int q = 0; q < DATA_QUEUES; q++) begin
      check_value(32'(cfg_alpha[q]), 32'h3, $sformatf("cfg_alpha[%0d] default", q));
      check_value(32'(cfg_quantum[q]), 32'h10, $sformatf("cfg_quantum[%0d] default", q));
    end
  endtask

  // ---------------------------------------------------------------- test sequence
  int loads_before;

  initial begin
    checks = 0;
    errors = 0;
    credit_load_cycles = 0;
    both_reset_cycles = 0;
    drop_total = 0;
    trim_total = 0;
    corrected_total = 0;
    uncorrectable_total = 0;
    collision_total = 0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = 12'h000;
    s_axi_araddr = 12'h000;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'hF;
    inject_data_used = 1'b0;
    inject_link_used = 1'b0;
    events_idle();
    set_status(0);

    // ---------------------------------------------------------- both resets
    axi_steps(10);
    check(both_reset_cycles >= 16, "both resets seen by the monitor");
    s_axi_aresetn = 1'b1;
    axi_step();
    clk_step();
    check(!credit_load, "credit_load ends with the AXI reset");
    loads_before = credit_load_cycles;
    axi_steps(3);
    check(credit_load_cycles == loads_before, "no credit_load in core reset alone");
    rst_n = 1'b1;
    axi_steps(2);

    // ---------------------------------------------------------- reset defaults
    check_defaults("after both resets");
    axi_read(ADDR_ECC_INJECT, 32'h0, OKAY);
    check_value(32'(inject_data), 32'h0, "inject_data after reset");
    check_value(32'(inject_link), 32'h0, "inject_link after reset");
    axi_read(ADDR_DROP_CELLS, 32'h0, OKAY);
    axi_read(ADDR_TRIM_PKTS, 32'h0, OKAY);
    axi_read(ADDR_ECC_CORRECTED, 32'h0, OKAY);
    axi_read(ADDR_ECC_UNCORRECTABLE, 32'h0, OKAY);
    axi_read(ADDR_COLLISIONS, 32'h0, OKAY);

    // ---------------------------------------------------------- status registers
    set_status(5);
    clk_step();
    axi_read(ADDR_FREE_CELLS, 32'(2048 - 5), OKAY);
    axi_read(ADDR_QUEUE_DISABLED, 32'(18'(32'h2_A5A5 ^ 5)), OKAY);
    for (int q = 0; q < QUEUES; q++) begin
      axi_read(ADDR_QUEUE_DEPTH + 12'(4 * q), 32'(32'h100 + 7 * q + 5), OKAY);
    end

    // ---------------------------------------------------------- configuration write and read
    $display("configuration registers");
    loads_before = credit_load_cycles;
    axi_write(ADDR_QUEUE_ENABLE, 32'hDEAD_5A5A, OKAY);
    axi_read(ADDR_QUEUE_ENABLE, 32'h0000_5A5A, OKAY);
    check_value(32'(cfg_queue_enable), 32'h0000_5A5A, "cfg_queue_enable");
    axi_write(ADDR_ALPHA_LO, 32'h7654_3210, OKAY);
    axi_read(ADDR_ALPHA_LO, 32'h7654_3210, OKAY);

    // WSTRB is ignored: every write sets the whole register
    write_request(ADDR_ALPHA_HI, 32'hABCD_EF01);
    s_axi_wstrb = 4'b0001;
    write_accepted();
    write_response(OKAY, "ALPHA_HI with one strobe");
    axi_read(ADDR_ALPHA_HI, 32'hABCD_EF01, OKAY);
    axi_write(ADDR_ALPHA_HI, 32'h0123_4567, OKAY);
    axi_read(ADDR_ALPHA_HI, 32'h0123_4567, OKAY);
    for (int q = 0; q < 8; q++) begin
      check_value(32'(cfg_alpha[q]), 32'(q), $sformatf("cfg_alpha[%0d]", q));
      check_value(32'(cfg_alpha[8 + q]), 32'(7 - q), $sformatf("cfg_alpha[%0d]", 8 + q));
    end
    for (int k = 0; k < 4; k++) begin
      axi_write(ADDR_QUANTUM_0 + 12'(4 * k), 32'h0403_0201 + 32'h0404_0404 * k, OKAY);
    end
    for (int k = 0; k < 4; k++) begin
      axi_read(ADDR_QUANTUM_0 + 12'(4 * k), 32'h0403_0201 + 32'h0404_0404 * k, OKAY);
    end
    for (int q = 0; q < DATA_QUEUES; q++) begin
      check_value(32'(cfg_quantum[q]), 32'(q + 1), $sformatf("cfg_quantum[%0d]", q));
    end
    check(credit_load_cycles == loads_before, "no credit_load from other registers");

    // ---------------------------------------------------------- CREDIT_INIT and credit_load
    $display("credit load after CREDIT_INIT");
    loads_before = credit_load_cycles;
    write_request(ADDR_CREDIT_INIT, 32'hFFFF_0F11);
    check(!credit_load, "credit_load low before acceptance");
    write_accepted();
    check(credit_load, "credit_load in the clk cycle after acceptance");
    check_value(32'(cfg_credit_init), 32'h0000_0F11, "cfg_credit_init while credit_load");
    clk_step();
    check(!credit_load, "credit_load lasts one clk cycle");
    write_response(OKAY, "CREDIT_INIT");
    axi_steps(2);
    check_value(32'(credit_load_cycles - loads_before), 32'd1, "credit_load cycles per CREDIT_INIT write");
    axi_read(ADDR_CREDIT_INIT, 32'h0000_0F11, OKAY);
    check_value(32'(cfg_credit_init[0]), 32'h11, "port 0 credits");
    check_value(32'(cfg_credit_init[1]), 32'h0F, "port 1 credits");

    // ---------------------------------------------------------- ECC_INJECT
    $display("error injection");
    axi_write(ADDR_ECC_INJECT, 32'hFFFF_FFF9, OKAY);
    axi_read(ADDR_ECC_INJECT, 32'h0000_0039, OKAY);
    check_value(32'(inject_data), 32'hD, "inject_data with its lane");
    check_value(32'(inject_link), 32'h2, "inject_link");
    inject_data_used = 1'b1;
    clk_step();
    inject_data_used = 1'b0;
    check_value(32'(inject_data), 32'h0, "inject_data and its lane clear when used");
    check_value(32'(inject_link), 32'h2, "inject_link stays");
    axi_read(ADDR_ECC_INJECT, 32'h0000_0008, OKAY);
    inject_link_used = 1'b1;
    clk_step();
    inject_link_used = 1'b0;
    check_value(32'(inject_link), 32'h0, "inject_link clears when used");
    axi_read(ADDR_ECC_INJECT, 32'h0, OKAY);

    // a write meets a use on one edge: the write wins
    axi_write(ADDR_ECC_INJECT, 32'h0000_000A, OKAY);
    write_request(ADDR_ECC_INJECT, 32'h0000_0005);
    write_accepted();
    inject_data_used = 1'b1;
    inject_link_used = 1'b1;
    clk_step();
    inject_data_used = 1'b0;
    inject_link_used = 1'b0;
    check_value(32'(inject_data), 32'h1, "write wins over a use, data");
    check_value(32'(inject_link), 32'h1, "write wins over a use, link");
    write_response(OKAY, "ECC_INJECT");
    axi_write(ADDR_ECC_INJECT, 32'h0, OKAY);

    // ---------------------------------------------------------- read-only writes
    $display("read-only registers");
    axi_write(ADDR_ID, 32'hFFFF_FFFF, OKAY);
    axi_read(ADDR_ID, 32'h544D_0001, OKAY);
    axi_write(ADDR_FREE_CELLS, 32'h0000_0123, OKAY);
    axi_read(ADDR_FREE_CELLS, 32'(2048 - 5), OKAY);
    axi_write(ADDR_QUEUE_DISABLED, 32'hFFFF_FFFF, OKAY);
    axi_read(ADDR_QUEUE_DISABLED, 32'(18'(32'h2_A5A5 ^ 5)), OKAY);
    axi_write(ADDR_QUEUE_DEPTH + 12'd12, 32'hFFFF_FFFF, OKAY);
    axi_read(ADDR_QUEUE_DEPTH + 12'd12, 32'(32'h100 + 7 * 3 + 5), OKAY);
    axi_write(ADDR_DROP_CELLS, 32'h1234_5678, OKAY);
    axi_read(ADDR_DROP_CELLS, 32'h0, OKAY);

    // ---------------------------------------------------------- unmapped addresses
    $display("unmapped addresses");
    for (int i = 0; i < 11; i++) begin
      axi_write(UNMAPPED[i], 32'hFFFF_FFFF, SLVERR);
      axi_read(UNMAPPED[i], 32'h0, SLVERR);
    end
    check_value(32'(cfg_queue_enable), 32'h0000_5A5A, "configuration kept after unmapped writes");
    check_value(32'(cfg_credit_init), 32'h0000_0F11, "credits kept after unmapped writes");
    axi_read(ADDR_ECC_INJECT, 32'h0, OKAY);

    // ---------------------------------------------------------- same-edge write and read
    $display("write and read at one edge");
    write_request(ADDR_ALPHA_LO, 32'h1111_2222);
    read_request(ADDR_ALPHA_LO);
    axi_step();
    check(s_axi_awready && s_axi_arready, "write and read ready at one edge");
    both_accepted();
    read_response(32'h7654_3210, OKAY, "ALPHA_LO read beside its write");
    write_response(OKAY, "ALPHA_LO write beside a read");
    axi_read(ADDR_ALPHA_LO, 32'h1111_2222, OKAY);

    write_request(ADDR_ECC_INJECT, 32'h0000_0006);
    read_request(ADDR_ECC_INJECT);
    axi_step();
    check(s_axi_awready && s_axi_arready, "core write and read ready at one edge");
    both_accepted();
    read_response(32'h0, OKAY, "ECC_INJECT read beside its write");
    write_response(OKAY, "ECC_INJECT write beside a read");
    axi_read(ADDR_ECC_INJECT, 32'h6, OKAY);
    axi_write(ADDR_ECC_INJECT, 32'h0, OKAY);

    // ---------------------------------------------------------- responses held
    $display("responses held until ready");
    write_request(ADDR_QUEUE_ENABLE, 32'h0000_00FF);
    write_accepted();
    write_request(ADDR_QUEUE_ENABLE, 32'h0000_0F0F);
    for (int i = 0; i < 6; i++) begin
      check(s_axi_bvalid, "BVALID held");
      check_value(32'(s_axi_bresp), 32'(OKAY), "BRESP held");
      check(!s_axi_awready, "no write accepted while B waits");
      axi_step();
    end
    check_value(32'(cfg_queue_enable), 32'h0000_00FF, "second write waits");
    write_response(OKAY, "held write");
    write_accepted();
    write_response(OKAY, "write after a held response");
    axi_read(ADDR_QUEUE_ENABLE, 32'h0000_0F0F, OKAY);

    read_request(ADDR_FREE_CELLS);
    read_accepted();
    read_request(ADDR_ID);
    for (int i = 0; i < 6; i++) begin
      check(s_axi_rvalid, "RVALID held");
      check_value(s_axi_rdata, 32'(2048 - 5), "RDATA held");
      check(!s_axi_arready, "no read accepted while R waits");
      set_status(i + 9);
      axi_step();
    end
    read_response(32'(2048 - 5), OKAY, "held read");
    read_accepted();
    read_response(32'h544D_0001, OKAY, "read after a held response");
    set_status(5);

    // a held error response
    write_request(12'h0FC, 32'h0);
    write_accepted();
    axi_steps(3);
    check(s_axi_bvalid, "SLVERR held");
    write_response(SLVERR, "held SLVERR");

    // ---------------------------------------------------------- counters
    $display("counters");
    for (int i = 0; i < 10; i++) begin
      events_cycle(4'd15, 2'b11, 5'b11111, 5'b11111, 1'b1);
    end
    events_cycle(4'd7, 2'b01, 5'b10100, 5'b01011, 1'b0);
    events_cycle(4'd1, 2'b10, 5'b00011, 5'b10000, 1'b1);
    events_cycle(4'd0, 2'b00, 5'b00000, 5'b00000, 1'b0);
    events_cycle(4'd9, 2'b00, 5'b01000, 5'b00100, 1'b0);
    check_counters("several events per cycle");

    // Counters wrap: each is set close to the top and run across it.
    $display("counter wrap");
    clk_step();
    force dut.drop_cells_q = 32'hFFFF_FFF0;
    force dut.trim_pkts_q = 32'hFFFF_FFFE;
    force dut.ecc_corrected_q = 32'hFFFF_FFFC;
    force dut.ecc_uncorrectable_q = 32'hFFFF_FFFD;
    force dut.collisions_q = 32'hFFFF_FFFF;
    clk_step();
    release dut.drop_cells_q;
    release dut.trim_pkts_q;
    release dut.ecc_corrected_q;
    release dut.ecc_uncorrectable_q;
    release dut.collisions_q;
    drop_total = 32'hFFFF_FFF0;
    trim_total = 32'hFFFF_FFFE;
    corrected_total = 32'hFFFF_FFFC;
    uncorrectable_total = 32'hFFFF_FFFD;
    collision_total = 32'hFFFF_FFFF;
    for (int i = 0; i < 3; i++) begin
      events_cycle(4'd15, 2'b11, 5'b11111, 5'b11111, 1'b1);
    end
    check_counters("across the wrap");

    // ---------------------------------------------------------- core reset
    $display("core reset");
    events_cycle(4'd3, 2'b01, 5'b00001, 5'b00010, 1'b1);
    axi_write(ADDR_ECC_INJECT, 32'h0000_0005, OKAY);
    rst_n = 1'b0;
    for (int i = 0; i < 4; i++) begin
      events_cycle(4'd15, 2'b11, 5'b11111, 5'b11111, 1'b1);
    end
    loads_before = credit_load_cycles;
    axi_write(ADDR_ECC_INJECT, 32'h0000_000A, SLVERR);
    axi_read(ADDR_ECC_INJECT, 32'h0, SLVERR);
    axi_read(ADDR_DROP_CELLS, 32'h0, SLVERR);
    axi_read(ADDR_FREE_CELLS, 32'h0, SLVERR);
    axi_read(ADDR_QUEUE_DEPTH + 12'h044, 32'h0, SLVERR);
    axi_write(ADDR_COLLISIONS, 32'h0, SLVERR);
    axi_read(ADDR_ALPHA_LO, 32'h1111_2222, OKAY);
    axi_write(ADDR_QUANTUM_0, 32'h0505_0505, OKAY);
    check_value(32'(cfg_quantum[0]), 32'h05, "configuration written in core reset");
    axi_read(ADDR_QUEUE_ENABLE, 32'h0000_0F0F, OKAY);
    check(credit_load_cycles == loads_before, "no credit_load in core reset alone");
    check_value(32'(inject_data), 32'h0, "ECC_INJECT cleared by core reset");
    check_value(32'(inject_link), 32'h0, "link field cleared by core reset");
    check_value(32'(dut.drop_cells_q), 32'h0, "DROP_CELLS cleared by core reset");

    // CREDIT_INIT written in core reset still loads the counters
    write_request(ADDR_CREDIT_INIT, 32'h0000_1010);
    write_accepted();
    check(credit_load, "credit_load from a write in core reset");
    write_response(OKAY, "CREDIT_INIT in core reset");

    // An access at the first clk_axi edge that samples rst_n high is
    // answered and takes effect.
    write_request(ADDR_ECC_INJECT, 32'h0000_0009);
    axi_step();
    check(s_axi_awready, "write ready before the reset ends");
    clk_step();
    rst_n = 1'b1;
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    check(s_axi_bvalid, "write accepted at the first edge after core reset");
    write_response(OKAY, "first write after core reset");
    check_value(32'(inject_data), 32'h1, "first write after core reset takes effect");
    axi_read(ADDR_ECC_INJECT, 32'h9, OKAY);
    drop_total = 0;
    trim_total = 0;
    corrected_total = 0;
    uncorrectable_total = 0;
    collision_total = 0;
    check_counters("after core reset");

    // rst_n sampled low at the acceptance edge refuses the write
    write_request(ADDR_ECC_INJECT, 32'h0000_0002);
    axi_step();
    clk_step();
    rst_n = 1'b0;
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    write_response(SLVERR, "write at the first edge of core reset");
    axi_steps(8);
    rst_n = 1'b1;
    axi_steps(2);
    axi_read(ADDR_ECC_INJECT, 32'h0, OKAY);

    // the same two edges for a read
    read_request(ADDR_FREE_CELLS);
    axi_step();
    clk_step();
    rst_n = 1'b0;
    axi_step();
    s_axi_arvalid = 1'b0;
    read_response(32'h0, SLVERR, "read at the first edge of core reset");
    axi_steps(8);
    read_request(ADDR_FREE_CELLS);
    axi_step();
    clk_step();
    rst_n = 1'b1;
    axi_step();
    s_axi_arvalid = 1'b0;
    // At that edge the status copy still holds its reset value, the count of
    // a slice whose cells are all free (Table 3), not the input's value.
    read_response(32'(2048), OKAY, "read at the first edge after core reset");
    axi_read(ADDR_FREE_CELLS, 32'(2048 - 5), OKAY);
    axi_read(ADDR_QUEUE_ENABLE, 32'h0000_0F0F, OKAY);

    // ---------------------------------------------------------- AXI reset alone
    $display("AXI reset alone");
    axi_write(ADDR_CREDIT_INIT, 32'h0000_0808, OKAY);
    axi_write(ADDR_ECC_INJECT, 32'h0000_0004, OKAY);
    for (int i = 0; i < 3; i++) begin
      events_cycle(4'd2, 2'b01, 5'b00001, 5'b00001, 1'b0);
    end

    // reset arrives while a response waits
    write_request(ADDR_ALPHA_HI, 32'h0);
    write_accepted();
    loads_before = credit_load_cycles;
    s_axi_aresetn = 1'b0;
    axi_step();
    check(!s_axi_bvalid, "pending BVALID cleared by AXI reset");
    for (int i = 0; i < 10; i++) begin
      events_cycle(4'd15, 2'b10, 5'b01111, 5'b10101, 1'b1);
    end
    write_request(ADDR_QUEUE_ENABLE, 32'h0);
    read_request(ADDR_ID);
    axi_steps(3);
    check(!s_axi_bvalid && !s_axi_rvalid, "nothing accepted in AXI reset");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    check(credit_load_cycles == loads_before, "no credit_load in AXI reset alone");
    check_value(32'(inject_link), 32'h1, "ECC_INJECT kept in AXI reset");
    s_axi_aresetn = 1'b1;
    axi_step();

    // first access presented at the first edge after the reset ends
    write_request(ADDR_QUANTUM_0 + 12'h00C, 32'h2222_2222);
    write_accepted();
    write_response(OKAY, "first write after AXI reset");
    check_value(32'(cfg_quantum[15]), 32'h22, "first write after AXI reset takes effect");
    axi_write(ADDR_QUANTUM_0 + 12'h00C, 32'h1010_1010, OKAY);
    check_defaults("after AXI reset alone");
    axi_read(ADDR_ECC_INJECT, 32'h4, OKAY);
    check_counters("through an AXI reset");

    // ---------------------------------------------------------- both resets, staggered and together
    $display("both resets");
    axi_write(ADDR_CREDIT_INIT, 32'h0000_0404, OKAY);
    loads_before = credit_load_cycles;
    both_reset_cycles = 0;
    s_axi_aresetn = 1'b0;
    axi_steps(3);
    check(credit_load_cycles == loads_before, "no credit_load before the core reset");
    rst_n = 1'b0;
    axi_steps(6);
    rst_n = 1'b1;
    clk_step();
    clk_step();
    check(!credit_load, "credit_load ends with the core reset");
    check_value(32'(credit_load_cycles - loads_before), 32'(both_reset_cycles), "credit_load only in both resets");
    axi_steps(2);
    s_axi_aresetn = 1'b1;
    axi_steps(2);

    axi_write(ADDR_CREDIT_INIT, 32'h0000_0404, OKAY);
    loads_before = credit_load_cycles;
    both_reset_cycles = 0;
    clk_step();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    axi_steps(8);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    axi_steps(2);
    check(both_reset_cycles >= 14, "both resets together");
    check_value(32'(credit_load_cycles - loads_before), 32'(both_reset_cycles), "credit_load in every cycle of both resets");
    check_defaults("after both resets together");

    // ---------------------------------------------------------- end
    axi_steps(4);
    $display("%0d checks, %0d failed", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tm_axi_regs_unit_tb FAILED");
    end
    $display("tm_axi_regs_unit_tb PASSED");
    $finish;
  end

  initial begin
    #50_000_000;
    $fatal(1, "tm_axi_regs_unit_tb timed out");
  end

endmodule
