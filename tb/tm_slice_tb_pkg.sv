// ============================================================================
// tm_slice_tb_pkg.sv : stream drivers, editor, AXI4-Lite master
// ============================================================================

`timescale 1ns/1ps

package tm_slice_tb_pkg;

  import tm_pkg::*;
  import tm_model_pkg::*;

  // ---------------------------------------------------------------- register map
  localparam logic [11:0] REG_ID                = 12'h000;
  localparam logic [11:0] REG_QUEUE_ENABLE      = 12'h004;
  localparam logic [11:0] REG_CREDIT_INIT       = 12'h008;
  localparam logic [11:0] REG_ALPHA_LO          = 12'h010;
  localparam logic [11:0] REG_ALPHA_HI          = 12'h014;
  localparam logic [11:0] REG_QUANTUM_0         = 12'h020;
  localparam logic [11:0] REG_QUANTUM_1         = 12'h024;
  localparam logic [11:0] REG_QUANTUM_2         = 12'h028;
  localparam logic [11:0] REG_QUANTUM_3         = 12'h02C;
  localparam logic [11:0] REG_ECC_INJECT        = 12'h030;
  localparam logic [11:0] REG_FREE_CELLS        = 12'h040;
  localparam logic [11:0] REG_DROP_CELLS        = 12'h044;
  localparam logic [11:0] REG_TRIM_PKTS         = 12'h048;
  localparam logic [11:0] REG_ECC_CORRECTED     = 12'h04C;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h050;
  localparam logic [11:0] REG_COLLISIONS        = 12'h054;
  localparam logic [11:0] REG_QUEUE_DISABLED    = 12'h058;
  localparam logic [11:0] REG_QUEUE_DEPTH       = 12'h080;

  localparam logic [1:0]  RESP_OKAY             = 2'b00;
  localparam logic [1:0]  RESP_SLVERR           = 2'b10;

  localparam int          CREDIT_DEFAULT        = 32;

  // ---------------------------------------------------------------- ingress stream
  // Cells wait here until the stream accepts them; a gap holds a cell back
  // for that many cycles once it reaches the front.
  class stream_source;
    logic [511:0] data[$];
    logic [23:0]  header[$];
    int           gap[$];
    bit           presenting;

    function new();
      this.presenting = 1'b0;
    endfunction

    function void push(tm_packet packet, int gap_before, int gap_inside);
      for (int index = 0; index < packet.length; index++) begin
        data.push_back(packet.data[index]);
        header.push_back(packet.header[index]);
        gap.push_back((index == 0) ? gap_before : gap_inside);
      end
    endfunction

    // cells first to first + count - 1 of a packet, with no gap
    function void push_part(tm_packet packet, int first, int count);
      for (int index = first; index < first + count; index++) begin
        data.push_back(packet.data[index]);
        header.push_back(packet.header[index]);
        gap.push_back(0);
      end
    endfunction

    function int cells();
      return data.size();
    endfunction

    function bit drive(output logic [511:0] cell_data, output logic [23:0] cell_header);
      cell_data = '0;
      cell_header = '0;
      if (data.size() == 0) begin
        return 1'b0;
      end
      if (!presenting) begin
        if (gap[0] > 0) begin
          gap[0] = gap[0] - 1;
          return 1'b0;
        end
        presenting = 1'b1;
      end
      cell_data = data[0];
      cell_header = header[0];
      return 1'b1;
    endfunction

    function void accepted();
      void'(data.pop_front());
      void'(header.pop_front());
      void'(gap.pop_front());
      presenting = 1'b0;
    endfunction

    function void clear();
      data.delete();
      header.delete();
      gap.delete();
      presenting = 1'b0;
    endfunction
  endclass

  // ---------------------------------------------------------------- packet editor
  // Holds the cells that a port sends and returns one credit for each cell
  // it takes out, one cell every drain_every cycles (0 holds them all). With
  // delay_max above 0 it returns each credit instead a random 1 to
  // delay_max cycles after its cell, or later where credits fall due
  // together, as the port carries one credit per cycle.
  class editor_model;
    int              port;
    int              occupancy;
    int              drain_every;
    int              delay_max;
    int              phase;
    longint          clock;
    longint          due[$];
    bit              credit_out;
    tm_credit_ledger ledger;

    function new(int port);
      this.port = port;
      this.occupancy = 0;
      this.drain_every = 1;
      this.delay_max = 0;
      this.phase = 0;
      this.clock = 0;
      this.credit_out = 1'b0;
      this.ledger = new(port, CREDIT_DEFAULT);
    endfunction

    function void receive();
      occupancy++;
      ledger.cell_sent();
      if (delay_max > 0) begin
        due.push_back(clock + longint'($urandom_range(delay_max, 1)));
      end
    endfunction

    function bit step();
      credit_out = 1'b0;
      clock++;
      if (delay_max > 0) begin
        int earliest;
        earliest = -1;
        foreach (due[k]) begin
          if (due[k] <= clock && (earliest < 0 || due[k] < due[earliest])) begin
            earliest = k;
          end
        end
        if (earliest >= 0) begin
          due.delete(earliest);
          occupancy--;
          credit_out = 1'b1;
        end
        return credit_out;
      end
      if (drain_every > 0 && occupancy > 0) begin
        phase++;
        if (phase >= drain_every) begin
          phase = 0;
          occupancy--;
          credit_out = 1'b1;
        end
      end
      return credit_out;
    endfunction

    function void credit_seen();
      ledger.credit_returned();
      credit_out = 1'b0;
    endfunction

    function bit idle();
      return occupancy == 0 && ledger.outstanding == 0;
    endfunction
  endclass

  // ---------------------------------------------------------------- AXI4-Lite master
  class axi_request;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] read_data;
    bit          done;
    longint      first_edge;
    longint      accept_cycle;
    int          hold;
    longint      cells_in;
    longint      cells_out;
    longint      port_out [2];

    function new(bit write, logic [11:0] address, logic [31:0] data);
      this.write = write;
      this.address = address;
      this.data = data;
      this.response = 2'bxx;
      this.read_data = '0;
      this.done = 1'b0;
      this.first_edge = -1;
      this.accept_cycle = -1;
      this.hold = 0;
      this.cells_in = 0;
      this.cells_out = 0;
      this.port_out = '{0, 0};
    endfunction
  endclass

  // One write and one read at a time. Inputs change only after an edge of
  // clk_axi, and a valid holds until its ready.
  class axi_master;
    axi_request  write_queue[$];
    axi_request  read_queue[$];
    axi_request  write_active;
    axi_request  read_active;
    axi_request  write_accepted;
    axi_request  read_accepted;
    bit          write_presented;
    bit          read_presented;
    int          write_wait;
    int          read_wait;
    bit          b_seen;
    logic [1:0]  b_seen_response;
    bit          r_seen;
    logic [1:0]  r_seen_response;
    logic [31:0] r_seen_data;

    bit          awvalid;
    bit          wvalid;
    bit          bready;
    bit          arvalid;
    bit          rready;
    logic [11:0] awaddr;
    logic [11:0] araddr;
    logic [31:0] wdata;

    function new();
      write_active = null;
      read_active = null;
      write_accepted = null;
      read_accepted = null;
      write_presented = 1'b0;
      read_presented = 1'b0;
      write_wait = 0;
      read_wait = 0;
      b_seen = 1'b0;
      r_seen = 1'b0;
      b_seen_response = '0;
      r_seen_response = '0;
      r_seen_data = '0;
      awvalid = 1'b0;
      wvalid = 1'b0;
      bready = 1'b1;
      arvalid = 1'b0;
      rready = 1'b1;
      awaddr = '0;
      araddr = '0;
      wdata = '0;
    endfunction

    function bit idle();
      return write_active == null && read_active == null && write_queue.size() == 0 && read_queue.size() == 0;
    endfunction

    // at an edge of clk_axi, with the values that the slave saw
    function void sample(bit awready, bit wready, bit bvalid, logic [1:0] bresp, bit arready, bit rvalid,
                         logic [1:0] rresp, logic [31:0] rdata, longint cycle);
      write_accepted = null;
      read_accepted = null;

      // write response
      if (write_active != null && !write_presented) begin
        if (bvalid) begin
          require(!b_seen || bresp == b_seen_response, "s_axi_bresp changed while s_axi_bvalid waited");
          if (bready) begin
            write_active.response = bresp;
            write_active.done = 1'b1;
            write_active = null;
            b_seen = 1'b0;
          end else begin
            b_seen = 1'b1;
            b_seen_response = bresp;
          end
        end else begin
          require(!b_seen, "s_axi_bvalid fell before s_axi_bready");
          write_wait++;
          require(write_wait < 32, "no write response within 32 edges of clk_axi");
        end
      end else begin
        require(!bvalid, "s_axi_bvalid with no write waiting");
      end

      // read response
      if (read_active != null && !read_presented) begin
        if (rvalid) begin
          require(!r_seen || (rresp == r_seen_response && rdata == r_seen_data),
                  "s_axi_rresp or s_axi_rdata changed while s_axi_rvalid waited");
          if (rready) begin
            read_active.response = rresp;
            read_active.read_data = rdata;
            read_active.done = 1'b1;
            read_active = null;
            r_seen = 1'b0;
          end else begin
            r_seen = 1'b1;
            r_seen_response = rresp;
            r_seen_data = rdata;
          end
        end else begin
          require(!r_seen, "s_axi_rvalid fell before s_axi_rready");
          read_wait++;
          require(read_wait < 32, "no read response within 32 edges of clk_axi");
        end
      end else begin
        require(!rvalid, "s_axi_rvalid with no read waiting");
      end

      // acceptance
      if (write_presented) begin
        if (write_active.first_edge < 0) begin
          write_active.first_edge = cycle;
        end
        require(awready == wready, "s_axi_awready and s_axi_wready differ on a write");
        if (awready && wready) begin
          write_presented = 1'b0;
          write_active.accept_cycle = cycle;
          write_accepted = write_active;
          write_wait = 0;
        end else begin
          write_wait++;
          require(write_wait < 16, $sformatf("write of %03h not accepted in 16 edges", write_active.address));
        end
      end
      if (read_presented) begin
        if (read_active.first_edge < 0) begin
          read_active.first_edge = cycle;
        end
        if (arready) begin
          read_presented = 1'b0;
          read_active.accept_cycle = cycle;
          read_accepted = read_active;
          read_wait = 0;
        end else begin
          read_wait++;
          require(read_wait < 16, $sformatf("read of %03h not accepted in 16 edges", read_active.address));
        end
      end
    endfunction

    // after an edge of clk_axi
    function void drive();
      if (write_active == null && write_queue.size() > 0) begin
        write_active = write_queue.pop_front();
        write_presented = 1'b1;
        b_seen = 1'b0;
      end
      if (read_active == null && read_queue.size() > 0) begin
        read_active = read_queue.pop_front();
        read_presented = 1'b1;
        r_seen = 1'b0;
      end
      // nested tests, as a null handle must not be dereferenced
      awvalid = write_presented;
      wvalid = write_presented;
      awaddr = 12'h000;
      wdata = 32'h0;
      bready = 1'b1;
      if (write_active != null) begin
        if (b_seen && write_active.hold > 0) begin
          write_active.hold--;
        end
        if (write_presented) begin
          awaddr = write_active.address;
          wdata = write_active.data;
        end
        bready = (write_active.hold == 0);
      end
      arvalid = read_presented;
      araddr = 12'h000;
      rready = 1'b1;
      if (read_active != null) begin
        if (r_seen && read_active.hold > 0) begin
          read_active.hold--;
        end
        if (read_presented) begin
          araddr = read_active.address;
        end
        rready = (read_active.hold == 0);
      end
    endfunction
  endclass

  // ---------------------------------------------------------------- traffic generator
  // Keeps both streams supplied. In mirrored mode the streams send packets
  // of equal length to the same queue number on opposite ports, so both
  // ports carry equal load.
  class traffic_generator;
    tm_reference_model model;
    stream_source      source[2];
    bit                on;
    bit                mirrored;
    int                length_min;
    int                length_max;
    bit [15:0]         queue_mask[2];
    bit [15:0]         drop_mask;
    expect_t           port_expectation[2];
    int                depth;
    int                gap_max;
    int                gap_inside_max;
    int                pair_port;

    function new(tm_reference_model model, stream_source source_0, stream_source source_1);
      this.model = model;
      this.source[0] = source_0;
      this.source[1] = source_1;
      this.pair_port = 0;
      defaults();
    endfunction

    function void defaults();
      on = 1'b0;
      mirrored = 1'b0;
      length_min = 1;
      length_max = 12;
      queue_mask[0] = 16'hFFFF;
      queue_mask[1] = 16'hFFFF;
      drop_mask = 16'h0000;
      port_expectation[0] = EXPECT_INTACT;
      port_expectation[1] = EXPECT_INTACT;
      depth = 24;
      gap_max = 0;
      gap_inside_max = 0;
    endfunction

    function int draw_length();
      return length_min + int'($urandom_range(length_max - length_min));
    endfunction

    function int draw_queue(bit [15:0] mask);
      int choices[$];
      for (int queue = 0; queue < DATA_QUEUES; queue++) begin
        if (mask[queue]) begin
          choices.push_back(queue);
        end
      end
      return choices[$urandom_range(choices.size() - 1)];
    endfunction

    function expect_t expectation_of(int queue);
      if (drop_mask[queue]) begin
        return EXPECT_DROP;
      end
      return port_expectation[(queue >> 3) & 1];
    endfunction

    function void send(int stream, int queue, int length, int gap_before, int gap_inside);
      tm_packet packet;
      packet = model.create(queue, length, expectation_of(queue));
      source[stream].push(packet, gap_before, gap_inside);
    endfunction

    function void step();
      if (!on) begin
        return;
      end
      if (mirrored) begin
        while (source[0].cells() < depth || source[1].cells() < depth) begin
          int length;
          int index;
          length = draw_length();
          index = $urandom_range(7);
          send(0, pair_port * 8 + index, length, 0, 0);
          send(1, (1 - pair_port) * 8 + index, length, 0, 0);
          pair_port = 1 - pair_port;
        end
        return;
      end
      for (int stream = 0; stream < 2; stream++) begin
        if (queue_mask[stream] != 0) begin
          while (source[stream].cells() < depth) begin
            send(stream, draw_queue(queue_mask[stream]), draw_length(), $urandom_range(gap_max),
                 $urandom_range(gap_inside_max));
          end
        end
      end
    endfunction
  endclass

endpackage
