// ============================================================================
// tm_reference_model.sv : cell-level reference model and scoreboard
// ============================================================================

`timescale 1ns/1ps

package tm_model_pkg;

  import tm_pkg::*;

  // ---------------------------------------------------------------- reporting
  int unsigned error_count = 0;
  longint      now         = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d: %s", now, text);
    end
  endfunction

  function automatic void require(bit condition, string text);
    if (!condition) begin
      report_error(text);
    end
  endfunction

  // ---------------------------------------------------------------- packet record
  typedef enum int {
    EXPECT_INTACT,
    EXPECT_DROP,
    EXPECT_ANY
  } expect_t;

  typedef enum int {
    PACKET_NEW,
    PACKET_OPEN,
    PACKET_QUEUED,
    PACKET_SENDING,
    PACKET_DELIVERED,
    PACKET_TRIMMED,
    PACKET_STUCK,
    PACKET_FLUSHED
  } state_t;

  // The top 64 bits of every cell carry the packet's code and the cell's
  // place in it, so that a cell found on any port can be traced. The code is
  // the packet number times an odd constant, and the place and check are
  // mixed with it, so that every tag bit takes both values over a run and a
  // data bit stuck in the tag is seen like any other.
  localparam int TAG_ID_LSB    = 480;
  localparam int TAG_INDEX_LSB = 464;
  localparam int TAG_CHECK_LSB = 448;

  function automatic logic [31:0] tag_code(int unsigned id);
    return 32'(id) * 32'h9E3779B1;
  endfunction

  function automatic logic [15:0] tag_index(logic [31:0] code, int index);
    return 16'(index) ^ code[31:16];
  endfunction

  function automatic logic [15:0] tag_check(logic [31:0] code, logic [15:0] index_field);
    return code[15:0] ^ {index_field[7:0], index_field[15:8]} ^ 16'hA5C3;
  endfunction

  class tm_packet;
    int unsigned  id;
    logic [31:0]  code;
    int           queue;
    int           port;
    int           length;
    int           stream;
    expect_t      expectation;
    state_t       state;
    logic [511:0] data[$];
    logic [23:0]  header[$];
    int           accepted;
    int           delivered;
    longint       start_cycle;
    longint       done_cycle;
    int           error_cell;
    int           error_lane;
    bit           skipped;

    function new(int unsigned id, int queue, int length, expect_t expectation);
      logic [11:0] flow;
      this.id = id;
      this.code = tag_code(id);
      this.queue = queue;
      this.port = (queue >> 3) & 1;
      this.length = length;
      this.stream = -1;
      this.expectation = expectation;
      this.state = PACKET_NEW;
      this.accepted = 0;
      this.delivered = 0;
      this.start_cycle = -1;
      this.done_cycle = -1;
      this.error_cell = -1;
      this.error_lane = -1;
      this.skipped = 1'b0;
      flow = 12'($urandom);
      for (int index = 0; index < length; index++) begin
        logic [511:0] word;
        logic [23:0]  head;
        logic [5:0]   last_byte;
        for (int lane = 0; lane < 16; lane++) begin
          word[32*lane +: 32] = $urandom;
        end
        word[TAG_ID_LSB +: 32]    = code;
        word[TAG_INDEX_LSB +: 16] = tag_index(code, index);
        word[TAG_CHECK_LSB +: 16] = tag_check(code, tag_index(code, index));
        last_byte = (index == length - 1) ? 6'($urandom) : 6'd63;
        head = '0;
        head[HDR_QUEUE_LSB +: 4] = 4'(queue);
        head[HDR_SOP_BIT]        = (index == 0);
        head[HDR_EOP_BIT]        = (index == length - 1);
        head[HDR_LAST_LSB +: 6]  = last_byte;
        head[HDR_FLOW_LSB +: 12] = flow;
        data.push_back(word);
        header.push_back(head);
      end
    endfunction
  endclass

  // Queues sit in objects and are reached through a handle. The simulator
  // release in use (Verilator 5.046) loses a push to an element of an array
  // of queues that a variable selects.
  class tm_packet_list;
    tm_packet items[$];
  endclass

  class tm_queue_log;
    int items[$];
  endclass

  // ---------------------------------------------------------------- egress credit ledger
  // Cells sent minus credits returned, against the value last loaded.
  class tm_credit_ledger;
    int port;
    int loaded;
    int outstanding;

    function new(int port, int loaded);
      this.port = port;
      this.loaded = loaded;
      this.outstanding = 0;
    endfunction

    // only while nothing is outstanding, as the bench loads credits on an idle port
    function void load(int value);
      require(outstanding == 0, $sformatf("port %0d: credits loaded with %0d outstanding", port, outstanding));
      loaded = value;
      outstanding = 0;
    endfunction

    function void cell_sent();
      outstanding++;
      require(outstanding <= loaded,
              $sformatf("port %0d: %0d cells outstanding against %0d credits", port, outstanding, loaded));
    endfunction

    function void credit_returned();
      outstanding--;
      require(outstanding >= 0, $sformatf("port %0d: more credits returned than cells sent", port));
    endfunction
  endclass

  // ---------------------------------------------------------------- reference model
  class tm_reference_model;

    tm_packet      packets[logic [31:0]];
    tm_packet_list pending[DATA_QUEUES];
    tm_packet      sending[2];
    int unsigned next_id;

    // outcome counts of the current epoch
    int unsigned accepted_cells;
    int unsigned delivered_packets;
    int unsigned trimmed_seen;
    int unsigned error_cells_seen;

    // per-port record of the queue of every cell sent (16 + port for a trimmed header)
    tm_queue_log port_log[2];

    // error injection
    int          armed_data;
    int          armed_lane;
    bit          link_error_expected;
    int          expected_corrected;
    int          expected_uncorrectable;
    int          disabled_queue;
    int          stuck_cells;
    int          trace_queue;

    function new();
      next_id = 1;
      disabled_queue = -1;
      trace_queue = -1;
      clear_epoch();
    endfunction

    function void clear_epoch();
      for (int queue = 0; queue < DATA_QUEUES; queue++) begin
        pending[queue] = new();
      end
      port_log[0] = new();
      port_log[1] = new();
      sending[0] = null;
      sending[1] = null;
      accepted_cells = 0;
      delivered_packets = 0;
      trimmed_seen = 0;
      error_cells_seen = 0;
      armed_data = 0;
      armed_lane = 0;
      link_error_expected = 1'b0;
      expected_corrected = 0;
      expected_uncorrectable = 0;
      disabled_queue = -1;
      stuck_cells = 0;
    endfunction

    function tm_packet create(int queue, int length, expect_t expectation);
      tm_packet packet;
      packet = new(next_id, queue, length, expectation);
      packets[packet.code] = packet;
      next_id++;
      return packet;
    endfunction

    function tm_packet lookup(logic [511:0] data);
      logic [31:0] code;
      code = data[TAG_ID_LSB +: 32];
      if (data[TAG_CHECK_LSB +: 16] != tag_check(code, data[TAG_INDEX_LSB +: 16])) begin
        return null;
      end
      if (!packets.exists(code)) begin
        return null;
      end
      return packets[code];
    endfunction

    // The lane of an uncorrectable data error is not defined, and lane 3
    // holds the tag. Such a cell is found instead as the next cell of a
    // packet whose error cell it is, by its header and its clean lanes.
    function tm_packet lookup_error_cell(logic [511:0] data, logic [23:0] header);
      foreach (packets[code]) begin
        tm_packet packet;
        bit       same;
        packet = packets[code];
        if (packet.error_cell < 0 || packet.delivered != packet.error_cell
            || !(packet.state inside {PACKET_QUEUED, PACKET_SENDING})) begin
          continue;
        end
        same = header == packet.header[packet.error_cell];
        for (int lane = 0; lane < 4; lane++) begin
          if (lane != packet.error_lane) begin
            same &= data[128*lane +: 128] == packet.data[packet.error_cell][128*lane +: 128];
          end
        end
        if (same) begin
          return packet;
        end
      end
      return null;
    endfunction

    // place of a cell in its packet, from a tag that lookup accepted
    static function int place(logic [511:0] data);
      return int'(data[TAG_INDEX_LSB +: 16] ^ data[TAG_ID_LSB + 16 +: 16]);
    endfunction

    // ------------------------------------------------------------ admission
    // alpha = 2^(code-3), codes 6 and above give 8, so compare in eighths
    static function int alpha_eighths(int code);
      return 1 << ((code > 6) ? 6 : code);
    endfunction

    static function bit admits(int held, int free, int code);
      return (held * 8) < (alpha_eighths(code) * free);
    endfunction

    // cells that one queue reaches on an empty buffer before its first refusal
    static function int fill_bound(int total, int code);
      int held;
      held = 0;
      while (admits(held, total - held, code)) begin
        held++;
      end
      return held;
    endfunction

    // ------------------------------------------------------------ error injection
    // A data error lands in the given lane of the next cell accepted. A link
    // error is counted when its entry is read, and a two-bit one must end a
    // packet.
    function void arm_data(int kind, int lane);
      armed_data = kind;
      armed_lane = lane;
    endfunction

    function void arm_link(int kind);
      if (kind == 2) begin
        expected_uncorrectable++;
        link_error_expected = 1'b1;
      end else begin
        expected_corrected++;
      end
    endfunction

    // ------------------------------------------------------------ ingress
    function void accept(int stream, logic [511:0] data, logic [23:0] header);
      tm_packet packet;
      int       index;
      packet = lookup(data);
      if (packet == null) begin
        report_error($sformatf("stream %0d accepted a cell that the bench did not make", stream));
        return;
      end
      index = place(data);
      require(index == packet.accepted && packet.state inside {PACKET_NEW, PACKET_OPEN, PACKET_TRIMMED},
              $sformatf("stream %0d: packet %0d cell %0d accepted out of turn", stream, packet.id, index));
      if (index == 0) begin
        packet.state = PACKET_OPEN;
        packet.stream = stream;
        packet.start_cycle = now;
      end
      if (armed_data != 0) begin
        if (armed_data == 2) begin
          packet.error_cell = index;
          packet.error_lane = armed_lane;
          expected_uncorrectable++;
        end else begin
          expected_corrected++;
        end
        armed_data = 0;
      end
      packet.accepted++;
      accepted_cells++;
      if (packet.accepted == packet.length) begin
        complete(packet);
      end
    endfunction

    function void complete(tm_packet packet);
      tm_packet_list list;
      packet.done_cycle = now;
      if (packet.state == PACKET_TRIMMED) begin
        return;
      end
      packet.state = PACKET_QUEUED;
      if (packet.queue == disabled_queue) begin
        packet.expectation = EXPECT_DROP;
      end
      list = pending[packet.queue];
      list.items.push_back(packet);
      if (packet.queue == trace_queue) begin
        $display("trace cycle %0d: packet %0d (%0d cells, stream %0d) completed", now, packet.id, packet.length,
                 packet.stream);
      end
    endfunction

    // ------------------------------------------------------------ egress
    function void deliver(int port, logic [511:0] data, logic [23:0] header, bit trim, bit error);
      tm_packet    packet;
      tm_queue_log log;
      int          index;

      // error cell of an uncorrectable link entry
      if (error && data == '0 && header[HDR_FLOW_LSB +: 12] == '0 && header[HDR_LAST_LSB +: 6] == '0
          && !header[HDR_SOP_BIT] && header[HDR_EOP_BIT] && !trim) begin
        link_error_cell(port, header[3:0]);
        return;
      end

      packet = lookup(data);
      if (packet != null) begin
        index = place(data);
      end else if (error) begin
        packet = lookup_error_cell(data, header);
        index = (packet != null) ? packet.error_cell : -1;
      end
      if (packet == null) begin
        report_error($sformatf("port %0d sent a cell that matches no packet (header %06h)", port, header));
        return;
      end
      log = port_log[port];
      log.items.push_back(trim ? (DATA_QUEUES + port) : packet.queue);

      if (packet.state == PACKET_FLUSHED) begin
        report_error($sformatf("port %0d sent packet %0d, which a core reset discarded", port, packet.id));
        return;
      end
      if (packet.port != port) begin
        report_error($sformatf("packet %0d of queue %0d left on port %0d", packet.id, packet.queue, port));
        return;
      end

      // trimmed header
      if (trim) begin
        require(sending[port] == null, $sformatf("port %0d: trimmed header of packet %0d inside a packet", port,
                                                 packet.id));
        require(index == 0 && data == packet.data[0] && header == packet.header[0] && !error,
                $sformatf("port %0d: trimmed header of packet %0d differs from its first cell", port, packet.id));
        require(packet.expectation == EXPECT_ANY,
                $sformatf("packet %0d of queue %0d was trimmed but must not be", packet.id, packet.queue));
        require(packet.state inside {PACKET_OPEN, PACKET_QUEUED},
                $sformatf("packet %0d trimmed in state %s", packet.id, packet.state.name()));
        remove_pending(packet);
        packet.state = PACKET_TRIMMED;
        trimmed_seen++;
        return;
      end

      if (packet.queue == trace_queue && index == 0) begin
        $display("trace cycle %0d: packet %0d starts on port %0d%s", now, packet.id, port, trim ? " trimmed" : "");
      end

      // first cell of a data packet
      if (sending[port] == null) begin
        if (packet.state != PACKET_QUEUED || index != 0) begin
          report_error($sformatf("port %0d: cell %0d of packet %0d (%s) sent at a packet boundary", port, index,
                                 packet.id, packet.state.name()));
          return;
        end
        require(packet.expectation != EXPECT_DROP,
                $sformatf("queue %0d: packet %0d sent but must be dropped", packet.queue, packet.id));
        if (packet.skipped) begin
          report_error($sformatf("queue %0d: packet %0d sent after a later packet of its queue", packet.queue,
                                 packet.id));
        end else begin
          take_in_order(packet);
        end
        packet.state = PACKET_SENDING;
        sending[port] = packet;
      end else if (sending[port] != packet) begin
        report_error($sformatf("port %0d: cell of packet %0d inside packet %0d", port, packet.id, sending[port].id));
        return;
      end

      // the cell itself
      require(index == packet.delivered,
              $sformatf("packet %0d: cell %0d sent in place of cell %0d", packet.id, index, packet.delivered));
      if (packet.error_cell == index) begin
        require(error, $sformatf("packet %0d cell %0d: uncorrectable data error not flagged", packet.id, index));
        require(header == packet.header[index],
                $sformatf("packet %0d cell %0d: header changed with the data error", packet.id, index));
        for (int lane = 0; lane < 4; lane++) begin
          if (lane != packet.error_lane) begin
            require(data[128*lane +: 128] == packet.data[index][128*lane +: 128],
                    $sformatf("packet %0d cell %0d: clean lane %0d changed beside the error in lane %0d", packet.id,
                              index, lane, packet.error_lane));
          end
        end
      end else begin
        require(!error, $sformatf("packet %0d cell %0d flagged with an error", packet.id, index));
        require(data == packet.data[index],
                $sformatf("packet %0d cell %0d: data differs", packet.id, index));
        require(header == packet.header[index],
                $sformatf("packet %0d cell %0d: header %06h, expected %06h", packet.id, index, header,
                          packet.header[index]));
      end
      packet.delivered++;
      if (packet.delivered == packet.length) begin
        packet.state = PACKET_DELIVERED;
        sending[port] = null;
        delivered_packets++;
      end
    endfunction

    // Older packets of the queue that were not sent may only have been trimmed or dropped.
    function void take_in_order(tm_packet packet);
      tm_packet_list list;
      int            place;
      list = pending[packet.queue];
      place = -1;
      foreach (list.items[position]) begin
        if (list.items[position] == packet) begin
          place = position;
          break;
        end
      end
      if (place < 0) begin
        report_error($sformatf("queue %0d: packet %0d is not waiting", packet.queue, packet.id));
        return;
      end
      for (int position = 0; position < place; position++) begin
        tm_packet older;
        older = list.items.pop_front();
        require(older.expectation != EXPECT_INTACT,
                $sformatf("queue %0d: packet %0d sent ahead of packet %0d", packet.queue, packet.id, older.id));
        older.skipped = 1'b1;
      end
      void'(list.items.pop_front());
    endfunction

    function void remove_pending(tm_packet packet);
      tm_packet_list list;
      if (packet.state != PACKET_QUEUED) begin
        return;
      end
      list = pending[packet.queue];
      foreach (list.items[position]) begin
        if (list.items[position] == packet) begin
          list.items.delete(position);
          break;
        end
      end
    endfunction

    function void link_error_cell(int port, int queue);
      tm_packet_list list;
      tm_queue_log   log;
      require(link_error_expected, $sformatf("port %0d: error cell of queue %0d without an injected link error",
                                             port, queue));
      require(((queue >> 3) & 1) == port, $sformatf("port %0d: error cell names queue %0d", port, queue));
      log = port_log[port];
      log.items.push_back(queue);
      error_cells_seen++;
      link_error_expected = 1'b0;
      if (sending[port] != null) begin
        require(sending[port].queue == queue,
                $sformatf("port %0d: error cell of queue %0d ends packet %0d of queue %0d", port, queue,
                          sending[port].id, sending[port].queue));
        sending[port].state = PACKET_STUCK;
        stuck_cells += sending[port].length - sending[port].delivered;
        sending[port] = null;
      end
      disabled_queue = queue;
      list = pending[queue];
      while (list.items.size() > 0) begin
        tm_packet stuck;
        stuck = list.items.pop_front();
        stuck.state = PACKET_STUCK;
        stuck_cells += stuck.length;
      end
    endfunction

    // ------------------------------------------------------------ core reset
    function void flush();
      foreach (packets[id]) begin
        if (packets[id].state != PACKET_NEW) begin
          packets[id].state = PACKET_FLUSHED;
        end
      end
      clear_epoch();
    endfunction

    // ------------------------------------------------------------ queries
    function int waiting_intact();
      tm_packet_list list;
      int            count;
      count = 0;
      for (int queue = 0; queue < DATA_QUEUES; queue++) begin
        list = pending[queue];
        foreach (list.items[position]) begin
          if (list.items[position].expectation == EXPECT_INTACT) begin
            count++;
          end
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (sending[port] != null) begin
          count++;
        end
      end
      return count;
    endfunction

    function int log_size(int port);
      tm_queue_log log;
      log = port_log[port];
      return log.items.size();
    endfunction

    function int log_at(int port, int position);
      tm_queue_log log;
      log = port_log[port];
      return log.items[position];
    endfunction

    // ------------------------------------------------------------ end of run
    // Every accepted cell was sent, sent as a trimmed header, counted as
    // dropped, or is held by a queue that a link error disabled.
    function void account(longint drop_count, longint trim_count, bit allow_loss);
      longint drops;
      longint trims;
      drops = 0;
      trims = 0;
      foreach (packets[id]) begin
        tm_packet packet;
        packet = packets[id];
        case (packet.state)
          PACKET_OPEN: begin
            report_error($sformatf("packet %0d still open at the end of the run", packet.id));
          end
          PACKET_SENDING: begin
            report_error($sformatf("packet %0d cut after %0d cells", packet.id, packet.delivered));
          end
          PACKET_QUEUED: begin
            require(allow_loss || packet.expectation != EXPECT_INTACT,
                    $sformatf("packet %0d of queue %0d (%0d cells) never sent", packet.id, packet.queue,
                              packet.length));
            drops += packet.length;
          end
          PACKET_TRIMMED: begin
            drops += packet.length - 1;
            trims++;
          end
          default: begin
          end
        endcase
      end
      require(drop_count == drops, $sformatf("DROP_CELLS is %0d, the scoreboard counts %0d", drop_count, drops));
      require(trim_count == trims, $sformatf("TRIM_PKTS is %0d, the scoreboard counts %0d", trim_count, trims));
      require(!link_error_expected, "an injected uncorrectable link error never showed");
      $display("account: %0d cells in, %0d packets sent whole, %0d trimmed, %0d cells dropped, %0d held",
               accepted_cells, delivered_packets, trims, drops, stuck_cells);
    endfunction

    // ------------------------------------------------------------ deficit round robin
    // Cells per queue among count cells of the port's log from first on,
    // against shares in proportion to the quanta.
    function void check_shares(int port, int first, int count, int queues[$], int quanta[$], int slack);
      tm_queue_log log;
      int          sent[$];
      int          quantum_sum;
      log = port_log[port];
      quantum_sum = 0;
      foreach (queues[k]) begin
        sent.push_back(0);
        quantum_sum += quanta[k];
      end
      require(log.items.size() >= first + count,
              $sformatf("port %0d sent %0d cells, fewer than the %0d measured", port, log.items.size(),
                        first + count));
      for (int position = first; position < first + count && position < log.items.size(); position++) begin
        foreach (queues[k]) begin
          if (log.items[position] == queues[k]) begin
            sent[k]++;
          end
        end
      end
      foreach (queues[k]) begin
        int share;
        share = (count * quanta[k]) / quantum_sum;
        $display("share: port %0d queue %0d sent %0d of %0d cells, quantum share %0d", port, queues[k], sent[k],
                 count, share);
        require(sent[k] >= share - slack && sent[k] <= share + slack,
                $sformatf("queue %0d sent %0d cells, its quantum gives %0d +- %0d", queues[k], sent[k], share, slack));
      end
    endfunction

  endclass

endpackage
