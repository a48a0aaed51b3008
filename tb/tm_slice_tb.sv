// ============================================================================
// tm_slice_tb.sv : self-checking top-level testbench of tm_slice
// ============================================================================

`timescale 1ns/1ps

module tm_slice_tb;

  import tm_pkg::*;
  import tm_model_pkg::*;
  import tm_slice_tb_pkg::*;

  localparam int TOTAL = TOTAL_CELLS;

  // ==========================================================================
  // Clock, phase and pins
  // ==========================================================================

  real  period_ns = 1.25;
  logic clk       = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  logic                   rst_n         = 1'b0;
  logic                   s_axi_aresetn = 1'b0;
  logic                   axi_phase     = 1'b0;

  logic [1:0]             in_valid      = '0;
  logic [1:0][511:0]      in_data       = '0;
  logic [1:0][23:0]       in_hdr        = '0;
  wire  [1:0]             in_ready;

  wire  [1:0]             out_valid;
  wire  [1:0][511:0]      out_data;
  wire  [1:0][23:0]       out_hdr;
  wire  [1:0]             out_trim;
  wire  [1:0]             out_err;
  logic [1:0]             out_credit    = '0;

  logic                   s_axi_awvalid = 1'b0;
  wire                    s_axi_awready;
  logic [11:0]            s_axi_awaddr  = '0;
  logic                   s_axi_wvalid  = 1'b0;
  wire                    s_axi_wready;
  logic [31:0]            s_axi_wdata   = '0;
  logic [3:0]             s_axi_wstrb   = 4'hF;
  wire                    s_axi_bvalid;
  logic                   s_axi_bready  = 1'b1;
  wire  [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid = 1'b0;
  wire                    s_axi_arready;
  logic [11:0]            s_axi_araddr  = '0;
  wire                    s_axi_rvalid;
  logic                   s_axi_rready  = 1'b1;
  wire  [31:0]            s_axi_rdata;
  wire  [1:0]             s_axi_rresp;

  logic                   scan_en       = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in       = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  tm_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_phase     (axi_phase),
    .s_axi_aresetn (s_axi_aresetn),
    .in0_valid     (in_valid[0]),
    .in0_ready     (in_ready[0]),
    .in0_data      (in_data[0]),
    .in0_hdr       (in_hdr[0]),
    .in1_valid     (in_valid[1]),
    .in1_ready     (in_ready[1]),
    .in1_data      (in_data[1]),
    .in1_hdr       (in_hdr[1]),
    .out0_valid    (out_valid[0]),
    .out0_data     (out_data[0]),
    .out0_hdr      (out_hdr[0]),
    .out0_trim     (out_trim[0]),
    .out0_err      (out_err[0]),
    .out0_credit   (out_credit[0]),
    .out1_valid    (out_valid[1]),
    .out1_data     (out_data[1]),
    .out1_hdr      (out_hdr[1]),
    .out1_trim     (out_trim[1]),
    .out1_err      (out_err[1]),
    .out1_credit   (out_credit[1]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  tm_reference_model model     = new();
  stream_source      source_0  = new();
  stream_source      source_1  = new();
  editor_model       editor_0  = new(0);
  editor_model       editor_1  = new(1);
  axi_master         axi       = new();
  traffic_generator  generator = new(model, source_0, source_1);

  string       test_name          = "";
  longint      cycle              = 0;
  longint      cycle_limit        = 20000;
  bit          finished           = 1'b0;

  // requests from the test, applied by the driver
  bit          rst_request        = 1'b0;
  bit          aresetn_request    = 1'b0;

  // edge history
  bit          phase_sampled      = 1'b0;
  bit          phase_before       = 1'b0;
  bit          axi_edge_last      = 1'b0;
  longint      master_cycle       = 0;
  bit          master_core_low    = 1'b1;
  bit          core_low_1         = 1'b1;
  bit          core_low_2         = 1'b1;
  bit          axi_low_last       = 1'b1;
  bit          axi_checked        = 1'b0;
  longint      aresetn_high_edge  = -1;
  longint      rst_high_edge      = -1;

  // activity
  longint      cells_in           = 0;
  longint      cells_out          = 0;
  longint      port_cells [2]     = '{0, 0};
  longint      last_activity      = 0;

  // inN_ready over a measured window
  bit          ready_window       = 1'b0;
  longint      ready_cycles       = 0;
  longint      ready_high [2]     = '{0, 0};
  int          ready_low_run [2]  = '{0, 0};
  int          ready_longest [2]  = '{0, 0};
  longint      ready_low_end [2]  = '{0, 0};
  longint      ready_first_low [2] = '{-1, -1};

  // egress cells kept for checks of their flags and header
  typedef struct {
    int           port;
    logic [23:0]  header;
    bit           trim;
    bit           error;
    bit           zero_data;
    logic [511:0] data;
    longint       cycle;
  } egress_cell_t;

  bit           egress_capture    = 1'b0;
  egress_cell_t egress_log [$];

  // ==========================================================================
  // AXI4-Lite master clock
  // ==========================================================================

  // The master runs on its own 400 MHz clock, made here from clk and the
  // bench's own axi_phase drive. It rises at the clk edges at which
  // axi_phase was high one cycle earlier, which are the edges of clk_axi.
  logic        axi_clk            = 1'b0;
  logic [40:0] axi_outputs_last   = '0;

  wire  [40:0] axi_outputs        = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                                     s_axi_rvalid, s_axi_rresp, s_axi_rdata};

  // ==========================================================================
  // Monitor: every check at the rising edge of clk, with the values of the
  // cycle that ends there
  // ==========================================================================

  task automatic sample_edge();
    bit axi_edge;
    bit core_low_now;

    now = cycle;
    axi_edge = phase_sampled;
    phase_sampled = axi_phase;
    core_low_now = !rst_n;

    if (cycle >= 2) begin
      // ingress
      for (int stream = 0; stream < 2; stream++) begin
        require(!$isunknown(in_ready[stream]), $sformatf("in%0d_ready unknown", stream));
        if (core_low_1 || core_low_2) begin
          require(in_ready[stream] !== 1'b1,
                  $sformatf("in%0d_ready high during a core reset or in the first cycle after it", stream));
        end else if (in_valid[stream] && in_ready[stream] === 1'b1) begin
          model.accept(stream, in_data[stream], in_hdr[stream]);
          if (stream == 0) begin
            source_0.accepted();
          end else begin
            source_1.accepted();
          end
          cells_in++;
          last_activity = cycle;
        end
      end
    end

    if (cycle >= 3) begin
      // egress
      for (int port = 0; port < 2; port++) begin
        require(!$isunknown(out_valid[port]), $sformatf("out%0d_valid unknown", port));
        if (core_low_2) begin
          require(out_valid[port] !== 1'b1, $sformatf("out%0d_valid high during a core reset", port));
        end else if (out_valid[port] === 1'b1) begin
          require(!$isunknown({out_trim[port], out_err[port], out_hdr[port]}),
                  $sformatf("out%0d flags or header unknown", port));
          if (port == 0) begin
            editor_0.receive();
          end else begin
            editor_1.receive();
          end
          if (egress_capture) begin
            egress_log.push_back('{port, out_hdr[port], out_trim[port], out_err[port], out_data[port] == '0,
                                   out_data[port], cycle});
          end
          model.deliver(port, out_data[port], out_hdr[port], out_trim[port], out_err[port]);
          cells_out++;
          port_cells[port]++;
          last_activity = cycle;
        end
      end
    end

    if (ready_window) begin
      ready_cycles++;
      for (int stream = 0; stream < 2; stream++) begin
        if (in_ready[stream] === 1'b1) begin
          ready_high[stream]++;
          ready_low_run[stream] = 0;
        end else begin
          if (ready_first_low[stream] < 0) begin
            ready_first_low[stream] = cycle;
          end
          ready_low_run[stream]++;
          if (ready_low_run[stream] > ready_longest[stream]) begin
            ready_longest[stream] = ready_low_run[stream];
            ready_low_end[stream] = cycle;
          end
        end
      end
    end

    // credits take effect after the cells of the same cycle
    if (out_credit[0]) begin
      editor_0.credit_seen();
    end
    if (out_credit[1]) begin
      editor_1.credit_seen();
    end

    // a core reset discards everything accepted before it
    if (core_low_1 && cycle >= 2) begin
      model.flush();
    end

    axi_edge_last = axi_edge;

    if (core_low_1 && !core_low_now) begin
      rst_high_edge = cycle;
    end
    core_low_2 = core_low_1;
    core_low_1 = core_low_now;

    // watchdog
    if (cycle >= cycle_limit && !finished) begin
      report_error($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      finish_run();
    end

    // The master's process runs after this one at the same edge, so it sees
    // the slave's outputs from before the edge and the cells counted at it.
    master_cycle = cycle;
    master_core_low = core_low_now;
    axi_clk = axi_edge;
    cycle++;
  endtask

  always @(posedge clk) begin
    sample_edge();
  end

  // ==========================================================================
  // AXI4-Lite master, on its own clock
  // ==========================================================================

  always @(posedge axi_clk) begin
    if (axi_checked && axi_low_last) begin
      require({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} === 5'b00000,
              "AXI4-Lite ready or valid high during s_axi_aresetn");
    end
    if (axi_checked && !axi_low_last) begin
      require(!$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}),
              "AXI4-Lite ready or valid unknown");
    end
    if (axi_checked) begin
      axi.sample(s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                 s_axi_rresp, s_axi_rdata, master_cycle);
      if (axi.read_accepted != null) begin
        axi.read_accepted.cells_in = cells_in;
        axi.read_accepted.cells_out = cells_out;
        axi.read_accepted.port_out = port_cells;
      end
      if (axi.write_accepted != null) begin
        if (axi.write_accepted.address == REG_CREDIT_INIT) begin
          editor_0.ledger.load(int'(axi.write_accepted.data[7:0]));
          editor_1.ledger.load(int'(axi.write_accepted.data[15:8]));
        end
      end
    end

    // both resets at one edge reload the credits from the default
    if (!s_axi_aresetn && master_core_low) begin
      editor_0.ledger.load(CREDIT_DEFAULT);
      editor_1.ledger.load(CREDIT_DEFAULT);
    end
    if (axi_low_last && s_axi_aresetn) begin
      aresetn_high_edge = master_cycle;
    end
    axi_low_last = !s_axi_aresetn;
    if (!s_axi_aresetn) begin
      axi_checked = 1'b1;
    end

    // The master presents nothing while its own reset holds the slave.
    s_axi_aresetn <= aresetn_request;
    if (axi_checked && s_axi_aresetn === 1'b1) begin
      axi.drive();
    end
    s_axi_awvalid <= axi.awvalid;
    s_axi_awaddr <= axi.awaddr;
    s_axi_wvalid <= axi.wvalid;
    s_axi_wdata <= axi.wdata;
    s_axi_bready <= axi.bready;
    s_axi_arvalid <= axi.arvalid;
    s_axi_araddr <= axi.araddr;
    s_axi_rready <= axi.rready;
  end

  // ==========================================================================
  // Driver: inputs change at the falling edge of clk
  // ==========================================================================

  always @(negedge clk) begin
    logic [511:0] cell_data;
    logic [23:0]  cell_header;
    bit           valid;
    bit           credit;

    axi_phase <= ~axi_phase;
    rst_n <= rst_request;

    valid = source_0.drive(cell_data, cell_header);
    in_valid[0] <= valid;
    in_data[0] <= cell_data;
    in_hdr[0] <= cell_header;
    valid = source_1.drive(cell_data, cell_header);
    in_valid[1] <= valid;
    in_data[1] <= cell_data;
    in_hdr[1] <= cell_header;

    credit = editor_0.step();
    out_credit[0] <= credit;
    credit = editor_1.step();
    out_credit[1] <= credit;

    // The AXI4-Lite outputs change only at edges of clk_axi, which must
    // be edges of the master's clock.
    if (cycle >= 4 && axi_outputs !== axi_outputs_last) begin
      require(axi_clk === 1'b1, "AXI4-Lite outputs changed at a clk edge at which the master's clock did not rise");
    end
    axi_outputs_last = axi_outputs;
  end

  // traffic top-up, between the edges
  always @(posedge clk) begin
    #(period_ns * 0.3);
    generator.step();
  end

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns * 0.25);
    end
  endtask

  task automatic finish_run();
    finished = 1'b1;
    $display("cycles %0d, cells in %0d, cells out %0d", cycle, cells_in, cells_out);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      $fatal(1, "run %s failed", test_name);
    end
  endtask

  task automatic access(axi_request request);
    if (request.write) begin
      axi.write_queue.push_back(request);
    end else begin
      axi.read_queue.push_back(request);
    end
    while (!request.done) begin
      tick();
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    axi_request request;
    request = new(1'b1, address, value);
    access(request);
    require(request.response == RESP_OKAY,
            $sformatf("write of %08h to %03h answered %02b", value, address, request.response));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    axi_request request;
    request = new(1'b0, address, '0);
    access(request);
    require(request.response == RESP_OKAY, $sformatf("read of %03h answered %02b", address, request.response));
    value = request.read_data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    require(value == expected, $sformatf("register %03h reads %08h, expected %08h", address, value, expected));
  endtask

  task automatic expect_response(bit write, logic [11:0] address, logic [31:0] value, logic [1:0] response);
    axi_request request;
    request = new(write, address, value);
    access(request);
    require(request.response == response,
            $sformatf("%s of %03h answered %02b, expected %02b", write ? "write" : "read", address,
                      request.response, response));
  endtask

  task automatic load_credits(int port_0, int port_1);
    int waited;
    waited = 0;
    while (!(editor_0.idle() && editor_1.idle()) && waited < 200) begin
      tick();
      waited++;
    end
    require(editor_0.idle() && editor_1.idle(), "bench loads credits with cells outstanding");
    write_register(REG_CREDIT_INIT, {16'h0, 8'(port_1), 8'(port_0)});
  endtask

  task automatic send(int stream, int queue, int length, expect_t expectation);
    tm_packet packet;
    packet = model.create(queue, length, expectation);
    if (stream == 0) begin
      source_0.push(packet, 0, 0);
    end else begin
      source_1.push(packet, 0, 0);
    end
  endtask

  task automatic wait_sources(int limit);
    int waited;
    waited = 0;
    while ((source_0.cells() > 0 || source_1.cells() > 0) && waited < limit) begin
      tick();
      waited++;
    end
    require(waited < limit, "sources did not empty");
  endtask

  task automatic run_traffic(int cycles);
    generator.on = 1'b1;
    tick(cycles);
    generator.on = 1'b0;
  endtask

  // wait until every packet that must arrive has arrived, the ports are
  // quiet and every cell is free again
  task automatic drain(int limit);
    int          waited;
    logic [31:0] free;
    generator.on = 1'b0;
    wait_sources(limit);
    waited = 0;
    free = 0;
    while (waited < limit) begin
      if (model.waiting_intact() == 0 && cycle - last_activity >= 48) begin
        read_register(REG_FREE_CELLS, free);
        if (int'(free) == TOTAL - model.stuck_cells) begin
          break;
        end
      end
      tick();
      waited++;
    end
    require(waited < limit, $sformatf("buffer did not drain, %0d packets still due, %0d cells free",
                                      model.waiting_intact(), free));
  endtask

  task automatic wait_delivered(int limit);
    int waited;
    waited = 0;
    while ((source_0.cells() > 0 || source_1.cells() > 0 || model.waiting_intact() > 0) && waited < limit) begin
      tick();
      waited++;
    end
    require(waited < limit, "packet not delivered in time");
    tick(4);
  endtask

  task automatic read_depths(output int depth [QUEUES], output int sum);
    logic [31:0] value;
    sum = 0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      read_register(REG_QUEUE_DEPTH + 12'(4 * queue), value);
      depth[queue] = int'(value[11:0]);
      sum += depth[queue];
    end
  endtask

  // end of every run: counters against the scoreboard, buffer empty
  task automatic account(bit allow_loss);
    logic [31:0] drops;
    logic [31:0] trims;
    logic [31:0] value;
    int          depth [QUEUES];
    int          sum;
    longint      edges;

    read_register(REG_DROP_CELLS, drops);
    read_register(REG_TRIM_PKTS, trims);
    model.account(drops, trims, allow_loss);
    expect_register(REG_ECC_CORRECTED, model.expected_corrected);
    expect_register(REG_ECC_UNCORRECTABLE, model.expected_uncorrectable);
    expect_register(REG_QUEUE_DISABLED, (model.disabled_queue >= 0) ? (32'h1 << model.disabled_queue) : 32'h0);
    expect_register(REG_FREE_CELLS, TOTAL - model.stuck_cells);
    read_depths(depth, sum);
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (queue != model.disabled_queue) begin
        require(depth[queue] == 0, $sformatf("QUEUE_DEPTH_%0d is %0d after the drain", queue, depth[queue]));
      end
    end
    require(editor_0.ledger.outstanding == 0 && editor_1.ledger.outstanding == 0, "credits missing at the end");

    // idle banks keep their clock gates closed
    edges = tm_sram_model_pkg::clock_edges;
    tick(32);
    require(tm_sram_model_pkg::clock_edges == edges,
            $sformatf("memory clocks ran %0d edges in 32 idle cycles", tm_sram_model_pkg::clock_edges - edges));
  endtask

  task automatic start_run();
    rst_request = 1'b0;
    aresetn_request = 1'b0;
    tick(20);
    rst_request = 1'b1;
    aresetn_request = 1'b1;
    tick(8);
    while (aresetn_high_edge < 0) begin
      tick();
    end
    tick(4);
  endtask

  task automatic core_reset();
    rst_request = 1'b0;
    tick(16);
    rst_request = 1'b1;
    tick(8);
  endtask

  // until a port has sent nothing for 48 cycles
  task automatic wait_port_quiet(int port, int limit);
    longint last;
    int     quiet;
    int     waited;
    last = port_cells[port];
    quiet = 0;
    waited = 0;
    while (quiet < 48 && waited < limit) begin
      tick();
      waited++;
      quiet = (port_cells[port] == last) ? quiet + 1 : 0;
      last = port_cells[port];
    end
    require(quiet >= 48, $sformatf("port %0d still sending after %0d cycles", port, limit));
  endtask

  task automatic open_ready_window();
    ready_cycles = 0;
    ready_high = '{0, 0};
    ready_low_run = '{0, 0};
    ready_longest = '{0, 0};
    ready_first_low = '{-1, -1};
    ready_window = 1'b1;
  endtask

  // inN_ready is held high at two cells per cycle: never low for more than
  // four cycles running, and high in 97% of the window
  task automatic close_ready_window(string name);
    ready_window = 1'b0;
    for (int stream = 0; stream < 2; stream++) begin
      $display("%s: in%0d_ready high in %0d of %0d cycles (%0.1f%%), longest low run %0d cycles%s", name, stream,
               ready_high[stream], ready_cycles, 100.0 * real'(ready_high[stream]) / real'(ready_cycles),
               ready_longest[stream],
               (ready_longest[stream] > 0) ? $sformatf(" up to cycle %0d", ready_low_end[stream]) : "");
      require(ready_longest[stream] <= 4,
              $sformatf("%s: in%0d_ready low for %0d cycles running", name, stream, ready_longest[stream]));
      require(ready_high[stream] * 100 >= 97 * ready_cycles,
              $sformatf("%s: in%0d_ready high in only %0d of %0d cycles", name, stream, ready_high[stream],
                        ready_cycles));
    end
  endtask

  // inN_ready high in every cycle of the window
  task automatic close_ready_held(string name);
    ready_window = 1'b0;
    for (int stream = 0; stream < 2; stream++) begin
      $display("%s: in%0d_ready high in %0d of %0d cycles%s", name, stream, ready_high[stream], ready_cycles,
               (ready_first_low[stream] >= 0) ? $sformatf(", first low at cycle %0d", ready_first_low[stream]) : "");
      require(ready_high[stream] == ready_cycles,
              $sformatf("%s: in%0d_ready low in %0d of %0d cycles, first at cycle %0d", name, stream,
                        ready_cycles - ready_high[stream], ready_cycles, ready_first_low[stream]));
    end
  endtask

  // The cell that ends a packet after an uncorrectable link entry has err
  // and eop high, the queue in bits 3:0, and zeros elsewhere.
  task automatic check_error_cell(int port, int queue);
    logic [23:0] expected;
    int          found;
    expected = 24'(queue);
    expected[HDR_EOP_BIT] = 1'b1;
    found = 0;
    foreach (egress_log[k]) begin
      if (egress_log[k].error && egress_log[k].zero_data) begin
        found++;
        require(egress_log[k].port == port && !egress_log[k].trim,
                $sformatf("error cell of queue %0d left on port %0d with trim %0b", queue, egress_log[k].port,
                          egress_log[k].trim));
        require(egress_log[k].header[HDR_EOP_BIT] === 1'b1 && egress_log[k].header[HDR_SOP_BIT] === 1'b0,
                $sformatf("error cell of queue %0d left with sop %0b and eop %0b", queue,
                          egress_log[k].header[HDR_SOP_BIT], egress_log[k].header[HDR_EOP_BIT]));
        require(egress_log[k].header === expected,
                $sformatf("error cell of queue %0d has header %06h, expected %06h", queue, egress_log[k].header,
                          expected));
      end
    end
    require(found == 1, $sformatf("%0d error cells seen for queue %0d, expected one", found, queue));
  endtask

  task automatic wait_axi_cycle();
    tick();
    while (!axi_edge_last) begin
      tick();
    end
  endtask

  task automatic wait_outstanding(editor_model editor, int expected, int limit);
    int waited;
    waited = 0;
    while (editor.ledger.outstanding != expected && waited < limit) begin
      tick();
      waited++;
    end
    require(editor.ledger.outstanding == expected,
            $sformatf("port %0d has %0d cells outstanding, expected all %0d credits used", editor.port,
                      editor.ledger.outstanding, expected));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ---------------------------------------------------------------- workload
  // After the measured window the workload runs on in four spans with
  // shorter packets, which bring the builders' append queues closer to full.
  // inN_ready must stay high in the window and in every span.
  task automatic run_workload();
    axi_request first;
    axi_request last;
    real        window;
    real        in_gbps;
    real        out_gbps;
    real        collision_gbps;
    int         longest [4] = '{5, 6, 7, 8};

    cycle_limit = 32000;
    start_run();
    write_register(REG_ALPHA_LO, 32'h66666666);
    write_register(REG_ALPHA_HI, 32'h66666666);
    load_credits(64, 64);
    editor_0.delay_max = 16;
    editor_1.delay_max = 16;

    generator.mirrored = 1'b1;
    generator.length_min = 1;
    generator.length_max = 16;
    generator.depth = 40;
    generator.on = 1'b1;
    tick(800);

    first = new(1'b0, REG_COLLISIONS, '0);
    access(first);
    open_ready_window();
    while (cycle < first.accept_cycle + 10000) begin
      tick();
    end
    last = new(1'b0, REG_COLLISIONS, '0);
    access(last);
    close_ready_held("workload");

    window = real'(last.accept_cycle - first.accept_cycle);
    in_gbps = real'(last.cells_in - first.cells_in) * 512.0 * 0.8 / window;
    out_gbps = real'(last.cells_out - first.cells_out) * 512.0 * 0.8 / window;
    collision_gbps = real'(last.read_data - first.read_data) * 512.0 * 0.8 / window;
    $display("FIGURE in_gbps %0.2f", in_gbps);
    $display("FIGURE out_gbps %0.2f", out_gbps);
    $display("FIGURE collision_gbps %0.2f", collision_gbps);
    $display("FIGURE cycles %0d", last.accept_cycle - first.accept_cycle);
    $display("FIGURE window_start_ns %0.1f", real'(first.accept_cycle) * period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(last.accept_cycle) * period_ns);

    // two cells each way per cycle, less the slots lost to collisions
    require(in_gbps >= 818.4, $sformatf("ingress at %0.2f Gb/s", in_gbps));
    require(out_gbps + collision_gbps >= 818.4,
            $sformatf("egress at %0.2f Gb/s with %0.2f Gb/s lost to collisions", out_gbps, collision_gbps));

    // shorter packets
    foreach (longest[k]) begin
      generator.length_max = longest[k];
      open_ready_window();
      tick(4000);
      close_ready_held($sformatf("workload, packets of 1 to %0d cells", longest[k]));
    end
    generator.on = 1'b0;

    drain(3000);
    account(1'b0);
  endtask

  // ---------------------------------------------------------------- collisions
  // The store is filled for port 0 first and then for port 1, so that the
  // banks of the two ports' cells do not depend on each other. Both ports
  // then drain their backlog with credits to spare, and every egress slot
  // of the window either sends a cell or is counted in COLLISIONS.
  task automatic run_collision();
    axi_request first;
    axi_request last;
    longint     window;
    longint     lost [2];
    longint     collisions;
    real        out_gbps;
    real        collision_gbps;

    cycle_limit = 20000;
    start_run();
    write_register(REG_ALPHA_LO, 32'h66666666);
    write_register(REG_ALPHA_HI, 32'h66666666);
    load_credits(0, 0);

    generator.length_min = 1;
    generator.length_max = 16;
    generator.depth = 24;
    for (int port = 0; port < 2; port++) begin
      generator.queue_mask[0] = 16'h00FF << (8 * port);
      generator.queue_mask[1] = 16'h00FF << (8 * port);
      generator.on = 1'b1;
      // 100 cells per bank for each port, so the fill stays under the bounds
      while (model.accepted_cells < 100 * NUM_BANKS * (port + 1)) begin
        tick();
      end
      generator.on = 1'b0;
      wait_sources(100);
    end
    tick(32);

    load_credits(64, 64);
    while (port_cells[0] == 0 || port_cells[1] == 0) begin
      tick();
    end
    tick(16);
    first = new(1'b0, REG_COLLISIONS, '0);
    access(first);
    while (cycle < first.accept_cycle + 500) begin
      tick();
    end
    last = new(1'b0, REG_COLLISIONS, '0);
    access(last);

    window = last.accept_cycle - first.accept_cycle;
    collisions = longint'(last.read_data - first.read_data);
    for (int port = 0; port < 2; port++) begin
      lost[port] = window - (last.port_out[port] - first.port_out[port]);
    end
    out_gbps = real'(last.cells_out - first.cells_out) * 512.0 * 0.8 / real'(window);
    collision_gbps = real'(collisions) * 512.0 * 0.8 / real'(window);
    $display("collision: %0d cycles, %0d collisions, slots lost %0d on port 0 and %0d on port 1", window,
             collisions, lost[0], lost[1]);
    $display("FIGURE collision_gbps %0.2f", collision_gbps);
    $display("FIGURE collision_out_gbps %0.2f", out_gbps);

    // The counter and the egress registers see a slot a few cycles apart,
    // so the ends of the window may differ by a few slots.
    require(collisions > 0, "no collision counted while both ports read independent cells");
    require(lost[0] + lost[1] >= collisions - 6 && lost[0] + lost[1] <= collisions + 6,
            $sformatf("%0d slots lost on the ports, %0d collisions counted", lost[0] + lost[1], collisions));
    require(lost[0] - lost[1] <= 4 && lost[1] - lost[0] <= 4,
            $sformatf("ports lost %0d and %0d slots, but take turns", lost[0], lost[1]));

    drain(3000);
    account(1'b0);

    held_link_writes();
    link_writes_beyond_credit();
    link_credit_turns();
  endtask

  // From an empty store, cells that arrive four cycles apart go to the banks
  // in turn, so every eighth cell lies in the same bank. That bank holds all
  // of queue 2 and the last four cells of queues 12 and 13. While port 0
  // reads queue 2 from it on every cycle, the appends to queues 12 and 13
  // send it eight link writes, which must all wait for its link macro and
  // fill its deferred queue.
  task automatic held_link_writes();
    int     queue;
    longint start;

    rst_request = 1'b0;
    tick(16);
    rst_request = 1'b1;
    tick(8);
    load_credits(0, 0);

    for (int index = 0; index < 8 * 40; index++) begin
      queue = 15;
      if (index % 8 == 0) begin
        queue = (index < 8 * 32) ? 2 : (index < 8 * 36) ? 12 : 13;
      end
      source_0.push(model.create(queue, 1, EXPECT_INTACT), 3, 0);
    end
    wait_sources(2000);
    tick(32);

    start = port_cells[0];
    load_credits(32, 0);
    send(0, 12, 4, EXPECT_INTACT);
    send(1, 13, 4, EXPECT_INTACT);
    while (port_cells[0] < start + 32) begin
      tick();
    end

    load_credits(32, 32);
    drain(3000);
    account(1'b0);
  endtask

  // As above, one bank holds every eighth cell: 48 one-cell packets of
  // queue 2 and four of each of queues 11 to 14, so that all four chains of
  // those queues end there. While port 0 reads queue 2 from that bank in
  // every cycle, both streams append one-cell packets to queues 11 to 14.
  // The first four appends to each queue link a tail in that bank, which
  // makes sixteen link writes in eight cycles against its eight entries.
  task automatic link_writes_beyond_credit();
    int     queue;
    longint start;
    longint first;
    longint taken;

    core_reset();
    load_credits(0, 0);

    for (int index = 0; index < 8 * 64; index++) begin
      queue = 15;
      if (index % 8 == 0) begin
        queue = (index < 8 * 48) ? 2 : 11 + (index / 8 - 48) / 4;
      end
      source_0.push(model.create(queue, 1, EXPECT_INTACT), 3, 0);
    end
    wait_sources(2500);
    tick(32);

    start = port_cells[0];
    load_credits(64, 0);
    while (port_cells[0] < start + 4) begin
      tick();
    end
    first = cycle;
    for (int index = 0; index < 8; index++) begin
      send(0, 11 + index % 2, 1, EXPECT_INTACT);
      send(1, 13 + index % 2, 1, EXPECT_INTACT);
    end
    wait_sources(200);
    taken = cycle - first;
    while (port_cells[0] < start + 48) begin
      tick();
    end
    $display("link_writes: 16 appends taken within %0d cycles, port 0 sent its last 44 cells in %0d cycles",
             taken, cycle - first);

    load_credits(32, 32);
    drain(3000);
    account(1'b0);
  endtask

  // As above, one bank holds every eighth cell: 120 one-cell packets of
  // queue 2, then the last four cells of each of queues 8 to 15, so that
  // every chain of port 1's queues ends there. The other cells go to queues
  // 9 to 15 first and to queue 3 last. Port 0 reads seven cells of queue 2
  // for each one of queue 3, so that bank's link macro is free in one cycle
  // of eight and its link credits come back one at a time. Both streams then
  // send one-cell packets to port 1, stream 0 to queues 8 to 11 and stream 1
  // to queues 12 to 15, so that the first sixteen appends of each link a
  // tail in that bank. The streams must share those credits, and neither may
  // wait for all of the other's links to that bank.
  task automatic link_credit_turns();
    int     queue;
    int     slot;
    longint start;

    core_reset();
    write_register(REG_QUANTUM_0, 32'h01071010);
    load_credits(0, 0);

    for (int index = 0; index < 8 * 152; index++) begin
      slot = index / 8;
      if (index % 8 == 0) begin
        queue = (slot < 120) ? 2 : 8 + (slot - 120) / 4;
      end else begin
        queue = (slot < 120) ? 8 + index % 8 : 3;
      end
      source_0.push(model.create(queue, 1, EXPECT_INTACT), 3, 0);
    end
    wait_sources(5500);
    tick(32);

    start = port_cells[0];
    load_credits(64, 0);
    while (port_cells[0] < start + 16) begin
      tick();
    end
    open_ready_window();
    for (int index = 0; index < 48; index++) begin
      send(0, 8 + index % 4, 1, EXPECT_INTACT);
      send(1, 12 + index % 4, 1, EXPECT_INTACT);
    end
    wait_sources(1000);
    ready_window = 1'b0;
    $display("link_credit_turns: 48 packets per stream taken in %0d cycles, longest ready low runs %0d and %0d cycles",
             ready_cycles, ready_longest[0], ready_longest[1]);
    for (int stream = 0; stream < 2; stream++) begin
      require(ready_longest[stream] <= 40,
              $sformatf("in%0d_ready low for %0d cycles running while both streams wait for one bank's link credits",
                        stream, ready_longest[stream]));
    end

    wait_port_quiet(0, 1000);
    load_credits(64, 64);
    drain(4000);
    account(1'b0);
    write_register(REG_QUANTUM_0, 32'h10101010);
  endtask

  // ---------------------------------------------------------------- trim
  task automatic run_trim();
    int intact_before;

    cycle_limit = 48000;
    start_run();
    write_register(REG_ALPHA_LO, 32'h00000000);
    write_register(REG_ALPHA_HI, 32'h00000000);
    editor_0.drain_every = 4;
    editor_1.drain_every = 4;

    // long packets at both ports, drained at a quarter of the rate, so that
    // both walkers often release many cells
    generator.port_expectation[0] = EXPECT_ANY;
    generator.port_expectation[1] = EXPECT_ANY;
    generator.length_min = 1;
    generator.length_max = 24;
    run_traffic(2000);

    wait_sources(200);
    editor_0.drain_every = 1;
    editor_1.drain_every = 1;
    drain(4000);
    require(model.trimmed_seen >= 10, $sformatf("only %0d packets trimmed", model.trimmed_seen));
    account(1'b0);
    trim_long_packets();
    trim_while_links_wait(0);
    trim_while_links_wait(1);

    // every cell that the walkers released can be stored again
    fill_to_bound();

    trimmed_header_as_received();
    walker_busy_ingress();
    release_long_list();
    trim_flood();
  endtask

  // The store is filled to 200 free cells with backlogs of queues 3 and 10
  // at alpha 8, and queues 1 and 2 at alpha 1/8 are empty, so that a packet
  // to either is cut after 22 to 25 cells. A long packet to each, one from
  // each stream, is sent while the ports read their backlog, and the
  // walkers then get only the link cycles that the ports leave. Short
  // packets to queues 1 and 2 follow at once, and the later of them are cut
  // too, so that their headers follow the long packets' first cells through
  // port 0's trimmed-header queue. In the first round port 0 sends those
  // headers at once and their cells are stored again. In the second it has
  // no credit, so the headers wait in that queue and are linked behind the
  // first cells. Quantum 1 keeps port 0 from draining queues 1 and 2.
  task automatic trim_long_packets();
    int          lengths [2];
    int          backlog;
    int          trimmed [2];
    tm_packet    cut [2];
    tm_packet    short_packet;
    tm_packet    short_packets [$];
    logic [31:0] free;

    lengths = '{30, 60};
    backlog = (TOTAL - 200) / 2;
    for (int round = 0; round < 2; round++) begin
      core_reset();
      write_register(REG_ALPHA_LO, 32'h33336003);
      write_register(REG_ALPHA_HI, 32'h33333633);
      write_register(REG_QUANTUM_0, 32'hFF010110);
      load_credits(0, 0);

      for (int sent = 0; sent < backlog; sent += 4) begin
        send(0, 3, (backlog - sent < 4) ? backlog - sent : 4, EXPECT_INTACT);
        send(1, 10, (backlog - sent < 4) ? backlog - sent : 4, EXPECT_INTACT);
      end
      wait_sources(2000);
      tick(32);
      read_register(REG_FREE_CELLS, free);
      $display("trim_long: round %0d, %0d cells free before packets of %0d and %0d cells", round, free,
               lengths[round], lengths[round] + 5);
      require(int'(free) == TOTAL - 2 * backlog,
              $sformatf("%0d cells free, expected %0d", free, TOTAL - 2 * backlog));

      load_credits((round == 0) ? 64 : 0, 64);
      tick(8);
      cut[0] = model.create(1, lengths[round], EXPECT_ANY);
      cut[1] = model.create(2, lengths[round] + 5, EXPECT_ANY);
      source_0.push(cut[0], 0, 0);
      source_1.push(cut[1], 0, 0);
      short_packets.delete();
      for (int index = 0; index < 32; index++) begin
        for (int stream = 0; stream < 2; stream++) begin
          short_packet = model.create(1 + stream, 3, EXPECT_ANY);
          short_packets.push_back(short_packet);
          if (stream == 0) begin
            source_0.push(short_packet, 0, 0);
          end else begin
            source_1.push(short_packet, 0, 0);
          end
        end
      end
      for (int index = 0; index < 40; index++) begin
        send(0, 4 + index % 4, 1 + index % 5, EXPECT_INTACT);
        send(1, 11 + index % 4, 1 + index % 5, EXPECT_INTACT);
      end
      if (round == 1) begin
        wait_sources(2000);
        wait_port_quiet(1, 2000);
        load_credits(64, 64);
      end
      drain(4000);

      trimmed = '{0, 0};
      foreach (short_packets[k]) begin
        if (short_packets[k].state == PACKET_TRIMMED) begin
          trimmed[short_packets[k].queue - 1]++;
        end
      end
      $display("trim_long: round %0d, long packets %s and %s, %0d and %0d short packets trimmed", round,
               cut[0].state.name(), cut[1].state.name(), trimmed[0], trimmed[1]);
      for (int stream = 0; stream < 2; stream++) begin
        require(cut[stream].state == PACKET_TRIMMED,
                $sformatf("packet %0d of %0d cells on stream %0d not trimmed", cut[stream].id, cut[stream].length,
                          stream));
        require(trimmed[stream] >= 4,
                $sformatf("only %0d short packets of queue %0d trimmed behind the long one", trimmed[stream],
                          stream + 1));
      end
      account(1'b0);
    end
    write_register(REG_QUANTUM_0, 32'h10101010);
  endtask

  // From an empty store one cell in NUM_BANKS goes to bank 0: 68 cells of
  // queue 2 there, and the rest to queues 9, 10 and 15 of port 1, which has
  // no credit. At alpha 1/8 queues 9 and 10 are filled to about 12 and 6
  // cells below their bounds (177 and 185 cells with eight banks). Port 0 then sends 28
  // cells, which the editor holds, so bank 0 is the emptiest bank and takes
  // every cell of a lone stream: four-cell packets of queues 12 and 13 from
  // the other stream, and then a packet of queue 9 from this one, which is
  // cut after about 12 cells. Port 0 resumes as that packet's walker starts
  // and reads bank 0 in every cycle for 40 cycles, which stops the walker.
  // The next appends to queues 12 and 13 take all of bank 0's link credits.
  // Two packets of queue 10 follow on this stream, each cut after five or
  // six cells. The joining links of the first wait in the builder's link
  // queue for bank 0's credit, and the second is cut while its own builder
  // links fill the queue behind them. Each stream has its own builder and
  // walker, so the phase runs once for each.
  task automatic trim_while_links_wait(int stream);
    int           bound;
    int           place;
    int           queue;
    longint       start;
    stream_source source;
    tm_packet     first;
    tm_packet     cut [2];

    source = (stream == 0) ? source_0 : source_1;

    core_reset();
    write_register(REG_ALPHA_LO, 32'h66666666);
    write_register(REG_ALPHA_HI, 32'h66666006);
    load_credits(0, 0);

    // queue 2 alone in bank 0, queues 9 and 10 near their bounds
    bound = (TOTAL - NUM_BANKS * 68) / 8;
    for (int index = 0; index < NUM_BANKS * 68; index++) begin
      place = index - index / NUM_BANKS - 1;
      queue = (index % NUM_BANKS == 0) ? 2 : (place < bound - 11) ? 9 : (place < 2 * bound - 14) ? 10 : 15;
      source.push(model.create(queue, 1, EXPECT_INTACT), 3, 0);
    end
    wait_sources(3000);
    tick(32);

    // port 0 sends 28 cells, which the editor holds
    editor_0.drain_every = 0;
    start = port_cells[0];
    load_credits(28, 0);
    while (port_cells[0] < start + 28) begin
      tick();
    end
    tick(16);

    // tails of queues 12 and 13, then the first cut packet
    send(1 - stream, 12, 4, EXPECT_INTACT);
    send(1 - stream, 13, 4, EXPECT_INTACT);
    wait_sources(100);
    first = model.create(9, 20, EXPECT_ANY);
    source.push(first, 0, 0);

    // Port 0 must start after the last stored cell of that packet has its
    // bank, and before the walker empties one of its chains. That band runs
    // from about 12 to 26 cycles after the push.
    tick(18);

    // bank 0 busy with port 0 reads
    editor_0.drain_every = 1;
    send(1 - stream, 12, 4, EXPECT_INTACT);
    send(1 - stream, 13, 4, EXPECT_INTACT);
    cut[0] = model.create(10, 12, EXPECT_ANY);
    cut[1] = model.create(10, 12, EXPECT_ANY);
    source.push(cut[0], 10, 0);
    source.push(cut[1], 0, 0);
    wait_sources(400);

    wait_port_quiet(0, 1000);
    load_credits(64, 64);
    drain(2000);
    $display("trim_links: stream %0d, packets of 20, 12 and 12 cells %s, %s and %s, the last taken in %0d cycles",
             stream, first.state.name(), cut[0].state.name(), cut[1].state.name(),
             cut[1].done_cycle - cut[1].start_cycle + 1);
    require(first.state == PACKET_TRIMMED && cut[0].state == PACKET_TRIMMED && cut[1].state == PACKET_TRIMMED,
            "a packet of queue 9 or 10 left without its trimmed header");
    account(1'b0);
  endtask

  // Queue 4 holds 1,023 cells at alpha 1 with 1,025 free, so that the
  // first cell of a five-cell packet is admitted and its second is not.
  // Cell 1 follows 40 cycles after cell 0, when every count has settled.
  task automatic trimmed_header_as_received();
    tm_packet    packet;
    int          held;
    int          length;
    int          cells;
    int          trims;

    core_reset();
    write_register(REG_ALPHA_LO, 32'h33333333);
    write_register(REG_ALPHA_HI, 32'h33333333);
    load_credits(0, 32);

    held = tm_reference_model::fill_bound(TOTAL, 3) - 1;
    for (int sent = 0; sent < held; sent += length) begin
      length = (held - sent < 31) ? held - sent : 31;
      send((sent / 31) % 2, 4, length, EXPECT_INTACT);
    end
    wait_sources(1000);
    tick(32);
    expect_register(REG_QUEUE_DEPTH + 12'(4 * 4), held);
    expect_register(REG_FREE_CELLS, TOTAL - held);

    packet = model.create(4, 5, EXPECT_ANY);
    source_0.push(packet, 0, 40);
    while (packet.accepted == 0) begin
      tick();
    end
    tick(8);
    expect_register(REG_FREE_CELLS, TOTAL - held - 1);
    require(packet.accepted == 1, "cell 1 accepted before cell 0 was seen stored");
    wait_sources(400);
    tick(32);

    egress_log.delete();
    egress_capture = 1'b1;
    load_credits(32, 32);
    drain(3000);
    egress_capture = 1'b0;

    // one cell, flagged, with the header and data that it arrived with
    cells = 0;
    trims = 0;
    foreach (egress_log[k]) begin
      trims += egress_log[k].trim;
      if (egress_log[k].data[TAG_ID_LSB +: 32] == packet.code) begin
        cells++;
        require(egress_log[k].port == 0 && egress_log[k].trim && !egress_log[k].error,
                $sformatf("cell of the trimmed packet left on port %0d with trim %0b and err %0b", egress_log[k].port,
                          egress_log[k].trim, egress_log[k].error));
        require(egress_log[k].header[HDR_SOP_BIT] === 1'b1 && egress_log[k].header[HDR_EOP_BIT] === 1'b0,
                $sformatf("trimmed cell left with sop %0b and eop %0b, it arrived with 1 and 0",
                          egress_log[k].header[HDR_SOP_BIT], egress_log[k].header[HDR_EOP_BIT]));
        require(egress_log[k].header === packet.header[0] && egress_log[k].data === packet.data[0],
                $sformatf("trimmed cell left with header %06h, it arrived with %06h", egress_log[k].header,
                          packet.header[0]));
      end
    end
    $display("trimmed_header: five-cell packet left as %0d cell, %0d cells flagged trimmed", cells, trims);
    require(cells == 1 && trims == 1,
            $sformatf("trimmed packet left as %0d cells, %0d cells flagged trimmed", cells, trims));
    account(1'b0);
  endtask

  // Stream 0 sends a 144-cell packet of queue 8 that meets its bound near
  // its end, and at once sixteen three-cell packets of queue 9, held just
  // below its bound at alpha 1/8. As the walker frees the long packet, the
  // bound of queue 9 rises by a cell for every eight freed, so some short
  // packets are cut at cell 2 and need a walker too. Stream 1 sends
  // one-cell packets of queue 11 all along, while port 0 reads a backlog of
  // queue 3 and port 1 has no credit, so that the free count moves only
  // with the walker.
  task automatic walker_busy_ingress();
    int          backlog;
    int          free;
    int          held_long;
    int          held_short;
    tm_packet    long_packet;
    tm_packet    short_packets [$];
    string       outcome;
    logic [31:0] value;

    core_reset();
    write_register(REG_ALPHA_LO, 32'h33336333);
    write_register(REG_ALPHA_HI, 32'h33336300);
    load_credits(0, 0);

    // The long packet meets its bound at cell 120, 24 cells before its end.
    // Queue 9 sits one or two cells below its own bound after 120 to 136
    // cells of the long packet are stored.
    // A smaller backlog on fewer banks leaves queue 8 room for 120 cells.
    backlog = 400 - 128 * (8 - NUM_BANKS);
    held_long = 0;
    held_short = 0;
    repeat (8) begin
      free = TOTAL - backlog - held_long - held_short;
      held_long = (free - 9 * 120) / 8;
      held_short = (free - 136) / 8 - 1;
    end
    for (int index = 0; index < backlog / 4; index++) begin
      send(index % 2, 3, 4, EXPECT_INTACT);
    end
    for (int index = 0; index < held_long; index++) begin
      send(0, 8, 1, EXPECT_INTACT);
    end
    for (int index = 0; index < held_short; index++) begin
      send(1, 9, 1, EXPECT_INTACT);
    end
    wait_sources(1000);
    tick(32);
    read_register(REG_FREE_CELLS, value);
    $display("walker_busy: queue 8 holds %0d, queue 9 %0d, %0d cells free", held_long, held_short, value);
    require(int'(value) == free, $sformatf("%0d cells free, expected %0d", value, free));

    load_credits(64, 0);
    open_ready_window();
    long_packet = model.create(8, 144, EXPECT_ANY);
    source_0.push(long_packet, 0, 0);
    for (int index = 0; index < 16; index++) begin
      short_packets.push_back(model.create(9, 3, EXPECT_ANY));
      source_0.push(short_packets[index], 0, 0);
    end
    for (int index = 0; index < 200; index++) begin
      send(1, 11, 1, EXPECT_INTACT);
    end
    wait_sources(3000);
    close_ready_window("walker_busy");

    wait_port_quiet(0, 1000);
    load_credits(64, 64);
    drain(4000);
    outcome = "";
    foreach (short_packets[k]) begin
      outcome = {outcome, (short_packets[k].state == PACKET_TRIMMED) ? "t" : "w"};
    end
    $display("walker_busy: long packet %s, short packets (t trimmed, w whole) %s", long_packet.state.name(),
             outcome);
    $display("walker_busy: long packet offered from cycle %0d, short packets from cycle %0d to %0d",
             long_packet.start_cycle, short_packets[0].start_cycle, short_packets[$].start_cycle);
    require(long_packet.state == PACKET_TRIMMED, "the 144-cell packet was not trimmed");
    account(1'b0);
  endtask

  // Stream 0 sends four packets of 255 cells to queue 1 at alpha 1/8 while
  // both ports read backlogs of queues 3 and 10. Each packet is cut part
  // way, as the free count rises, and the walker's list runs over all four
  // chains for several hundred cells. The walker gets only the link cycles
  // that the ports leave, and packets join its list while it reads.
  // A cell that the walker fails to free stays allocated in its bank while
  // FREE_CELLS counts it as free, and a core reset would clear it, so the
  // store is filled to its admission bound straight after the drain.
  task automatic release_long_list();
    int          backlog;
    int          trimmed;
    tm_packet    long_packets [$];
    logic [31:0] free;

    core_reset();
    write_register(REG_ALPHA_LO, 32'h33336303);
    write_register(REG_ALPHA_HI, 32'h33333633);
    load_credits(0, 0);

    // backlogs for both ports
    backlog = 700;
    for (int sent = 0; sent < backlog; sent += 4) begin
      send(0, 3, 4, EXPECT_INTACT);
      send(1, 10, 4, EXPECT_INTACT);
    end
    wait_sources(2000);
    tick(32);
    expect_register(REG_FREE_CELLS, TOTAL - 2 * backlog);

    // long packets while the ports read
    load_credits(64, 64);
    for (int index = 0; index < 4; index++) begin
      long_packets.push_back(model.create(1, 255, EXPECT_ANY));
      source_0.push(long_packets[index], 0, 0);
    end
    drain(4000);
    read_register(REG_FREE_CELLS, free);

    trimmed = 0;
    foreach (long_packets[k]) begin
      trimmed += (long_packets[k].state == PACKET_TRIMMED);
    end
    $display("release_long: %0d of 4 packets trimmed, FREE_CELLS %0d after the drain", trimmed, free);
    require(trimmed == 4, $sformatf("only %0d of 4 long packets of queue 1 trimmed", trimmed));
    account(1'b0);

    fill_to_bound();
  endtask

  // Both streams offer a one-cell packet to a random queue of port 1 in
  // every cycle, from an empty store with the default configuration, and
  // port 1's editor returns each credit 1 to 8 cycles after its cell. Port
  // 1's queues are at their bounds after about 2,000 cycles, and from then on
  // every packet becomes a trimmed header of queue 17 or, once that queue
  // holds FREE_CELLS cells, is dropped. Both streams must still be taken at
  // one cell per cycle each, and both must have headers queued.
  task automatic trim_flood();
    logic [31:0] free;
    logic [31:0] drops;
    logic [31:0] headers;
    longint      trimmed_before [2];
    longint      trimmed [2];

    core_reset();
    write_register(REG_ALPHA_LO, 32'h33333333);
    write_register(REG_ALPHA_HI, 32'h33333333);
    load_credits(32, 32);
    editor_1.delay_max = 8;
    generator.defaults();
    generator.queue_mask[0] = 16'hFF00;
    generator.queue_mask[1] = 16'hFF00;
    generator.length_max = 1;
    generator.depth = 8;
    generator.port_expectation[1] = EXPECT_ANY;

    generator.on = 1'b1;
    open_ready_window();
    tick(3000);
    trimmed_before = '{0, 0};
    foreach (model.packets[code]) begin
      if (model.packets[code].state == PACKET_TRIMMED) begin
        trimmed_before[model.packets[code].stream]++;
      end
    end
    tick(2000);
    read_register(REG_FREE_CELLS, free);
    read_register(REG_DROP_CELLS, drops);
    read_register(REG_QUEUE_DEPTH + 12'(4 * TRIM_QUEUE_1), headers);
    close_ready_window("trim_flood");
    generator.on = 1'b0;
    trimmed = '{0, 0};
    foreach (model.packets[code]) begin
      if (model.packets[code].state == PACKET_TRIMMED) begin
        trimmed[model.packets[code].stream]++;
      end
    end
    $display("trim_flood: %0d cells free, QUEUE_DEPTH_17 %0d, %0d cells dropped", free, headers, drops);
    $display("trim_flood: headers sent in the last 2,000 cycles, %0d from stream 0 and %0d from stream 1",
             trimmed[0] - trimmed_before[0], trimmed[1] - trimmed_before[1]);
    require(drops > 0, "no packet dropped, so the trimmed-header queue never reached its bound");
    require(int'(headers) >= int'(free) - 16 && int'(headers) <= int'(free) + 16,
            $sformatf("QUEUE_DEPTH_17 is %0d with %0d cells free", headers, free));
    for (int stream = 0; stream < 2; stream++) begin
      require((trimmed[stream] - trimmed_before[stream]) * 4 >= 2000,
              $sformatf("only %0d headers of stream %0d sent in 2,000 cycles", trimmed[stream] - trimmed_before[stream],
                        stream));
    end

    drain(6000);
    account(1'b0);
    editor_1.delay_max = 0;
  endtask

  // One-cell packets to every queue at alpha 8 with egress stopped. Once
  // the store is at its admission bound, each cell offered is stored or
  // dropped on its own, so neither stream may stall. A cell that admission
  // reserved but no bank can take would hold its stream.
  task automatic fill_to_bound();
    logic [31:0] free;
    int          depth [QUEUES];
    int          sum;
    longint      taken;

    write_register(REG_ALPHA_LO, 32'h66666666);
    write_register(REG_ALPHA_HI, 32'h66666666);
    load_credits(0, 0);
    generator.defaults();
    generator.length_max = 1;
    generator.depth = 8;
    generator.port_expectation[0] = EXPECT_ANY;
    generator.port_expectation[1] = EXPECT_ANY;
    generator.on = 1'b1;
    tick(TOTAL / 2 + 200);

    taken = cells_in;
    tick(200);
    $display("fill_to_bound: %0d cells taken in 200 cycles at the bound", cells_in - taken);
    require(cells_in - taken >= 396, $sformatf("streams took %0d cells in 200 cycles at the admission bound",
                                               cells_in - taken));
    generator.on = 1'b0;
    wait_sources(100);
    tick(32);
    read_register(REG_FREE_CELLS, free);
    read_depths(depth, sum);
    $display("fill_to_bound: %0d free, %0d held", free, sum);
    require(sum + int'(free) == TOTAL, $sformatf("depths %0d and free %0d do not add up", sum, free));
    require(int'(free) <= TOTAL / 32, $sformatf("%0d cells free at the admission bound", free));

    load_credits(32, 32);
    drain(4000);
    account(1'b0);
  endtask

  // ---------------------------------------------------------------- full
  task automatic run_full();
    logic [31:0] free;
    logic [31:0] drops;
    logic [31:0] trims;
    int          depth [QUEUES];
    int          sum;
    int          held;
    int          trimmed;
    int          bound;
    int          offered;

    cycle_limit = 20000;
    start_run();
    load_credits(0, 0);

    // one queue alone at alpha 1, then its trimmed headers at alpha 1
    offered = TOTAL + TOTAL / 4 + 64;
    for (int index = 0; index < offered; index++) begin
      send(index % 2, 1, 1, EXPECT_ANY);
    end
    wait_sources(2 * offered);
    tick(40);
    read_register(REG_FREE_CELLS, free);
    read_register(REG_DROP_CELLS, drops);
    read_register(REG_TRIM_PKTS, trims);
    read_depths(depth, sum);
    held = depth[1];
    trimmed = depth[TRIM_QUEUE_0];
    bound = tm_reference_model::fill_bound(TOTAL, 3);
    $display("full: queue 1 holds %0d (bound %0d), trimmed headers %0d, free %0d, dropped %0d",
             held, bound, trimmed, free, drops);
    require(held >= bound - 16 && held <= bound + 16,
            $sformatf("queue 1 holds %0d cells, admission bound %0d", held, bound));
    bound = tm_reference_model::fill_bound(TOTAL - held, 3);
    require(trimmed >= bound - 16 && trimmed <= bound + 16,
            $sformatf("trimmed-header queue holds %0d, bound %0d", trimmed, bound));
    require(sum + int'(free) == TOTAL, $sformatf("depths %0d and free %0d do not add up", sum, free));
    require(int'(drops) == offered - held - trimmed,
            $sformatf("DROP_CELLS %0d, expected %0d", drops, offered - held - trimmed));
    require(int'(trims) == trimmed, $sformatf("TRIM_PKTS %0d, expected %0d", trims, trimmed));

    // port 1 queues at alpha 8 take what is left
    write_register(REG_ALPHA_HI, 32'h66666666);
    generator.queue_mask[0] = 16'h0000;
    generator.queue_mask[1] = 16'hFF00;
    generator.port_expectation[1] = EXPECT_ANY;
    generator.length_min = 2;
    generator.length_max = 12;
    run_traffic(700);
    wait_sources(200);
    tick(64);
    read_register(REG_FREE_CELLS, free);
    read_depths(depth, sum);
    $display("full: free %0d after port 1 filled", free);
    require(sum + int'(free) == TOTAL, $sformatf("depths %0d and free %0d do not add up", sum, free));
    require(int'(free) <= TOTAL / 16, $sformatf("%0d cells still free at the admission bound", free));
    require(depth[1] == held && depth[TRIM_QUEUE_0] == trimmed, "port 0 queues changed while port 0 was idle");

    // egress resumes: trimmed headers go first, after at most the one
    // packet that each port chose while it had no credit
    load_credits(32, 32);
    drain(4000);
    for (int port = 0; port < 2; port++) begin
      int headers;
      int first;
      headers = depth[TRIM_QUEUE_0 + port];
      first = 0;
      while (first < model.log_size(port) && model.log_at(port, first) != DATA_QUEUES + port) begin
        first++;
      end
      require(first <= 12, $sformatf("port %0d sent %0d data cells before its trimmed headers", port, first));
      for (int position = first; position < first + headers; position++) begin
        if (model.log_at(port, position) != DATA_QUEUES + port) begin
          report_error($sformatf("port %0d sent a data cell among its %0d waiting trimmed headers", port, headers));
          break;
        end
      end
    end
    expect_register(REG_FREE_CELLS, TOTAL);

    // and the slice works as before
    generator.defaults();
    run_traffic(400);
    drain(2000);
    account(1'b0);

    blocked_port(32'h33333333);
    blocked_port(32'h66666666);
    pair_at_bound();
  endtask

  // Queue 6 alone holds 227 cells at alpha 1/8 with 1,821 free, one cell
  // below its bound of 228. A one-cell packet of queue 6 then arrives on
  // each stream in the same cycle. With the counts settled, whichever cell
  // is checked second counts the first as held and fails, so the queue ends
  // at its bound and the other packet leaves as a trimmed header.
  task automatic pair_at_bound();
    int          bound;
    tm_packet    pair [2];
    logic [31:0] held;
    logic [31:0] headers;

    core_reset();
    write_register(REG_ALPHA_LO, 32'h30333333);
    load_credits(0, 32);

    bound = tm_reference_model::fill_bound(TOTAL, 0);
    for (int index = 0; index < bound - 1; index++) begin
      send(index % 2, 6, 1, EXPECT_INTACT);
    end
    wait_sources(400);
    tick(32);
    expect_register(REG_QUEUE_DEPTH + 12'(4 * 6), bound - 1);
    expect_register(REG_FREE_CELLS, TOTAL - bound + 1);

    pair[0] = model.create(6, 1, EXPECT_ANY);
    pair[1] = model.create(6, 1, EXPECT_ANY);
    source_0.push(pair[0], 0, 0);
    source_1.push(pair[1], 0, 0);
    wait_sources(100);
    tick(32);
    require(pair[0].start_cycle == pair[1].start_cycle, "the pair of cells was not accepted in one cycle");
    read_register(REG_QUEUE_DEPTH + 12'(4 * 6), held);
    read_register(REG_QUEUE_DEPTH + 12'(4 * TRIM_QUEUE_0), headers);
    $display("pair_at_bound: bound %0d, queue 6 holds %0d, trimmed headers %0d", bound, held, headers);
    require(int'(held) == bound && int'(headers) == 1,
            $sformatf("queue 6 holds %0d cells against its bound of %0d, with %0d trimmed headers", held, bound,
                      headers));

    load_credits(32, 32);
    drain(2000);
    account(1'b0);
  endtask

  // Port 0 gets no credit while both streams send one-cell packets to its
  // queues, until the store is at its bound and every further port 0 cell
  // is trimmed or dropped. Stream 0 then sends one-cell packets to port 1,
  // whose credits flow, and stream 1 goes on with port 0.
  task automatic blocked_port(logic [31:0] alpha);
    logic [31:0] free;
    logic [31:0] headers;
    longint      start;

    core_reset();
    write_register(REG_ALPHA_LO, alpha);
    // Port 1 at alpha 4 keeps its few cells in flight under the bound with
    // six banks, where the store at its bound has four cells free.
    write_register(REG_ALPHA_HI, 32'h55555555);
    load_credits(0, 32);

    generator.defaults();
    generator.length_max = 1;
    generator.depth = 8;
    generator.queue_mask[0] = 16'h00FF;
    generator.queue_mask[1] = 16'h00FF;
    generator.port_expectation[0] = EXPECT_ANY;
    generator.on = 1'b1;
    tick(1400);
    read_register(REG_FREE_CELLS, free);
    read_register(REG_QUEUE_DEPTH + 12'(4 * TRIM_QUEUE_0), headers);
    $display("blocked_port: ALPHA_LO %08h, at the bound %0d cells free, QUEUE_DEPTH_16 %0d", alpha, free, headers);

    open_ready_window();
    tick(200);
    generator.queue_mask[0] = 16'hFF00;
    start = port_cells[1];
    tick(800);
    read_register(REG_FREE_CELLS, free);
    read_register(REG_QUEUE_DEPTH + 12'(4 * TRIM_QUEUE_0), headers);
    close_ready_window("blocked_port");
    $display("blocked_port: port 1 sent %0d cells in %0d cycles, then %0d cells free, QUEUE_DEPTH_16 %0d",
             port_cells[1] - start, 800, free, headers);
    require(port_cells[1] - start >= 700,
            $sformatf("port 1 sent %0d cells in 800 cycles beside a blocked port 0", port_cells[1] - start));

    generator.on = 1'b0;
    wait_sources(200);
    wait_port_quiet(1, 1000);
    load_credits(32, 32);
    drain(4000);
    account(1'b0);
  endtask

  // ---------------------------------------------------------------- core reset
  task automatic run_core_reset();
    tm_packet    probe [2];
    longint      reset_start;
    logic [31:0] free;
    int          depth [QUEUES];
    int          sum;

    cycle_limit = 9000;
    start_run();
    write_register(REG_ALPHA_LO, 32'h66666666);
    write_register(REG_ALPHA_HI, 32'h66666666);
    write_register(REG_QUANTUM_0, 32'h01020304);
    write_register(REG_QUANTUM_3, 32'h0A0B0C0D);

    // fill the buffer with every egress credit used
    editor_0.drain_every = 0;
    editor_1.drain_every = 0;
    generator.port_expectation[0] = EXPECT_ANY;
    generator.port_expectation[1] = EXPECT_ANY;
    generator.on = 1'b1;
    tick(1200);
    require(editor_0.ledger.outstanding == CREDIT_DEFAULT && editor_1.ledger.outstanding == CREDIT_DEFAULT,
            "egress credits not all used before the reset");

    // core reset alone, with cells offered throughout
    rst_request = 1'b0;
    reset_start = cycle;
    tick();
    generator.on = 1'b0;
    source_0.clear();
    source_1.clear();
    probe[0] = model.create(2, 1, EXPECT_INTACT);
    probe[1] = model.create(11, 1, EXPECT_INTACT);
    source_0.push(probe[0], 0, 0);
    source_1.push(probe[1], 0, 0);
    editor_0.drain_every = 2;
    editor_1.drain_every = 2;
    tick(6);
    expect_response(1'b0, REG_FREE_CELLS, '0, RESP_SLVERR);
    expect_response(1'b1, REG_ECC_INJECT, 32'h1, RESP_SLVERR);
    expect_response(1'b1, REG_QUANTUM_1, 32'h05060708, RESP_OKAY);
    while (cycle < reset_start + 48) begin
      tick();
    end
    rst_request = 1'b1;
    tick();
    editor_0.drain_every = 0;
    editor_1.drain_every = 0;
    while (rst_high_edge < reset_start) begin
      tick();
    end

    // the cells offered from the first cycle after the reset get through
    tick(20);
    for (int stream = 0; stream < 2; stream++) begin
      require(probe[stream].start_cycle >= rst_high_edge + 2 && probe[stream].start_cycle <= rst_high_edge + 16,
              $sformatf("stream %0d: cell offered after the reset accepted at %0d, reset ended at %0d", stream,
                        probe[stream].start_cycle, rst_high_edge));
    end
    tick(60);
    require(probe[0].state == PACKET_DELIVERED && probe[1].state == PACKET_DELIVERED,
            "cells offered after the core reset not delivered");

    // configuration kept, status cleared
    expect_register(REG_QUANTUM_0, 32'h01020304);
    expect_register(REG_QUANTUM_1, 32'h05060708);
    expect_register(REG_QUANTUM_3, 32'h0A0B0C0D);
    expect_register(REG_ALPHA_LO, 32'h66666666);
    expect_register(REG_ALPHA_HI, 32'h66666666);
    expect_register(REG_CREDIT_INIT, 32'h00002020);
    expect_register(REG_ECC_INJECT, 32'h0);
    expect_register(REG_DROP_CELLS, 32'h0);
    expect_register(REG_TRIM_PKTS, 32'h0);
    expect_register(REG_FREE_CELLS, TOTAL);

    // every cell usable again, and credits as before the reset
    generator.on = 1'b1;
    tick(1150);
    generator.on = 1'b0;
    wait_sources(400);
    tick(64);
    wait_outstanding(editor_0, CREDIT_DEFAULT, 10);
    wait_outstanding(editor_1, CREDIT_DEFAULT, 10);
    read_register(REG_FREE_CELLS, free);
    read_depths(depth, sum);
    $display("core_reset: free %0d after the refill", free);
    require(sum + int'(free) == TOTAL, $sformatf("depths %0d and free %0d do not add up", sum, free));
    require(int'(free) <= TOTAL / 32, $sformatf("%0d cells free after the refill", free));

    editor_0.drain_every = 1;
    editor_1.drain_every = 1;
    drain(4000);
    account(1'b0);
  endtask

  // ---------------------------------------------------------------- AXI4-Lite reset
  task automatic run_axi_reset();
    axi_request request;
    longint     reset_start;
    longint     cells_before;

    cycle_limit = 8000;
    start_run();
    load_credits(24, 24);
    write_register(REG_QUEUE_ENABLE, 32'h00007FFF);
    write_register(REG_QUANTUM_2, 32'h02020202);
    editor_0.drain_every = 2;

    send(1, 15, 3, EXPECT_DROP);
    send(1, 15, 4, EXPECT_DROP);
    send(1, 15, 5, EXPECT_DROP);
    tick(40);
    generator.queue_mask[0] = 16'h7FFF;
    generator.queue_mask[1] = 16'h7FFF;
    generator.on = 1'b1;
    tick(300);
    expect_register(REG_DROP_CELLS, 12);

    // reset of the AXI4-Lite domain alone, traffic running
    while (!axi.idle()) begin
      tick();
    end
    aresetn_request = 1'b0;
    reset_start = cycle;
    cells_before = cells_in;
    tick(20);

    // queued during the reset, so that the master presents it at the first
    // edge at which it may
    request = new(1'b0, REG_QUEUE_ENABLE, '0);
    axi.read_queue.push_back(request);
    aresetn_request = 1'b1;
    while (!request.done) begin
      tick();
    end
    require(request.first_edge == aresetn_high_edge + 2,
            $sformatf("read first presented at %0d, reset ended at %0d", request.first_edge, aresetn_high_edge));
    require(request.response == RESP_OKAY && request.read_data == 32'h0000FFFF,
            $sformatf("QUEUE_ENABLE after the reset reads %08h", request.read_data));
    require(cells_in - cells_before >= 2 * (cycle - reset_start) - 8, "ingress stalled during the AXI4-Lite reset");

    // defaults back, counters kept, credits not reloaded
    expect_register(REG_CREDIT_INIT, 32'h00002020);
    expect_register(REG_QUANTUM_2, 32'h10101010);
    expect_register(REG_DROP_CELLS, 12);
    generator.on = 1'b0;
    send(0, 15, 3, EXPECT_INTACT);
    send(1, 15, 6, EXPECT_INTACT);
    generator.queue_mask[0] = 16'hFFFF;
    generator.queue_mask[1] = 16'hFFFF;
    run_traffic(300);
    editor_0.drain_every = 1;
    drain(3000);
    account(1'b0);
  endtask

  // ---------------------------------------------------------------- data ECC
  task automatic run_ecc_data();
    int offset;

    cycle_limit = 12000;
    start_run();
    run_traffic(400);
    wait_sources(200);
    tick(16);

    // Every lane takes each kind of error eight times, from both streams and
    // on both ports. The cells held on the other port step through 0, 2, 6,
    // ... 26, which moves the cell in error to another bank each time.
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int kind = 1; kind <= 2; kind++) begin
          for (int stream = 0; stream < 2; stream++) begin
            offset = (2 * round + stream + lane) % 8;
            inject_data_error(stream, (lane + stream + round) % 2, lane, kind, (offset == 0) ? 0 : 4 * offset - 2);
          end
        end
      end
    end
    memory_upsets();

    run_traffic(400);
    drain(2000);
    account(1'b0);
  endtask

  // ECC_INJECT reaches only bits 0 and 1 of a lane. Here every data word
  // written has one bit inverted in its memory instead, and each memory steps
  // that bit through all 128 places, so every data bit of every lane in every
  // bank is corrected. The 1,536 cells give each memory about 190 writes, and
  // every cell read for a port counts once.
  task automatic memory_upsets();
    longint sent_before;

    wait_delivered(400);
    sent_before = cells_out;
    tm_sram_model_pkg::upsets_on = 1'b1;
    for (int packet = 0; packet < 96; packet++) begin
      send(packet % 2, (5 * packet) % 16, 16, EXPECT_INTACT);
    end
    wait_sources(1000);
    tick(16);
    tm_sram_model_pkg::upsets_on = 1'b0;

    wait_delivered(1000);
    model.expected_corrected += int'(cells_out - sent_before);
    expect_register(REG_ECC_CORRECTED, model.expected_corrected);
    expect_register(REG_ECC_UNCORRECTABLE, model.expected_uncorrectable);
  endtask

  // The error goes into the first cell of a three-cell packet, after held
  // cells wait for the other port, whose credits are withheld. A corrected
  // cell must leave intact, an uncorrectable one flagged with its header
  // and other lanes as received, and each is counted once.
  task automatic inject_data_error(int stream, int port, int lane, int kind, int held);
    tm_packet    packet;
    logic [31:0] value;
    int          waited;

    // no cell may be on its way out when the credits change
    wait_delivered(400);
    load_credits((port == 0) ? 32 : 0, (port == 1) ? 32 : 0);
    if (held > 0) begin
      send(1 - stream, 8 * (1 - port) + 7, held, EXPECT_INTACT);
      wait_sources(100);
    end

    value = 32'((lane << 4) | kind);
    write_register(REG_ECC_INJECT, value);
    expect_register(REG_ECC_INJECT, value);
    model.arm_data(kind, lane);
    packet = model.create(8 * port + 2 * lane + kind - 1, 3, EXPECT_INTACT);
    if (stream == 0) begin
      source_0.push(packet, 0, 0);
    end else begin
      source_1.push(packet, 0, 0);
    end
    waited = 0;
    while (packet.state != PACKET_DELIVERED && waited < 400) begin
      tick();
      waited++;
    end
    require(packet.state == PACKET_DELIVERED,
            $sformatf("packet %0d with a data error in lane %0d not delivered", packet.id, lane));
    expect_register(REG_ECC_INJECT, 32'h0);
    expect_register(REG_ECC_CORRECTED, model.expected_corrected);
    expect_register(REG_ECC_UNCORRECTABLE, model.expected_uncorrectable);
    load_credits(32, 32);
  endtask

  // ---------------------------------------------------------------- link ECC
  task automatic run_ecc_link();
    int waited;

    cycle_limit = 12000;
    start_run();
    run_traffic(300);
    drain(2000);

    // one bit: corrected. With the queue empty, the first link that an
    // eight-cell packet writes is its own cell 0 to cell 4.
    write_register(REG_ECC_INJECT, 32'h4);
    model.arm_link(1);
    send(0, 5, 8, EXPECT_INTACT);
    wait_delivered(400);
    expect_register(REG_ECC_INJECT, 32'h0);
    expect_register(REG_ECC_CORRECTED, 1);
    link_error_over_direct_appends();

    // two bits: the packet ends with an error cell and queue 5 stops
    write_register(REG_ECC_INJECT, 32'h8);
    model.arm_link(2);
    egress_log.delete();
    egress_capture = 1'b1;
    send(0, 5, 8, EXPECT_ANY);
    waited = 0;
    while (model.error_cells_seen == 0 && waited < 400) begin
      tick();
      waited++;
    end
    require(model.error_cells_seen == 1, "no error cell after an uncorrectable link entry");
    tick(16);
    egress_capture = 1'b0;
    check_error_cell(0, 5);
    expect_register(REG_QUEUE_DISABLED, 32'h1 << 5);
    expect_register(REG_ECC_UNCORRECTABLE, 1);

    // every other queue unharmed, queue 5 dropped
    generator.drop_mask = 16'h0020;
    run_traffic(400);
    drain(2000);
    account(1'b0);

    // a core reset recovers the queue and its cells
    rst_request = 1'b0;
    tick(16);
    rst_request = 1'b1;
    tick(8);
    expect_register(REG_QUEUE_DISABLED, 32'h0);
    expect_register(REG_FREE_CELLS, TOTAL);
    generator.drop_mask = 16'h0000;
    send(0, 5, 6, EXPECT_INTACT);
    send(1, 5, 9, EXPECT_INTACT);
    run_traffic(200);
    drain(2000);
    account(1'b0);

    // port 1, with its other queues holding cells on every chain
    link_error_beside_held_queues(1, 13, 1);
    expect_register(REG_ECC_CORRECTED, model.expected_corrected);
    link_error_beside_held_queues(1, 13, 2);
    expect_register(REG_QUEUE_DISABLED, 32'h1 << 13);
    generator.drop_mask = 16'h2000;
    run_traffic(300);
    drain(2000);
    account(1'b0);

    // every data queue, its error on chain q mod 4
    for (int queue = 0; queue < DATA_QUEUES; queue++) begin
      link_error_on_chain(queue, queue % 4);
    end
    drain(2000);
    account(1'b0);
  endtask

  // Port 0 starts reading a stream of one-cell packets of queue 3 a few
  // cycles after it begins, and then reads them as fast as they arrive.
  // Depending on that delay, an append finds its chain empty, finds the
  // chain's tail read issued in the same cycle, or links behind the tail.
  // Only the last writes a link, so a one-bit link error armed before the
  // stream lands on such a link or on the first link of the eight-cell
  // packet after it, and must be counted once either way.
  task automatic link_error_over_direct_appends();
    for (int delay = 0; delay <= 5; delay++) begin
      load_credits(0, 32);
      write_register(REG_ECC_INJECT, 32'h4);
      model.arm_link(1);
      for (int index = 0; index < 64; index++) begin
        send(0, 3, 1, EXPECT_INTACT);
      end
      tick(delay);
      load_credits(32, 32);
      wait_sources(400);
      send(1, 6, 8, EXPECT_INTACT);
      wait_delivered(400);
      expect_register(REG_ECC_INJECT, 32'h0);
      expect_register(REG_ECC_CORRECTED, model.expected_corrected);
    end
  endtask

  // A core reset leaves every chain empty and the queue's first cell on
  // chain 0, so a packet of chain cells puts the next packet's cell 0, and
  // the entry in error, on that chain.
  task automatic link_error_on_chain(int queue, int chain);
    int waited;

    rst_request = 1'b0;
    tick(16);
    rst_request = 1'b1;
    tick(8);
    if (chain > 0) begin
      send(0, queue, chain, EXPECT_INTACT);
      wait_delivered(200);
    end

    write_register(REG_ECC_INJECT, 32'h8);
    model.arm_link(2);
    egress_log.delete();
    egress_capture = 1'b1;
    send(1, queue, 8, EXPECT_ANY);
    waited = 0;
    while (model.error_cells_seen == 0 && waited < 400) begin
      tick();
      waited++;
    end
    require(model.error_cells_seen == 1,
            $sformatf("no error cell after an uncorrectable link entry on chain %0d of queue %0d", chain, queue));
    tick(16);
    egress_capture = 1'b0;
    check_error_cell(queue / 8, queue);
    expect_register(REG_QUEUE_DISABLED, 32'h1 << queue);
    expect_register(REG_ECC_UNCORRECTABLE, model.expected_uncorrectable);
  endtask

  // An entry that the check corrects or rejects must change only its own
  // queue's head. Every other data queue of the port holds three packets
  // of eight cells, more than its quantum, so that each still has heads on
  // all four chains when the queue in error is served.
  task automatic link_error_beside_held_queues(int port, int queue, int kind);
    int held;

    load_credits((port == 0) ? 0 : 32, (port == 1) ? 0 : 32);
    held = 0;
    for (int other = 8 * port; other < 8 * port + 8; other++) begin
      if (other != queue) begin
        for (int packet = 0; packet < 3; packet++) begin
          send(held % 2, other, 8, EXPECT_INTACT);
          held++;
        end
      end
    end
    wait_sources(400);
    tick(40);

    // the next entry written is the new packet's cell 0 to cell 4
    write_register(REG_ECC_INJECT, (kind == 1) ? 32'h4 : 32'h8);
    model.arm_link(kind);
    send(0, queue, 8, (kind == 1) ? EXPECT_INTACT : EXPECT_ANY);
    wait_sources(100);
    tick(40);
    load_credits(32, 32);
    wait_delivered(1000);
    expect_register(REG_ECC_INJECT, 32'h0);
    require(kind == 1 || model.error_cells_seen > 0,
            $sformatf("no error cell on port %0d after an uncorrectable link entry", port));
  endtask

  // ---------------------------------------------------------------- alternate
  task automatic run_alternate();
    longint start;
    int     queues [$];
    int     quanta [$];

    cycle_limit = 14000;
    start_run();
    load_credits(0, 0);

    // two queues of port 0, one-cell packets, quantum 1
    write_register(REG_QUANTUM_0, 32'h10101001);
    write_register(REG_QUANTUM_1, 32'h10100110);
    for (int index = 0; index < 300; index++) begin
      send(0, 0, 1, EXPECT_INTACT);
      send(1, 5, 1, EXPECT_INTACT);
    end
    wait_sources(800);
    tick(20);
    load_credits(32, 0);
    while (port_cells[0] == 0) begin
      tick();
    end
    start = port_cells[0];
    tick(500);
    $display("alternate: port 0 sent %0d cells in 500 cycles", port_cells[0] - start);
    require(port_cells[0] - start >= 499,
            $sformatf("port 0 sent %0d cells in 500 cycles while two queues alternate", port_cells[0] - start));
    queues = '{0, 5};
    quanta = '{1, 1};
    model.check_shares(0, 0, 500, queues, quanta, 1 + 1 + 2 * 1);
    drain(1000);

    // three queues of port 1 with quanta 2, 4 and 6, all backlogged. Each
    // queue has packets of one length (2, 1 and 4 cells), so that a packet
    // charged at other than its length moves the shares.
    load_credits(0, 0);
    write_register(REG_QUANTUM_2, 32'h10060402);
    write_register(REG_ALPHA_HI, 32'h66666666);
    for (int index = 0; index < 260; index++) begin
      if (index < 80) begin
        send(index % 2, 8, 2, EXPECT_INTACT);
      end
      send((index + 1) % 2, 9, 1, EXPECT_INTACT);
      if (index < 100) begin
        send(index % 2, 10, 4, EXPECT_INTACT);
      end
    end
    wait_sources(1500);
    tick(20);
    load_credits(0, 32);
    while (port_cells[1] == 0) begin
      tick();
    end
    start = port_cells[1];
    tick(600);
    require(port_cells[1] - start >= 598, $sformatf("port 1 sent %0d cells in 600 cycles", port_cells[1] - start));
    queues = '{8, 9, 10};
    quanta = '{2, 4, 6};
    model.check_shares(1, 0, 600, queues, quanta, 2 + 4 + 6 + 2 * 4);
    drain(2000);
    account(1'b0);
    small_quanta();
    resume_after_trim();
  endtask

  // Port 0 sends the cells stored for it once its credits are loaded, and
  // each cell must leave in the cycle after the one before it.
  task automatic send_stored(string name, int cells);
    longint start;
    longint first;
    longint span;
    int     waited;

    start = port_cells[0];
    first = -1;
    waited = 0;
    load_credits(CREDIT_DEFAULT, CREDIT_DEFAULT);
    while (port_cells[0] < start + cells && waited < 4 * cells + 200) begin
      tick();
      waited++;
      if (first < 0 && port_cells[0] > start) begin
        first = cycle;
      end
    end
    span = cycle - first + 1;
    $display("small_quanta: %s: %0d cells in %0d cycles, %0.3f cells per cycle", name, port_cells[0] - start, span,
             real'(port_cells[0] - start) / real'(span));
    require(port_cells[0] - start == cells && span == cells,
            $sformatf("%s: port 0 sent %0d of %0d cells in %0d cycles", name, port_cells[0] - start, cells, span));
    drain(1000);
    load_credits(0, 0);
  endtask

  // Every quantum is 1 (0 in the last case). Each backlog is stored before
  // port 0 gets credits, and its cells must then leave at one per cycle,
  // although the deficits lack more than one round at many packet
  // boundaries.
  task automatic small_quanta();
    int queues [$];
    int quanta [$];
    int first;

    write_register(REG_ALPHA_LO, 32'h66666666);
    write_register(REG_ALPHA_HI, 32'h66666666);
    write_register(REG_QUANTUM_0, 32'h01010101);
    write_register(REG_QUANTUM_1, 32'h01010101);
    write_register(REG_QUANTUM_2, 32'h01010101);
    write_register(REG_QUANTUM_3, 32'h01010101);
    load_credits(0, 0);

    // Queue 1 is chosen first and sends a long packet while queue 0 waits
    // with a positive deficit. Queue 0's only packet then ends with queue 1
    // many rounds below zero.
    send(0, 1, 16, EXPECT_INTACT);
    send(0, 0, 1, EXPECT_INTACT);
    for (int index = 0; index < 9; index++) begin
      send(0, 1, 16, EXPECT_INTACT);
    end
    wait_sources(400);
    tick(20);
    send_stored("last packet of a queue, quantum 1", 161);

    // one queue, quantum 1, two-cell packets
    for (int index = 0; index < 150; index++) begin
      send(index % 2, 0, 2, EXPECT_INTACT);
    end
    wait_sources(400);
    tick(20);
    send_stored("two-cell packets, quantum 1", 300);

    // one queue, 16-cell packets
    for (int index = 0; index < 20; index++) begin
      send(index % 2, 0, 16, EXPECT_INTACT);
    end
    wait_sources(400);
    tick(20);
    send_stored("16-cell packets, quantum 1", 320);

    // two queues with packets of 2 and 3 cells
    for (int index = 0; index < 100; index++) begin
      send(0, 0, 2, EXPECT_INTACT);
      send(1, 1, 3, EXPECT_INTACT);
    end
    wait_sources(600);
    tick(20);
    first = model.log_size(0);
    send_stored("two queues, 2 and 3 cells, quantum 1", 500);
    queues = '{0, 1};
    quanta = '{1, 1};
    model.check_shares(0, first, 300, queues, quanta, 1 + 1 + 2 * 3);

    // eight queues with packets of 1 to 24 cells, 100 cells each
    for (int index = 0; index < 4; index++) begin
      for (int queue = 0; queue < 8; queue++) begin
        int length;
        length = 1 + (3 * queue + 7 * index) % 24;
        send(queue % 2, queue, length, EXPECT_INTACT);
        send((queue + 1) % 2, queue, 25 - length, EXPECT_INTACT);
      end
    end
    wait_sources(800);
    tick(20);
    first = model.log_size(0);
    send_stored("eight queues, 1 to 24 cells, quantum 1", 800);
    queues = '{0, 1, 2, 3, 4, 5, 6, 7};
    quanta = '{1, 1, 1, 1, 1, 1, 1, 1};
    model.check_shares(0, first, 640, queues, quanta, 8 + 2 * 24);

    // a quantum of 0 acts as 1
    write_register(REG_QUANTUM_0, 32'h00000000);
    for (int index = 0; index < 100; index++) begin
      send(index % 2, 0, 3, EXPECT_INTACT);
    end
    wait_sources(400);
    tick(20);
    send_stored("three-cell packets, quantum 0", 300);
    account(1'b0);
  endtask

  // Port 0's backlog is stored while it has no credit. Queue 2 is appended
  // first and holds 32 one-cell packets at quantum 32, so it is served first
  // with a deficit of 32. Queues 3 and 0 hold a 96-cell packet and then
  // 24-cell packets, and queue 1 one packet of 32 cells, all at quantum 1.
  // Queues 3 and 0 are charged their 96 cells while queue 1 waits with a
  // positive deficit, so both are still about 60 rounds below zero when
  // queue 1's packet ends.
  //
  // Each trimmed header is a one-cell packet of queue 7 that fails at its
  // only cell, so the cycle of the failure is known. A 240-cell packet of
  // queue 7 is left open on stream 1 and queue 7's alpha is then set to 1/8,
  // which keeps the cells held for queue 7 above its bound however many
  // cells port 0 frees. Headers are sent in four cases:
  //
  //   (a) one during queue 2's run, which resumes with its deficit positive
  //   (b) one during queue 3's 96-cell packet. Queue 3 is then below zero
  //       and queue 0 positive, so queue 0 takes the port.
  //   (c) three during queue 1's packet, which leave back to back. Queue 1
  //       is then empty and no queue would be positive after one round, so
  //       queue 3, the next backlogged queue after queue 1, takes the port.
  //   (d) one during the second 24-cell packet of queue 3 after that. Queue
  //       3 is back at zero, queue 0 is still more than a round below zero,
  //       and queue 3 holds another packet, so queue 3 resumes.
  task automatic resume_after_trim();
    tm_packet     open_packet;
    tm_packet     case_a [$];
    tm_packet     case_b [$];
    tm_packet     case_c [$];
    tm_packet     case_d [$];
    tm_packet     headers [$];
    egress_cell_t sent [$];
    longint       start;
    int           cells;
    int           waited;
    int           idle;
    longint       first_idle;

    load_credits(0, 0);
    write_register(REG_QUANTUM_0, 32'h01200101);
    write_register(REG_ALPHA_LO, 32'h66666666);

    // backlog of port 0, queue 2 first
    for (int index = 0; index < 32; index++) begin
      send(0, 2, 1, EXPECT_INTACT);
    end
    send(0, 3, 96, EXPECT_INTACT);
    send(0, 0, 96, EXPECT_INTACT);
    send(0, 1, 32, EXPECT_INTACT);
    for (int index = 0; index < 3; index++) begin
      send(0, 3, 24, EXPECT_INTACT);
    end
    send(0, 0, 24, EXPECT_INTACT);

    // open packet of queue 7
    open_packet = model.create(7, 255, EXPECT_ANY);
    source_1.push_part(open_packet, 0, 240);
    wait_sources(800);
    tick(20);
    write_register(REG_ALPHA_LO, 32'h06666666);

    // credits, and headers at the four points
    egress_log.delete();
    egress_capture = 1'b1;
    start = port_cells[0];
    load_credits(CREDIT_DEFAULT, CREDIT_DEFAULT);
    while (port_cells[0] < start + 4) begin
      tick();
    end
    case_a.push_back(send_trim());
    wait_packets(3, 1);
    case_b.push_back(send_trim());
    wait_packets(1, 1);
    repeat (3) begin
      case_c.push_back(send_trim());
    end
    wait_packets(3, 3);
    case_d.push_back(send_trim());

    // the backlog and six headers
    cells = 32 + 2 * 96 + 32 + 4 * 24 + 6;
    waited = 0;
    while (port_cells[0] < start + cells && waited < 4 * cells) begin
      tick();
      waited++;
    end
    tick(8);
    egress_capture = 1'b0;

    // one cell per cycle
    foreach (egress_log[k]) begin
      if (egress_log[k].port == 0) begin
        sent.push_back(egress_log[k]);
      end
    end
    require(sent.size() == cells, $sformatf("resume_after_trim: port 0 sent %0d of %0d cells", sent.size(), cells));
    if (sent.size() == 0) begin
      return;
    end
    idle = 0;
    first_idle = -1;
    for (int k = 1; k < sent.size(); k++) begin
      if (sent[k].cycle != sent[k - 1].cycle + 1 && first_idle < 0) begin
        first_idle = sent[k - 1].cycle + 1;
      end
      idle += int'(sent[k].cycle - sent[k - 1].cycle - 1);
    end
    $display("resume_after_trim: %0d cells in %0d cycles", sent.size(), sent[$].cycle - sent[0].cycle + 1);
    require(idle == 0,
            $sformatf("resume_after_trim: port 0 idle in %0d cycles, the first at cycle %0d", idle, first_idle));

    // each case
    check_resume("(a) interrupted queue positive", sent, case_a, 2, 2);
    check_resume("(b) interrupted queue below zero, the next one positive", sent, case_b, 3, 0);
    check_resume("(c) interrupted queue empty, no queue positive after a round", sent, case_c, 1, 3);
    check_resume("(d) interrupted queue at zero with a packet, the others below zero", sent, case_d, 3, 3);

    // every header at the first boundary after it waits
    headers = {case_a, case_b, case_c, case_d};
    foreach (headers[h]) begin
      check_boundary(sent, headers[h]);
      require(headers[h].state == PACKET_TRIMMED,
              $sformatf("resume_after_trim: one-cell packet %0d of queue 7 left as %s", headers[h].id,
                        headers[h].state.name()));
    end

    // the open packet is cut too
    source_1.push_part(open_packet, 240, open_packet.length - 240);
    drain(3000);
    require(open_packet.state == PACKET_TRIMMED,
            $sformatf("resume_after_trim: open packet of queue 7 ended as %s", open_packet.state.name()));
    account(1'b0);
  endtask

  function automatic tm_packet send_trim();
    tm_packet packet;
    packet = model.create(7, 1, EXPECT_ANY);
    source_0.push(packet, 0, 0);
    return packet;
  endfunction

  // until port 0 has started count packets of queue
  task automatic wait_packets(int queue, int count);
    int seen;
    int waited;
    seen = 0;
    waited = 0;
    while (seen < count && waited < 1000) begin
      tick();
      waited++;
      seen = 0;
      foreach (egress_log[k]) begin
        if (egress_log[k].port == 0 && !egress_log[k].trim && egress_log[k].header[HDR_SOP_BIT]
            && egress_log[k].header[HDR_QUEUE_LSB +: 4] == 4'(queue)) begin
          seen++;
        end
      end
    end
    require(seen >= count, $sformatf("port 0 started %0d packets of queue %0d, expected %0d", seen, queue, count));
  endtask

  function automatic int position_of(egress_cell_t sent [$], tm_packet packet);
    foreach (sent[k]) begin
      if (sent[k].trim && sent[k].data[TAG_ID_LSB +: 32] == packet.code) begin
        return k;
      end
    end
    return -1;
  endfunction

  // The headers of a case leave back to back after the last cell of a packet
  // of the interrupted queue, and the next cell starts a packet of the
  // resumed queue.
  task automatic check_resume(string name, egress_cell_t sent [$], tm_packet group [$], int interrupted,
                              int resumed);
    int     first;
    int     place;
    int     last;
    int     interrupted_seen;
    int     resumed_seen;
    longint longest;

    first = position_of(sent, group[0]);
    longest = 0;
    foreach (group[h]) begin
      place = position_of(sent, group[h]);
      if (place < 0) begin
        report_error($sformatf("resume_after_trim: %s: header %0d of %0d never left", name, h + 1, group.size()));
        return;
      end
      if (place != first + h) begin
        report_error($sformatf("resume_after_trim: %s: header %0d of %0d left %0d cells after header 1", name, h + 1,
                               group.size(), place - first));
        return;
      end
      if (sent[place].cycle - group[h].start_cycle > longest) begin
        longest = sent[place].cycle - group[h].start_cycle;
      end
    end
    last = first + group.size() - 1;
    if (first <= 0 || last + 1 >= sent.size()) begin
      report_error($sformatf("resume_after_trim: %s: headers not sent between data cells", name));
      return;
    end

    interrupted_seen = sent[first - 1].header[HDR_QUEUE_LSB +: 4];
    resumed_seen = sent[last + 1].header[HDR_QUEUE_LSB +: 4];
    $display("resume_after_trim: %s: %0d header(s) after queue %0d, up to %0d cycles after acceptance, then queue %0d",
             name, group.size(), interrupted_seen, longest, resumed_seen);
    require(!sent[first - 1].trim && interrupted_seen == interrupted,
            $sformatf("resume_after_trim: %s: headers interrupted queue %0d, expected queue %0d", name,
                      interrupted_seen, interrupted));
    require(!sent[last + 1].trim && sent[last + 1].header[HDR_SOP_BIT] === 1'b1 && resumed_seen == resumed,
            $sformatf("resume_after_trim: %s: queue %0d followed the headers at cycle %0d, expected queue %0d",
                      name, resumed_seen, sent[last + 1].cycle, resumed));
  endtask

  // A header waits from at most 9 cycles after its cell is accepted. The
  // choice at a boundary is formed in the cycle of the last cell's issue,
  // and a cell is seen here six edges after its issue, so a data packet that
  // starts to leave 17 or more cycles after that acceptance, before the
  // header, was chosen while the header waited.
  task automatic check_boundary(egress_cell_t sent [$], tm_packet packet);
    int     place;
    int     passed;
    longint latest;

    place = position_of(sent, packet);
    latest = packet.start_cycle + 17;
    passed = -1;
    for (int k = place - 1; k >= 0 && sent[k].cycle >= latest; k--) begin
      if (!sent[k].trim && sent[k].header[HDR_SOP_BIT] === 1'b1) begin
        passed = k;
      end
    end
    if (passed >= 0) begin
      report_error($sformatf("resume_after_trim: queue %0d started at cycle %0d ahead of header %0d, accepted at %0d",
                             sent[passed].header[HDR_QUEUE_LSB +: 4], sent[passed].cycle, packet.id,
                             packet.start_cycle));
    end
  endtask

  // ---------------------------------------------------------------- nearly full
  task automatic run_nearly_full();
    logic [31:0] free;
    int          target;
    int          delivered;

    cycle_limit = 9000;
    start_run();
    write_register(REG_ALPHA_LO, 32'h66666666);
    write_register(REG_ALPHA_HI, 32'h66666666);
    load_credits(0, 0);

    // every bank but one full
    target = (NUM_BANKS - 1) * CELLS_PER_BANK;
    generator.length_min = 1;
    generator.length_max = 8;
    generator.depth = 8;
    generator.on = 1'b1;
    while (model.accepted_cells < target - 16) begin
      tick();
    end
    generator.on = 1'b0;
    wait_sources(100);
    tick(32);
    read_register(REG_FREE_CELLS, free);
    $display("nearly_full: %0d cells stored, %0d free", model.accepted_cells, free);
    require(int'(free) == TOTAL - int'(model.accepted_cells),
            $sformatf("FREE_CELLS %0d with %0d cells stored", free, model.accepted_cells));

    // writes at full rate while both ports read at full rate
    generator.mirrored = 1'b1;
    generator.depth = 32;
    generator.port_expectation[0] = EXPECT_ANY;
    generator.port_expectation[1] = EXPECT_ANY;
    delivered = model.delivered_packets;
    load_credits(32, 32);
    generator.on = 1'b1;
    tick(1200);

    // up to the admission bound, then reads and writes at full rate there
    editor_0.drain_every = 0;
    editor_1.drain_every = 0;
    tick(400);
    read_register(REG_FREE_CELLS, free);
    $display("nearly_full: %0d free at the bound", free);
    require(int'(free) <= TOTAL / 32, $sformatf("%0d cells free at the admission bound", free));
    editor_0.drain_every = 1;
    editor_1.drain_every = 1;
    tick(800);
    generator.on = 1'b0;
    drain(4000);
    require(model.delivered_packets - delivered >= 400,
            $sformatf("only %0d packets delivered near full", model.delivered_packets - delivered));
    account(1'b0);
  endtask

  // ---------------------------------------------------------------- trickle
  task automatic run_trickle();
    cycle_limit = 12000;
    start_run();

    // packets trickle into queues 3 and 11 while their ports drain them
    generator.queue_mask[0] = 16'h0008;
    generator.queue_mask[1] = 16'h0808;
    generator.length_min = 1;
    generator.length_max = 9;
    generator.depth = 1;
    generator.gap_max = 6;
    generator.gap_inside_max = 2;
    run_traffic(2200);
    wait_sources(200);

    // packets for one queue completed in the same cycle
    for (int index = 0; index < 60; index++) begin
      tm_packet first;
      tm_packet second;
      int       gap;
      gap = $urandom_range(8);
      first = model.create(3, 1 + (index % 3) * 2, EXPECT_INTACT);
      second = model.create(3, 1 + (index % 3) * 2, EXPECT_INTACT);
      source_0.push(first, gap, 0);
      source_1.push(second, gap, 0);
      wait_sources(100);
      require(first.done_cycle == second.done_cycle, "paired packets not completed in one cycle");
    end
    drain(2000);
    account(1'b0);

    one_queue();
  endtask

  // Both streams offer a one-cell packet to queue 9 in every cycle while
  // port 1 sends one per cycle, so queue 9 takes two appends in most cycles.
  // At alpha 8 it stays below its bound for the whole window. Packets of 1
  // to 9 cells to queue 9 follow, so that the two packets appended in one
  // cycle share chains, with the second linked behind the first.
  task automatic one_queue();
    logic [31:0] depth;

    core_reset();
    write_register(REG_ALPHA_HI, 32'h66666666);
    generator.defaults();
    generator.queue_mask[0] = 16'h0200;
    generator.queue_mask[1] = 16'h0200;
    generator.length_max = 1;
    generator.depth = 8;

    generator.on = 1'b1;
    open_ready_window();
    tick(1200);
    close_ready_window("one_queue");
    generator.on = 1'b0;
    read_register(REG_QUEUE_DEPTH + 12'(4 * 9), depth);
    $display("one_queue: QUEUE_DEPTH_9 %0d after one-cell packets", depth);
    drain(3000);
    account(1'b0);

    generator.length_max = 9;
    editor_1.delay_max = 8;
    // Queue 9 must stay below its bound at alpha 8, so the run is shorter
    // on fewer banks.
    run_traffic(1500 * NUM_BANKS / 8);
    drain(3000);
    account(1'b0);
    editor_1.delay_max = 0;
  endtask

  // ---------------------------------------------------------------- registers
  task automatic run_registers();
    axi_request  write;
    axi_request  read;
    logic [31:0] pattern;
    logic [11:0] writable [$];
    logic [31:0] masks [$];
    logic [11:0] read_only [$];
    logic [11:0] unmapped [$];
    logic [31:0] saved [$];
    logic [31:0] value;
    longint      reset_start;

    cycle_limit = 9000;
    start_run();

    // defaults
    expect_register(REG_ID, 32'h544D0001);
    expect_register(REG_QUEUE_ENABLE, 32'h0000FFFF);
    expect_register(REG_CREDIT_INIT, 32'h00002020);
    expect_register(REG_ALPHA_LO, 32'h33333333);
    expect_register(REG_ALPHA_HI, 32'h33333333);
    expect_register(REG_QUANTUM_0, 32'h10101010);
    expect_register(REG_QUANTUM_1, 32'h10101010);
    expect_register(REG_QUANTUM_2, 32'h10101010);
    expect_register(REG_QUANTUM_3, 32'h10101010);
    expect_register(REG_ECC_INJECT, 32'h0);
    expect_register(REG_FREE_CELLS, TOTAL);
    expect_register(REG_DROP_CELLS, 32'h0);
    expect_register(REG_TRIM_PKTS, 32'h0);
    expect_register(REG_ECC_CORRECTED, 32'h0);
    expect_register(REG_ECC_UNCORRECTABLE, 32'h0);
    expect_register(REG_COLLISIONS, 32'h0);
    expect_register(REG_QUEUE_DISABLED, 32'h0);
    for (int queue = 0; queue < QUEUES; queue++) begin
      expect_register(REG_QUEUE_DEPTH + 12'(4 * queue), 32'h0);
    end

    // both resets loaded the default credits
    editor_0.drain_every = 0;
    for (int index = 0; index < 40; index++) begin
      send(index % 2, 0, 1, EXPECT_INTACT);
    end
    wait_outstanding(editor_0, CREDIT_DEFAULT, 200);
    tick(20);
    require(editor_0.ledger.outstanding == CREDIT_DEFAULT, "port 0 sent beyond its default credits");
    editor_0.drain_every = 1;
    drain(500);

    // read and write
    writable = '{REG_QUEUE_ENABLE, REG_CREDIT_INIT, REG_ALPHA_LO, REG_ALPHA_HI, REG_QUANTUM_0, REG_QUANTUM_1,
                 REG_QUANTUM_2, REG_QUANTUM_3, REG_ECC_INJECT};
    masks = '{32'h0000FFFF, 32'h0000FFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
              32'hFFFFFFFF, 32'h0000003F};
    foreach (writable[k]) begin
      for (int round = 0; round < 2; round++) begin
        pattern = (round == 0) ? 32'hA5A5A5A5 : 32'h5A5A5A5A;
        if (writable[k] == REG_CREDIT_INIT) begin
          pattern = (round == 0) ? 32'hFFFF1F2E : 32'h00002424;
        end
        write_register(writable[k], pattern);
        expect_register(writable[k], pattern & masks[k]);
      end
    end
    write_register(REG_ECC_INJECT, 32'h0);
    write_register(REG_QUEUE_ENABLE, 32'h0000FFFF);
    write_register(REG_ALPHA_LO, 32'h33333333);
    write_register(REG_ALPHA_HI, 32'h33333333);
    for (int k = 0; k < 4; k++) begin
      write_register(REG_QUANTUM_0 + 12'(4 * k), 32'h10101010);
    end
    load_credits(32, 32);

    // read-only registers ignore writes
    read_only = '{REG_ID, REG_FREE_CELLS, REG_DROP_CELLS, REG_TRIM_PKTS, REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE,
                  REG_COLLISIONS, REG_QUEUE_DISABLED, REG_QUEUE_DEPTH, REG_QUEUE_DEPTH + 12'h044};
    foreach (read_only[k]) begin
      read_register(read_only[k], value);
      write_register(read_only[k], 32'hFFFFFFFF);
      expect_register(read_only[k], value);
    end

    // unmapped addresses
    unmapped = '{12'h00C, 12'h018, 12'h01C, 12'h034, 12'h03C, 12'h05C, 12'h07C, 12'h0C8, 12'h100, 12'hFFC};
    foreach (writable[k]) begin
      read_register(writable[k], value);
      saved.push_back(value);
    end
    foreach (unmapped[k]) begin
      read = new(1'b0, unmapped[k], '0);
      access(read);
      require(read.response == RESP_SLVERR && read.read_data == 32'h0,
              $sformatf("read of unmapped %03h answered %02b with %08h", unmapped[k], read.response, read.read_data));
      expect_response(1'b1, unmapped[k], 32'hFFFFFFFF, RESP_SLVERR);
    end
    foreach (writable[k]) begin
      expect_register(writable[k], saved[k]);
    end

    // a write and a read of one register at one edge
    write = new(1'b1, REG_QUANTUM_3, 32'h11223344);
    read = new(1'b0, REG_QUANTUM_3, '0);
    axi.write_queue.push_back(write);
    axi.read_queue.push_back(read);
    while (!write.done || !read.done) begin
      tick();
    end
    require(write.accept_cycle == read.accept_cycle, "write and read presented together accepted apart");
    require(read.read_data == 32'h10101010, $sformatf("read at the write's edge returned %08h", read.read_data));
    expect_register(REG_QUANTUM_3, 32'h11223344);

    // responses wait for their ready
    write = new(1'b1, REG_QUANTUM_2, 32'h01010101);
    write.hold = 3;
    access(write);
    require(write.response == RESP_OKAY, "held write response changed");
    read = new(1'b0, REG_QUANTUM_2, '0);
    read.hold = 3;
    access(read);
    require(read.response == RESP_OKAY && read.read_data == 32'h01010101, "held read response changed");

    // core-domain registers answer SLVERR during a core reset alone
    rst_request = 1'b0;
    reset_start = cycle;
    tick(6);
    expect_response(1'b0, REG_FREE_CELLS, '0, RESP_SLVERR);
    expect_response(1'b1, REG_ECC_INJECT, 32'h1, RESP_SLVERR);
    expect_response(1'b0, REG_DROP_CELLS, '0, RESP_SLVERR);
    expect_register(REG_ALPHA_LO, 32'h33333333);
    write_register(REG_QUANTUM_0, 32'h0F0E0D0C);
    while (cycle < reset_start + 40) begin
      tick();
    end
    rst_request = 1'b1;
    tick(8);
    expect_register(REG_ECC_INJECT, 32'h0);
    expect_register(REG_QUANTUM_0, 32'h0F0E0D0C);
    send(0, 1, 4, EXPECT_INTACT);
    wait_delivered(200);

    // a credit load takes the new value, and both resets restore the default
    load_credits(8, 8);
    editor_0.drain_every = 0;
    for (int index = 0; index < 20; index++) begin
      send(0, 2, 1, EXPECT_INTACT);
    end
    wait_outstanding(editor_0, 8, 200);
    tick(20);
    require(editor_0.ledger.outstanding == 8, "port 0 sent beyond its loaded credits");
    editor_0.drain_every = 1;
    drain(500);
    account(1'b0);

    wait_axi_cycle();
    rst_request = 1'b0;
    aresetn_request = 1'b0;
    tick(20);
    rst_request = 1'b1;
    aresetn_request = 1'b1;
    tick(12);
    expect_register(REG_CREDIT_INIT, 32'h00002020);
    editor_0.drain_every = 0;
    for (int index = 0; index < 40; index++) begin
      send(index % 2, 3, 1, EXPECT_INTACT);
    end
    wait_outstanding(editor_0, CREDIT_DEFAULT, 200);
    tick(20);
    require(editor_0.ledger.outstanding == CREDIT_DEFAULT, "port 0 sent beyond the default credits");
    editor_0.drain_every = 1;
    drain(500);
    account(1'b0);

    reads_at_reset_end();
  endtask

  // A read of a core-domain register accepted at the first edge at which rst_n
  // is sampled high after a core reset answers OKAY with the value that Table 3
  // gives after a core reset: every cell free, counters, depths, disabled
  // queues and ECC_INJECT at 0 (interface 5). The release moves by one clk
  // cycle per reset, so that over sixteen resets of each register some read is
  // accepted at that first edge.
  task automatic reads_at_reset_end();
    axi_request reads [$];
    axi_request request;
    longint     reset_start;
    longint     end_edge;
    int         at_end;
    int         refused;
    logic [11:0] address;
    logic [31:0] expected;
    logic [11:0] others [5] = '{REG_DROP_CELLS, REG_TRIM_PKTS, REG_QUEUE_DISABLED, REG_ECC_INJECT, REG_QUEUE_DEPTH};

    at_end = 0;
    for (int shift = 0; shift < 32; shift++) begin
      address = (shift < 16) ? REG_FREE_CELLS : others[shift % 5];
      expected = (shift < 16) ? 32'(TOTAL) : 32'h0;
      rst_request = 1'b0;
      reset_start = cycle;
      reads.delete();
      tick(4);
      fork
        begin
          tick(8 + shift % 16);
          rst_request = 1'b1;
        end
        begin
          while (cycle < reset_start + 40) begin
            request = new(1'b0, address, '0);
            reads.push_back(request);
            access(request);
          end
        end
      join
      end_edge = rst_high_edge;
      require(end_edge > reset_start, $sformatf("reset from %0d: no end seen", reset_start));
      refused = 0;
      foreach (reads[k]) begin
        if (reads[k].accept_cycle < end_edge) begin
          refused++;
          require(reads[k].response == RESP_SLVERR,
                  $sformatf("read of %03h accepted at %0d, rst_n sampled low, answered %02b", address,
                            reads[k].accept_cycle, reads[k].response));
        end else begin
          at_end += int'(reads[k].accept_cycle == end_edge);
          require(reads[k].response == RESP_OKAY && reads[k].read_data == expected,
                  $sformatf("read of %03h accepted at %0d, %0d after the reset ended, answered %02b with %0d",
                            address, reads[k].accept_cycle, reads[k].accept_cycle - end_edge, reads[k].response,
                            reads[k].read_data));
        end
      end
      require(refused > 0, $sformatf("reset from %0d: no read accepted during it", reset_start));
    end
    $display("reads_at_reset_end: %0d reads accepted at the first edge after a core reset", at_end);
    require(at_end > 0, "no read accepted at the first edge after a core reset");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("trace_queue=%d", model.trace_queue)) begin
      model.trace_queue = -1;
    end
    $display("tm_slice_tb: run %s, %0d banks, %0d cells", test_name, NUM_BANKS, TOTAL);
    case (test_name)
      "workload":    run_workload();
      "trim":        run_trim();
      "collision":   run_collision();
      "full":        run_full();
      "core_reset":  run_core_reset();
      "axi_reset":   run_axi_reset();
      "ecc_data":    run_ecc_data();
      "ecc_link":    run_ecc_link();
      "alternate":   run_alternate();
      "nearly_full": run_nearly_full();
      "trickle":     run_trickle();
      "registers":   run_registers();
      default: begin
        report_error($sformatf("no run named %s", test_name));
      end
    endcase
    finish_run();
  end

  // axi_phase comes from the chip's clock controller and must alternate
  assert property (@(posedge clk) disable iff (cycle < 3) axi_phase != $past(axi_phase))
    else report_error("axi_phase held for two cycles");

endmodule
