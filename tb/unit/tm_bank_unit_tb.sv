// ============================================================================
// tm_bank_unit_tb.sv : self-checking unit testbench of the bank
// ============================================================================

`timescale 1ps/1ps

module tm_bank_unit_tb;
  import tm_pkg::*;

  localparam int PERIOD = 1250;
  localparam int CELLS  = CELLS_PER_BANK;
  localparam int DEPTH  = 8;

  // ---------------------------------------------------------------- clock and pins
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic                     rst_n;
  logic                     scan_en;
  logic [SCAN_PER_BANK-1:0] scan_in;
  logic [SCAN_PER_BANK-1:0] scan_out;
  logic [DATA_BITS-1:0]     s0_data;
  logic [HDR_BITS-1:0]      s0_hdr;
  logic [3:0]               s0_inject;
  logic [DATA_BITS-1:0]     s1_data;
  logic [HDR_BITS-1:0]      s1_hdr;
  logic [3:0]               s1_inject;
  logic [7:0]               wr0_index;
  logic [7:0]               wr1_index;
  logic                     wr_en;
  logic                     wr_stream;
  logic [7:0]               rd0_index;
  logic [7:0]               rd1_index;
  logic                     rd_en;
  logic                     rd_port;
  logic [7:0]               wk0_index;
  logic [7:0]               wk1_index;
  logic                     wk_en;
  logic                     wk_sel;
  logic [7:0]               lw0_index;
  logic [LINK_BITS-1:0]     lw0_data;
  logic [7:0]               lw1_index;
  logic [LINK_BITS-1:0]     lw1_data;
  logic [1:0]               lw_en;
  logic                     rd_valid;
  logic                     rd_port_out;
  logic [DATA_BITS-1:0]     rd_data;
  logic [HDR_BITS-1:0]      rd_hdr;
  logic                     rd_err;
  logic                     rd_fixed;
  logic [LINK_BITS-1:0]     lk_data;
  logic [3:0]               free_valid;
  logic [23:0]              free_index;
  logic                     lw_done;

  tm_bank dut (.*);

  // ---------------------------------------------------------------- commands
  typedef struct {
    bit                       reset;
    bit                       write;
    bit                       stream;
    bit [7:0]                 write_index;
    bit [3:0]                 inject;
    bit                       port_read;
    bit                       port;
    bit [7:0]                 port_index;
    bit                       walker_read;
    bit                       walker;
    bit [7:0]                 walker_index;
    bit [1:0]                 link_write;
    bit [1:0][7:0]            link_index;
    bit [1:0][LINK_BITS-1:0]  link_data;
  } command_t;

  // pins as the bank's input registers take them
  typedef struct {
    bit                       reset_n;
    bit                       write;
    bit                       stream;
    bit [1:0][7:0]            write_index;
    bit [1:0][DATA_BITS-1:0]  data;
    bit [1:0][HDR_BITS-1:0]   hdr;
    bit [1:0][3:0]            inject;
    bit                       port_read;
    bit                       port;
    bit [1:0][7:0]            port_index;
    bit                       walker_read;
    bit                       walker;
    bit [1:0][7:0]            walker_index;
    bit [1:0]                 link_write;
    bit [1:0][7:0]            link_index;
    bit [1:0][LINK_BITS-1:0]  link_data;
  } sample_t;

  typedef struct {
    bit [DATA_BITS-1:0] data;
    bit [HDR_BITS-1:0]  hdr;
    bit [DATA_BITS-1:0] raw_data;
    bit [HDR_BITS-1:0]  raw_hdr;
    int                 flips [4];
  } cell_t;

  typedef struct {
    bit                 port;
    bit [DATA_BITS-1:0] data;
    bit [HDR_BITS-1:0]  hdr;
    bit                 err;
    bit                 fixed;
  } result_t;

  typedef struct {
    bit [7:0]           index;
    bit [LINK_BITS-1:0] data;
  } entry_t;

  // ---------------------------------------------------------------- reference model
  // A cycle model of the bank's pipeline, written from the bank's timing rules.
  sample_t            in_q;
  bit                 reset_n_model;
  bit                 pending;
  result_t            pending_result;
  bit                 valid_model;
  result_t            result_model;
  bit                 lw_done_model;
  bit [CELLS-1:0]     allocated_model;
  entry_t             queue_model [$];
  cell_t              store [CELLS];
  bit [LINK_BITS-1:0] link_memory [CELLS];
  bit                 link_known [CELLS];
  bit                 link_expected;
  bit                 link_expected_known;
  bit [LINK_BITS-1:0] link_expected_value;

  // ---------------------------------------------------------------- bench state
  int          cycle;
  int          errors;
  bit          checking;
  bit          owned [CELLS];
  bit          reserved [CELLS];
  int          credit;
  int          links_sent;
  int          links_done;
  int          gated_edges;
  string       violate;

  // newest link value sent per index, as the top sees it
  bit [LINK_BITS-1:0] link_sent [CELLS];
  bit                 link_sent_known [CELLS];
  bit [LINK_BITS-1:0] link_sent_at_read [int];

  // coverage of the scenarios that the checks need
  int reads_checked;
  int fixed_seen;
  int err_seen;
  int links_checked;
  int forward_from_input;
  int forward_from_queue;
  int forward_youngest;
  int walker_links;
  int queue_full_seen;
  int reports_checked;

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  // ---------------------------------------------------------------- helpers
  function automatic command_t idle();
    command_t c;
    c = '{default: '0};
    return c;
  endfunction

  function automatic bit [DATA_BITS-1:0] random_data();
    bit [DATA_BITS-1:0] value;
    for (int i = 0; i < DATA_BITS / 32; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic int pick(input bit want_owned);
    int start;
    int index;
    start = $urandom_range(CELLS - 1);
    for (int k = 0; k < CELLS; k++) begin
      index = (start + k) % CELLS;
      if ((owned[index] == want_owned) && !reserved[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int count_owned();
    int total;
    total = 0;
    for (int i = 0; i < CELLS; i++) begin
      total += int'(owned[i]);
    end
    return total;
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic add_write(inout command_t c, input int index, input bit [3:0] inject);
    c.write       = 1'b1;
    c.stream      = 1'($urandom);
    c.write_index = 8'(index);
    c.inject      = inject;
    owned[index]  = 1'b1;
  endtask

  task automatic add_port_read(inout command_t c, input int index);
    c.port_read  = 1'b1;
    c.port       = 1'($urandom);
    c.port_index = 8'(index);
    owned[index] = 1'b0;
  endtask

  task automatic add_walker_read(inout command_t c, input int index);
    c.walker_read  = 1'b1;
    c.walker       = 1'($urandom);
    c.walker_index = 8'(index);
    owned[index]   = 1'b0;
  endtask

  task automatic add_link_write(inout command_t c, input int bus, input int index);
    c.link_write[bus] = 1'b1;
    c.link_index[bus] = 8'(index);
    c.link_data[bus]  = LINK_BITS'($urandom);
    credit--;
    links_sent++;
  endtask

  // ---------------------------------------------------------------- pin drive
  // Buses that this bank does not use carry random values, as the other
  // banks' traffic would.
  task automatic drive(input command_t c);
    rst_n     = ~c.reset;
    s0_data   = random_data();
    s1_data   = random_data();
    s0_hdr    = HDR_BITS'($urandom);
    s1_hdr    = HDR_BITS'($urandom);
    s0_inject = 4'($urandom);
    s1_inject = 4'($urandom);
    wr0_index = 8'($urandom);
    wr1_index = 8'($urandom);
    rd0_index = 8'($urandom);
    rd1_index = 8'($urandom);
    wk0_index = 8'($urandom);
    wk1_index = 8'($urandom);
    lw0_index = 8'($urandom);
    lw1_index = 8'($urandom);
    lw0_data  = LINK_BITS'($urandom);
    lw1_data  = LINK_BITS'($urandom);
    wr_stream = 1'($urandom);
    rd_port   = 1'($urandom);
    wk_sel    = 1'($urandom);

    wr_en = c.write;
    if (c.write) begin
      wr_stream = c.stream;
      if (c.stream) begin
        wr1_index = c.write_index;
        s1_inject = c.inject;
      end else begin
        wr0_index = c.write_index;
        s0_inject = c.inject;
      end
    end

    rd_en = c.port_read;
    if (c.port_read) begin
      rd_port = c.port;
      if (c.port) begin
        rd1_index = c.port_index;
      end else begin
        rd0_index = c.port_index;
      end
    end

    wk_en = c.walker_read;
    if (c.walker_read) begin
      wk_sel = c.walker;
      if (c.walker) begin
        wk1_index = c.walker_index;
      end else begin
        wk0_index = c.walker_index;
      end
    end

    lw_en = c.link_write;
    if (c.link_write[0]) begin
      lw0_index = c.link_index[0];
      lw0_data  = c.link_data[0];
    end
    if (c.link_write[1]) begin
      lw1_index = c.link_index[1];
      lw1_data  = c.link_data[1];
    end
  endtask

  function automatic sample_t sample_pins();
    sample_t s;
    s.reset_n         = rst_n;
    s.write           = wr_en;
    s.stream          = wr_stream;
    s.write_index     = {wr1_index, wr0_index};
    s.data            = {s1_data, s0_data};
    s.hdr             = {s1_hdr, s0_hdr};
    s.inject          = {s1_inject, s0_inject};
    s.port_read       = rd_en;
    s.port            = rd_port;
    s.port_index      = {rd1_index, rd0_index};
    s.walker_read     = wk_en;
    s.walker          = wk_sel;
    s.walker_index    = {wk1_index, wk0_index};
    s.link_write      = lw_en;
    s.link_index      = {lw1_index, lw0_index};
    s.link_data       = {lw1_data, lw0_data};
    return s;
  endfunction

  // ---------------------------------------------------------------- model step
  function automatic result_t expected_result(input cell_t stored, input bit port);
    result_t r;
    r.port  = port;
    r.err   = 1'b0;
    r.fixed = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (stored.flips[lane] == 1) begin
        r.fixed = 1'b1;
      end
      if (stored.flips[lane] >= 2) begin
        r.err = 1'b1;
        r.data[128*lane +: 128] = stored.raw_data[128*lane +: 128];
      end else begin
        r.data[128*lane +: 128] = stored.data[128*lane +: 128];
      end
    end
    r.hdr = (stored.flips[0] >= 2) ? stored.raw_hdr : stored.hdr;
    return r;
  endfunction

  // one rising edge of the bank, from the state before it
  task automatic model_edge();
    sample_t  now;
    bit       reset;
    bit       link_read;
    bit       pop;
    bit [7:0] link_index;
    bit [7:0] write_index;
    int       hits;
    result_t  read_result;
    cell_t    stored;
    int       lane;

    now   = sample_pins();
    reset = ~reset_n_model;

    // link macro
    link_read     = in_q.port_read | in_q.walker_read;
    link_expected = link_read;
    pop           = 1'b0;
    if (link_read) begin
      link_index = in_q.port_read ? in_q.port_index[in_q.port] : in_q.walker_index[in_q.walker];
      link_expected_known = link_known[link_index];
      link_expected_value = link_memory[link_index];
      hits = 0;
      foreach (queue_model[i]) begin
        if (queue_model[i].index == link_index) begin
          link_expected_known = 1'b1;
          link_expected_value = queue_model[i].data;
          hits++;
          forward_from_queue++;
        end
      end
      for (int bus = 0; bus < 2; bus++) begin
        if (in_q.link_write[bus] && (in_q.link_index[bus] == link_index)) begin
          link_expected_known = 1'b1;
          link_expected_value = in_q.link_data[bus];
          hits++;
          forward_from_input++;
        end
      end
      if (hits >= 2) begin
        forward_youngest++;
      end
      if (in_q.walker_read) begin
        walker_links++;
      end
    end else if (queue_model.size() > 0) begin
      link_memory[queue_model[0].index] = queue_model[0].data;
      link_known[queue_model[0].index]  = 1'b1;
      pop = 1'b1;
    end

    // data macros
    if (in_q.write) begin
      write_index          = in_q.write_index[in_q.stream];
      stored.data          = in_q.data[in_q.stream];
      stored.hdr           = in_q.hdr[in_q.stream];
      stored.raw_data      = stored.data;
      stored.raw_hdr       = stored.hdr;
      stored.flips         = '{0, 0, 0, 0};
      lane                 = int'(in_q.inject[in_q.stream][3:2]);
      if (in_q.inject[in_q.stream][1:0] != 2'b00) begin
        stored.raw_data[128*lane]     = ~stored.raw_data[128*lane];
        stored.flips[lane]            = 1;
      end
      if (in_q.inject[in_q.stream][1]) begin
        stored.raw_data[128*lane + 1] = ~stored.raw_data[128*lane + 1];
        stored.flips[lane]            = 2;
      end
      store[write_index] = stored;
    end
    if (in_q.port_read) begin
      read_result = expected_result(store[in_q.port_index[in_q.port]], in_q.port);
    end

    // bitmap
    if (reset) begin
      allocated_model = '0;
    end else begin
      if (in_q.write) begin
        allocated_model[in_q.write_index[in_q.stream]] = 1'b1;
      end
      if (link_read) begin
        allocated_model[link_index] = 1'b0;
      end
    end

    // deferred link queue
    if (reset) begin
      queue_model.delete();
    end else begin
      if (pop) begin
        void'(queue_model.pop_front());
      end
      for (int bus = 0; bus < 2; bus++) begin
        if (in_q.link_write[bus]) begin
          queue_model.push_back('{index: in_q.link_index[bus], data: in_q.link_data[bus]});
        end
      end
      if (queue_model.size() > DEPTH) begin
        fail("link queue model overflows: the bench broke the credit rule");
      end
      if (queue_model.size() == DEPTH) begin
        queue_full_seen++;
      end
    end
    lw_done_model = ~reset & pop;

    // result pipeline
    valid_model    = ~reset & pending;
    result_model   = pending_result;
    pending        = ~reset & in_q.port_read;
    pending_result = read_result;

    // input registers
    in_q = now;
    if (reset) begin
      in_q.write       = 1'b0;
      in_q.port_read   = 1'b0;
      in_q.walker_read = 1'b0;
      in_q.link_write  = '0;
    end
    reset_n_model = now.reset_n;
  endtask

  // ---------------------------------------------------------------- output checks
  task automatic check_outputs();
    bit [5:0] lowest;
    bit       any;

    if (!checking) begin
      return;
    end

    if ($isunknown({rd_valid, lw_done, free_valid, free_index})) begin
      fail("control output unknown");
    end

    if (rd_valid !== valid_model) begin
      fail($sformatf("rd_valid %b, expected %b", rd_valid, valid_model));
    end else if (valid_model) begin
      reads_checked++;
      if (rd_port_out !== result_model.port) begin
        fail("rd_port_out wrong");
      end
      if (rd_data !== result_model.data) begin
        fail($sformatf("rd_data wrong, lanes differ: %b",
                       {|(rd_data[511:384] ^ result_model.data[511:384]),
                        |(rd_data[383:256] ^ result_model.data[383:256]),
                        |(rd_data[255:128] ^ result_model.data[255:128]),
                        |(rd_data[127:0] ^ result_model.data[127:0])}));
      end
      if (rd_hdr !== result_model.hdr) begin
        fail($sformatf("rd_hdr %h, expected %h", rd_hdr, result_model.hdr));
      end
      if ((rd_err !== result_model.err) || (rd_fixed !== result_model.fixed)) begin
        fail($sformatf("rd_err %b rd_fixed %b, expected %b %b",
                       rd_err, rd_fixed, result_model.err, result_model.fixed));
      end
      fixed_seen += int'(result_model.fixed);
      err_seen   += int'(result_model.err);
    end else if (rd_err || rd_fixed) begin
      fail("rd_err or rd_fixed set without a result");
    end

    if (lw_done !== lw_done_model) begin
      fail($sformatf("lw_done %b, expected %b", lw_done, lw_done_model));
    end

    if (link_expected && link_expected_known) begin
      links_checked++;
      if (lk_data !== link_expected_value) begin
        fail($sformatf("lk_data %h, expected %h", lk_data, link_expected_value));
      end
    end

    for (int q = 0; q < 4; q++) begin
      any    = 1'b0;
      lowest = '0;
      for (int i = 63; i >= 0; i--) begin
        if (!allocated_model[64*q + i]) begin
          any    = 1'b1;
          lowest = 6'(i);
        end
      end
      if ((free_valid[q] !== any) || (any && (free_index[6*q +: 6] !== lowest))) begin
        fail($sformatf("quarter %0d reports %b/%0d, expected %b/%0d",
                       q, free_valid[q], free_index[6*q +: 6], any, lowest));
      end
    end
    reports_checked++;
  endtask

  // ---------------------------------------------------------------- one cycle
  // Inputs change and outputs are read at the falling edge, so a command
  // set in cycle c is taken by the bank's input registers at rising edge c+1.
  task automatic step(input command_t c);
    bit done;
    @(negedge clk);
    cycle++;
    model_edge();
    check_outputs();
    done = lw_done;
    if (checking) begin
      check_top_view();
    end
    drive(c);
    links_done += int'(done);
    credit     += int'(done);
    for (int bus = 0; bus < 2; bus++) begin
      if (c.link_write[bus]) begin
        link_sent[c.link_index[bus]]       = c.link_data[bus];
        link_sent_known[c.link_index[bus]] = 1'b1;
      end
    end
    if (c.port_read || c.walker_read) begin
      expect_newest_link(c);
    end
  endtask

  // the newest link sent at or before the read's own cycle must come back
  task automatic expect_newest_link(input command_t c);
    bit [7:0] index;
    index = c.port_read ? c.port_index : c.walker_index;
    if (link_sent_known[index]) begin
      link_sent_at_read[cycle + 2] = link_sent[index];
    end
  endtask

  task automatic check_top_view();
    if (link_sent_at_read.exists(cycle)) begin
      if (lk_data !== link_sent_at_read[cycle]) begin
        fail("lk_data is not the newest link sent for its index");
      end
      link_sent_at_read.delete(cycle);
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      step(idle());
    end
  endtask

  // ---------------------------------------------------------------- resets
  task automatic reset_bank(input int count);
    command_t c;
    c       = idle();
    c.reset = 1'b1;
    repeat (count) begin
      step(c);
    end

    // The caller's own registers leave reset with the bank's reset pin, so
    // its first command comes one cycle after the pin rises.
    step(idle());
    for (int i = 0; i < CELLS; i++) begin
      owned[i] = 1'b0;
    end
    link_sent_at_read.delete();
    for (int i = 0; i < CELLS; i++) begin
      link_sent_known[i] = 1'b0;
    end
    credit     = DEPTH;
    links_sent = 0;
    links_done = 0;
  endtask

  // wait until every deferred link write has reached the macro
  task automatic drain();
    int guard;
    guard = 0;
    while ((links_done != links_sent) && (guard < 100)) begin
      step(idle());
      guard++;
    end
    idle_cycles(4);
    if (links_done != links_sent) begin
      fail($sformatf("lw_done count %0d, link writes %0d", links_done, links_sent));
    end
  endtask

  // ---------------------------------------------------------------- random traffic
  task automatic random_cycle(input int write_pct, input int read_pct, input int walker_pct,
                              input int link_pct, input int inject_pct);
    command_t c;
    int       index;
    bit [3:0] inject;
    c = idle();

    if (($urandom_range(99) < write_pct) && (pick(1'b0) >= 0)) begin
      inject = {2'($urandom), 2'b00};
      if ($urandom_range(99) < inject_pct) begin
        inject[1:0] = ($urandom_range(1) == 1) ? 2'b01 : 2'b10;
      end
      add_write(c, pick(1'b0), inject);
    end else if (($urandom_range(99) < read_pct) && (pick(1'b1) >= 0)) begin
      add_port_read(c, pick(1'b1));
    end

    if (!c.port_read && ($urandom_range(99) < walker_pct)) begin
      index = pick(1'b1);
      if ((index >= 0) && !(c.write && (index == int'(c.write_index)))) begin
        add_walker_read(c, index);
      end
    end

    for (int bus = 0; bus < 2; bus++) begin
      if ((credit > 0) && ($urandom_range(99) < link_pct)) begin
        case ($urandom_range(2))
          0: index = $urandom_range(CELLS - 1);
          1: index = c.port_read ? int'(c.port_index) : int'(c.walker_index);
          default: index = pick(1'b1);
        endcase
        if (index >= 0) begin
          add_link_write(c, bus, index);
        end
      end
    end

    step(c);
  endtask

  // ---------------------------------------------------------------- directed tests
  task automatic test_link_fill();
    command_t c;
    int       next;
    next = 0;
    while (next < CELLS) begin
      c = idle();
      for (int bus = 0; bus < 2; bus++) begin
        if ((credit > 0) && (next < CELLS)) begin
          add_link_write(c, bus, next);
          next++;
        end
      end
      step(c);
    end
    drain();
  endtask

  task automatic test_data_random(input int count);
    command_t c;
    int       index;
    repeat (count) begin
      c = idle();
      index = pick(1'b0);
      if (index >= 0) begin
        add_write(c, index, 4'b0000);
      end
      step(c);
    end
    repeat (count) begin
      c = idle();
      index = pick(1'b1);
      if (index >= 0) begin
        add_port_read(c, index);
      end
      step(c);
    end
    idle_cycles(4);
  endtask

  task automatic test_injection();
    command_t c;
    int       index;
    for (int k = 0; k < 16; k++) begin
      c     = idle();
      index = pick(1'b0);
      add_write(c, index, {2'(k / 2), (k % 2 == 0) ? 2'b01 : 2'b10});
      c.stream = 1'(k / 8);
      step(c);
      idle_cycles(1);
      c = idle();
      add_port_read(c, index);
      step(c);
    end
    idle_cycles(4);
  endtask

  // flip bits in the macros behind the bank's back, at most two per lane
  task automatic flip_bit(input int index, input int macro, input int position);
    if (macro < 4) begin
      case (macro)
        0: dut.u_data_sram_0.u_macro.memory[index][position] = ~dut.u_data_sram_0.u_macro.memory[index][position];
        1: dut.u_data_sram_1.u_macro.memory[index][position] = ~dut.u_data_sram_1.u_macro.memory[index][position];
        2: dut.u_data_sram_2.u_macro.memory[index][position] = ~dut.u_data_sram_2.u_macro.memory[index][position];
        default: dut.u_data_sram_3.u_macro.memory[index][position] = ~dut.u_data_sram_3.u_macro.memory[index][position];
      endcase
      store[index].raw_data[128*macro + position] = ~store[index].raw_data[128*macro + position];
      store[index].flips[macro]++;
    end else begin
      dut.u_check_sram.u_macro.memory[index][position] = ~dut.u_check_sram.u_macro.memory[index][position];
      if (position < HDR_BITS) begin
        store[index].raw_hdr[position] = ~store[index].raw_hdr[position];
        store[index].flips[0]++;
      end else if (position < 60) begin
        store[index].flips[(position - HDR_BITS) / 9]++;
      end
    end
  endtask

  task automatic test_flips(input int count);
    command_t c;
    int       index;
    int       macro;
    int       position;
    int       lane;
    int       flips;
    int       flipped [$];
    repeat (count) begin
      c     = idle();
      index = pick(1'b0);
      add_write(c, index, 4'b0000);
      step(c);
      idle_cycles(3);
      flips = $urandom_range(1, 3);
      flipped.delete();
      for (int f = 0; f < flips; f++) begin
        macro    = $urandom_range(4);
        position = (macro < 4) ? $urandom_range(127) : $urandom_range(63);
        lane     = (macro < 4) ? macro : ((position < 33) ? 0 : (position - HDR_BITS) / 9);
        if ((128 * macro + position) inside {flipped}) begin
          continue;
        end
        if (((macro == 4) && (position >= 60)) || (store[index].flips[lane] < 2)) begin
          flip_bit(index, macro, position);
          flipped.push_back(128 * macro + position);
        end
      end
      c = idle();
      add_port_read(c, index);
      step(c);
    end
    idle_cycles(4);
  endtask

  // every stored bit flipped once, 64 cells at a time
  task automatic test_flip_sweep();
    command_t c;
    int       cells [$];
    int       place;
    for (int first = 0; first < 4 * 128 + 64; first += 64) begin
      cells.delete();
      for (int k = 0; k < 64; k++) begin
        c = idle();
        cells.push_back(pick(1'b0));
        add_write(c, cells[k], 4'b0000);
        step(c);
      end
      idle_cycles(3);
      for (int k = 0; k < 64; k++) begin
        place = first + k;
        flip_bit(cells[k], place / 128, (place < 4 * 128) ? place % 128 : place - 4 * 128);
      end
      for (int k = 0; k < 64; k++) begin
        c = idle();
        add_port_read(c, cells[k]);
        step(c);
      end
    end
    idle_cycles(4);
  endtask

  // same-cycle forwarding from the input registers, both buses and walkers
  task automatic test_link_same_cycle();
    command_t c;
    int       index;
    for (int k = 0; k < 12; k++) begin
      c     = idle();
      index = pick(1'b0);
      add_write(c, index, 4'b0000);
      step(c);
      idle_cycles(1);
      c = idle();
      if (k % 3 == 0) begin
        add_link_write(c, 0, index);
      end else if (k % 3 == 1) begin
        add_link_write(c, 1, index);
      end else begin
        add_link_write(c, 0, index);
        add_link_write(c, 1, index);
      end
      if (k % 2 == 0) begin
        add_port_read(c, index);
      end else begin
        add_walker_read(c, index);
      end
      step(c);
      drain();
    end
  endtask

  // port reads hold the link macro every cycle while link writes pile up
  task automatic test_link_backlog();
    command_t c;
    int       hot [4];
    int       index;
    int       cold [$];
    for (int h = 0; h < 4; h++) begin
      hot[h] = pick(1'b0);
      c = idle();
      add_write(c, hot[h], 2'b00);
      step(c);
      reserved[hot[h]] = 1'b1;
    end
    repeat (24) begin
      c = idle();
      index = pick(1'b0);
      add_write(c, index, 4'b0000);
      step(c);
      cold.push_back(index);
    end

    // back the queue up to its eight entries with repeated indices
    for (int k = 0; k < 12; k++) begin
      c = idle();
      add_port_read(c, cold.pop_front());
      for (int bus = 0; bus < 2; bus++) begin
        if (credit > 0) begin
          add_link_write(c, bus, hot[(k + bus) % 2]);
        end
      end
      step(c);
    end

    // read the hot cells while the queue is still full
    for (int h = 0; h < 4; h++) begin
      c = idle();
      reserved[hot[h]] = 1'b0;
      if (h % 2 == 0) begin
        add_port_read(c, hot[h]);
      end else begin
        add_walker_read(c, hot[h]);
        add_write(c, pick(1'b0), 2'b00);
      end
      step(c);
    end

    while (cold.size() > 0) begin
      c = idle();
      add_port_read(c, cold.pop_front());
      step(c);
    end
    drain();
  endtask

  // the free report changes at edge 2, the link at edge 2 and the data at edge 3
  task automatic test_edge_timing();
    command_t c;
    idle_cycles(4);
    c = idle();
    add_write(c, 64 + 0, 2'b00);
    add_link_write(c, 0, 64);
    step(c);
    step(idle());
    if (free_index[11:6] !== 6'd0) begin
      fail("free report changed one cycle after the write command");
    end
    step(idle());
    if (free_index[11:6] !== 6'd1) begin
      fail("free report unchanged two cycles after the write command");
    end
    idle_cycles(2);

    c = idle();
    add_port_read(c, 64);
    step(c);
    step(idle());
    if ((free_index[11:6] !== 6'd1) || rd_valid) begin
      fail("read took effect one cycle after its command");
    end
    step(idle());
    if ((free_index[11:6] !== 6'd0) || rd_valid) begin
      fail("free report did not take the read two cycles after its command");
    end
    if (lk_data !== link_sent[64]) begin
      fail("lk_data not valid in the second cycle after the read command");
    end
    step(idle());
    if (!rd_valid) begin
      fail("rd_valid not high in the third cycle after the read command");
    end
    step(idle());
    if (rd_valid) begin
      fail("rd_valid still high after its result");
    end
  endtask

  // a lone read opens the gate for exactly four edges
  task automatic test_clock_gate();
    command_t c;
    int       index;
    int       edges_before;
    idle_cycles(8);
    edges_before = gated_edges;
    idle_cycles(10);
    if (gated_edges != edges_before) begin
      fail($sformatf("clock gate open while idle (%0d edges)", gated_edges - edges_before));
    end
    index = pick(1'b0);
    c = idle();
    add_write(c, index, 4'b0000);
    step(c);
    idle_cycles(8);
    c = idle();
    add_port_read(c, index);
    edges_before = gated_edges;
    step(c);
    idle_cycles(12);
    if (gated_edges - edges_before != 4) begin
      fail($sformatf("a lone read clocked the bank %0d times, expected 4", gated_edges - edges_before));
    end

    // scan shift opens the gate on every edge
    scan_en = 1'b1;
    edges_before = gated_edges;
    idle_cycles(6);
    scan_en = 1'b0;
    if (gated_edges - edges_before != 6) begin
      fail($sformatf("scan_en gave %0d gated edges in 6 cycles", gated_edges - edges_before));
    end
    idle_cycles(4);
  endtask

  // fill, let the gate close, reset with nothing pending, fill again from the report
  task automatic test_idle_reset();
    command_t c;
    int       edges_before;
    int       quarter;
    int       last_used [4];
    int       index;
    int       guard;
    repeat (200) begin
      c = idle();
      index = pick(1'b0);
      if (index >= 0) begin
        add_write(c, index, 4'b0000);
      end
      step(c);
    end
    idle_cycles(8);
    edges_before = gated_edges;
    reset_bank(8);
    if (gated_edges - edges_before < 6) begin
      fail("clock gate stayed shut during reset");
    end
    step(idle());
    if (free_valid !== 4'b1111 || free_index !== 24'd0) begin
      fail("reset left cells allocated");
    end

    // a quarter is not used again until its report reflects the last write
    // The report seen in cycle c covers commands up to cycle c-2, so a
    // quarter written in cycle d is used again from cycle d+3.
    last_used = '{-8, -8, -8, -8};
    quarter   = 0;
    guard     = 0;
    while ((count_owned() < CELLS) && (guard < 2 * CELLS)) begin
      c = idle();
      for (int k = 0; k < 4; k++) begin
        quarter = (quarter + 1) % 4;
        if (free_valid[quarter] && (cycle - last_used[quarter] >= 2) && !c.write) begin
          index = 64 * quarter + int'(free_index[6*quarter +: 6]);
          if (owned[index]) begin
            fail($sformatf("report offers allocated index %0d", index));
          end
          add_write(c, index, 4'b0000);
          last_used[quarter] = cycle + 1;
        end
      end
      step(c);
      guard++;
    end
    if (count_owned() < CELLS) begin
      fail("refill from the free report stalled");
    end
    idle_cycles(4);
    if (free_valid !== 4'b0000) begin
      fail("free cells reported with every cell written");
    end
    for (int i = 0; i < CELLS; i++) begin
      c = idle();
      add_port_read(c, i);
      step(c);
    end
    idle_cycles(4);
  endtask

  // reset lands on traffic already in flight
  task automatic test_busy_reset();
    repeat (300) begin
      random_cycle(45, 45, 20, 60, 5);
    end
    reset_bank(10);
    random_cycle(100, 0, 0, 100, 0);
    repeat (300) begin
      random_cycle(45, 45, 20, 60, 5);
    end
    while (count_owned() > 0) begin
      random_cycle(0, 100, 30, 30, 0);
    end
    drain();
  endtask

  // ---------------------------------------------------------------- contract breaks
  // Each mode breaks one rule of the bank's callers. The bank's assertions
  // must stop the run, so reaching the end of the mode is a failure.
  task automatic test_violation();
    command_t c;
    int       cells [$];
    for (int k = 0; k < 8; k++) begin
      c = idle();
      cells.push_back(pick(1'b0));
      add_write(c, cells[k], 2'b00);
      step(c);
    end
    idle_cycles(3);
    checking = 1'b0;
    c = idle();
    case (violate)
      "write_allocated": begin
        add_write(c, cells[0], 2'b00);
      end
      "write_with_read": begin
        add_write(c, pick(1'b0), 2'b00);
        add_port_read(c, cells[0]);
      end
      "read_free": begin
        add_port_read(c, pick(1'b0));
      end
      "walker_with_read": begin
        add_port_read(c, cells[0]);
        add_walker_read(c, cells[1]);
      end
      "link_overflow": begin
        // two link writes a cycle while port reads hold the link macro
        for (int k = 0; k < 7; k++) begin
          c = idle();
          add_port_read(c, cells[k]);
          c.link_write = 2'b11;
          step(c);
        end
        c = idle();
      end
      default: begin
        $fatal(1, "unknown violation %s", violate);
      end
    endcase
    step(c);
    idle_cycles(6);
    $display("BENCH FAIL: the run went on past the %s violation", violate);
    $fatal(1, "violation not stopped by an assertion");
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("violate=%s", violate)) begin
      violate = "";
    end

    scan_en  = 1'b0;
    scan_in  = '0;
    cycle    = 0;
    errors   = 0;
    checking = 1'b0;
    drive(idle());
    rst_n = 1'b0;
    reset_n_model = 1'b0;
    in_q = sample_pins();
    for (int i = 0; i < CELLS; i++) begin
      owned[i]      = 1'b0;
      reserved[i]   = 1'b0;
      link_known[i] = 1'b0;
    end

    reset_bank(3);
    checking = 1'b1;
    reset_bank(7);

    if (violate != "") begin
      test_violation();
    end

    // a write in the first cycle after the reset
    random_cycle(100, 0, 0, 0, 0);

    test_link_fill();
    test_edge_timing();
    test_data_random(120);
    test_injection();
    test_flip_sweep();
    test_flips(200);
    test_link_same_cycle();
    test_link_backlog();
    repeat (2000) begin
      random_cycle(40, 40, 25, 40, 3);
    end
    while (count_owned() > 0) begin
      random_cycle(0, 100, 30, 30, 0);
    end
    drain();
    test_clock_gate();
    test_idle_reset();
    test_busy_reset();

    // every scenario must have been reached
    if (reads_checked < 1000)    fail("too few reads checked");
    if (fixed_seen < 20)         fail("too few corrected reads");
    if (err_seen < 20)           fail("too few uncorrectable reads");
    if (links_checked < 1000)    fail("too few link reads checked");
    if (forward_from_input < 10) fail("too few forwards from the input registers");
    if (forward_from_queue < 10) fail("too few forwards from the queue");
    if (forward_youngest < 10)   fail("too few reads with several queued entries");
    if (walker_links < 100)      fail("too few walker reads");
    if (queue_full_seen < 2)     fail("link queue never full");

    $display("cycles %0d, reports %0d, reads %0d (fixed %0d, uncorrectable %0d), links %0d (walker %0d)",
             cycle, reports_checked, reads_checked, fixed_seen, err_seen, links_checked, walker_links);
    $display("forwarded from inputs %0d, from queue %0d, youngest of several %0d, queue full %0d",
             forward_from_input, forward_from_queue, forward_youngest, queue_full_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
