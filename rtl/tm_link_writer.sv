// ============================================================================
// tm_link_writer.sv : link buses, append-link queues and bank credits
// ============================================================================

module tm_link_writer
  import tm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_rst_n,

  // ---------------------------------------------------------------- builder links
  input  logic [1:0]                            bl_valid,
  output logic [1:0]                            bl_ready,
  input  logic [1:0][PTR_BITS-1:0]              bl_from,
  input  logic [1:0][LINK_DATA_BITS-1:0]        bl_link,

  // ---------------------------------------------------------------- append links
  input  logic  [1:0][CHAINS-1:0]               push_slot,
  input  logic  [1:0][CHAINS-1:0]               push_live,
  input  logic  [1:0][CHAINS-1:0][PTR_BITS-1:0] push_from,
  input  link_t [1:0][CHAINS-1:0]               push_link,
  output logic  [1:0]                           push_space,

  // ---------------------------------------------------------------- unsent links: 8 per stream, then the builder links
  output logic  [17:0]                          entry_valid,
  output logic  [17:0][PTR_BITS-1:0]            entry_from,
  output link_t [17:0]                          entry_link,
  input  logic  [17:0]                          entry_kill,

  // ---------------------------------------------------------------- error injection
  input  logic [1:0]                            inject_link,
  output logic                                  inject_link_used,

  // ---------------------------------------------------------------- link buses
  output logic [INDEX_BITS-1:0]                 lw0_index,
  output logic [INDEX_BITS-1:0]                 lw1_index,
  output logic [LINK_BITS-1:0]                  lw0_data,
  output logic [LINK_BITS-1:0]                  lw1_data,
  output logic [NUM_BANKS-1:0][1:0]             lw_en,
  input  logic [NUM_BANKS-1:0]                  bank_lw_done
);

  localparam int DEPTH = 8;

  // ==========================================================================
  // Append-link queues
  // ==========================================================================

  logic  [1:0][DEPTH-1:0]                slot_valid;
  logic  [1:0][DEPTH-1:0][PTR_BITS-1:0]  slot_from;
  link_t [1:0][DEPTH-1:0]                slot_link;
  logic  [1:0][2:0]                      write_pointer;
  logic  [1:0][2:0]                      read_pointer;
  logic  [1:0][3:0]                      count;

  // packed places for this cycle's pushes
  logic [1:0][CHAINS-1:0][2:0] place;
  logic [1:0][2:0]             push_count;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [2:0] offset;
      offset = '0;
      for (int i = 0; i < CHAINS; i++) begin
        place[s][i] = write_pointer[s] + offset;
        offset      = offset + 3'(push_slot[s][i]);
      end
      push_count[s] = offset;
      push_space[s] = (count[s] <= 4'd4);
    end
  end

  // push i lands in slot j
  logic  [1:0][DEPTH-1:0][CHAINS-1:0]   written;
  logic  [1:0][DEPTH-1:0][PTR_BITS-1:0] written_from;
  link_t [1:0][DEPTH-1:0]               written_link;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < DEPTH; j++) begin
        written_from[s][j] = '0;
        written_link[s][j] = '0;
        for (int i = 0; i < CHAINS; i++) begin
          written[s][j][i]   = push_slot[s][i] & (place[s][i] == 3'(j));
          written_from[s][j] = written_from[s][j] | ({PTR_BITS{written[s][j][i]}} & push_from[s][i]);
          written_link[s][j] = written_link[s][j] | link_t'({LINK_DATA_BITS{written[s][j][i]}} & push_link[s][i]);
        end
      end
    end
  end

  // ==========================================================================
  // Selection
  // ==========================================================================

  // Builder links go first. A link waits while its bank has no credit.
  logic [NUM_BANKS-1:0][3:0] credit;
  logic [NUM_BANKS-1:0]      credit_one;
  logic [NUM_BANKS-1:0]      credit_two;
  logic [1:0]                bl_dead;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      credit_one[b] = (credit[b] != 4'd0);
      credit_two[b] = (credit[b] > 4'd1);
    end
  end

  logic  [1:0]                 head_present;
  logic  [1:0]                 head_live;
  logic  [1:0][PTR_BITS-1:0]   head_from;
  link_t [1:0]                 head_link;
  logic  [1:0]                 send_builder;
  logic  [1:0]                 send_append;
  logic  [1:0]                 drop;
  logic  [1:0]                 send;
  logic  [1:0][BANK_BITS-1:0]  send_bank;

  // The stream that goes second needs a second credit where either link that
  // the other stream holds names the same bank, so that it need not wait for
  // the other's choice. The streams swap after a cycle in which that rule
  // alone held the second stream back, so that neither waits for a bank's
  // credits for as long as the other sends to it.
  logic                        one_first;
  logic  [1:0]                 second;
  logic  [1:0][NUM_BANKS-1:0]  held_bank;
  logic  [1:0]                 refused;

  assign second[0] = one_first;
  assign second[1] = ~one_first;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_present[s] = (count[s] != 4'd0);
      head_live[s]    = head_present[s] & slot_valid[s][read_pointer[s]];
      head_from[s]    = slot_from[s][read_pointer[s]];
      head_link[s]    = slot_link[s][read_pointer[s]];
      drop[s]         = head_present[s] & ~slot_valid[s][read_pointer[s]];
      for (int b = 0; b < NUM_BANKS; b++) begin
        held_bank[s][b] = (bl_valid[s] & ~bl_dead[s] & (bl_from[s][PTR_BITS-1:INDEX_BITS] == BANK_BITS'(b)))
                        | (head_live[s] & (head_from[s][PTR_BITS-1:INDEX_BITS] == BANK_BITS'(b)));
      end
    end

    for (int s = 0; s < 2; s++) begin
      logic [BANK_BITS-1:0] builder_bank;
      logic [BANK_BITS-1:0] append_bank;
      logic                 builder_ok;
      logic                 append_ok;
      builder_bank    = bl_from[s][PTR_BITS-1:INDEX_BITS];
      append_bank     = head_from[s][PTR_BITS-1:INDEX_BITS];
      builder_ok      = (second[s] & held_bank[1 - s][builder_bank]) ? credit_two[builder_bank] : credit_one[builder_bank];
      append_ok       = (second[s] & held_bank[1 - s][append_bank]) ? credit_two[append_bank] : credit_one[append_bank];
      send_builder[s] = bl_valid[s] & ~bl_dead[s] & builder_ok;
      send_append[s]  = ~send_builder[s] & head_live[s] & append_ok;
      send[s]         = send_builder[s] | send_append[s];
      send_bank[s]    = send_builder[s] ? builder_bank : append_bank;
      refused[s]      = (bl_valid[s] & ~bl_dead[s] & ~builder_ok & credit_one[builder_bank])
                      | (head_live[s] & ~send_builder[s] & ~append_ok & credit_one[append_bank]);
    end

    // A dead builder link was read through the lookup and is taken without a write.
    for (int s = 0; s < 2; s++) begin
      bl_ready[s] = core_rst_n & bl_valid[s] & (bl_dead[s] | send_builder[s]);
    end
  end

  // ==========================================================================
  // Encode and inject
  // ==========================================================================

  // The injection goes to stream 0's entry when both streams send.
  logic [1:0][LINK_BITS-1:0] encoded;
  logic [1:0]                inject_here;
  logic [LINK_BITS-1:0]      inject_mask;

  assign inject_here[0]   = send[0] & (|inject_link);
  assign inject_here[1]   = send[1] & ~send[0] & (|inject_link);
  assign inject_mask      = inject_link[1] ? LINK_BITS'(3) : LINK_BITS'(1);
  assign inject_link_used = |inject_here;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [LINK_DATA_BITS-1:0] entry;
      entry      = send_builder[s] ? bl_link[s] : LINK_DATA_BITS'(head_link[s]);
      encoded[s] = link_encode(entry) ^ ({LINK_BITS{inject_here[s]}} & inject_mask);
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [1:0]                      lw_valid;
  logic [1:0][NUM_BANKS-1:0]       lw_bank;
  logic [1:0][INDEX_BITS-1:0]      lw_index;
  logic [1:0][LINK_BITS-1:0]       lw_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_valid    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      bl_dead       <= '0;
      lw_valid      <= '0;
      one_first     <= 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        credit[b] <= 4'd8;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic pop;
        pop = send_append[s] | drop[s];
        for (int j = 0; j < DEPTH; j++) begin
          if (|written[s][j]) begin
            slot_valid[s][j] <= |(written[s][j] & push_live[s]);
          end else if (entry_kill[8 * s + j] | (pop & (read_pointer[s] == 3'(j)))) begin
            slot_valid[s][j] <= 1'b0;
          end
        end
        write_pointer[s] <= write_pointer[s] + push_count[s];
        read_pointer[s]  <= read_pointer[s] + 3'(pop);
        count[s]         <= count[s] + 4'(push_count[s]) - 4'(pop);

        if (bl_valid[s] & bl_ready[s]) begin
          bl_dead[s] <= 1'b0;
        end else if (entry_kill[16 + s]) begin
          bl_dead[s] <= 1'b1;
        end
      end

      lw_valid <= send;
      if (refused[0] | refused[1]) begin
        one_first <= ~one_first;
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [3:0] returned;
        logic [1:0] spent;
        returned = credit[b] + 4'(bank_lw_done[b]);
        spent    = 2'(send[0] & (send_bank[0] == BANK_BITS'(b))) + 2'(send[1] & (send_bank[1] == BANK_BITS'(b)));
        case (spent)
          2'd1:    credit[b] <= returned - 4'd1;
          2'd2:    credit[b] <= returned - 4'd2;
          default: credit[b] <= returned;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (|written[s][j]) begin
          slot_from[s][j] <= written_from[s][j];
          slot_link[s][j] <= written_link[s][j];
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        lw_bank[s][b] <= (send_bank[s] == BANK_BITS'(b));
      end
      lw_index[s] <= send_builder[s] ? bl_from[s][INDEX_BITS-1:0] : head_from[s][INDEX_BITS-1:0];
      lw_data[s]  <= encoded[s];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign lw0_index = lw_index[0];
  assign lw1_index = lw_index[1];
  assign lw0_data  = lw_data[0];
  assign lw1_data  = lw_data[1];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < 2; s++) begin
        lw_en[b][s] = lw_valid[s] & lw_bank[s][b];
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < DEPTH; j++) begin
        entry_valid[8 * s + j] = slot_valid[s][j];
        entry_from[8 * s + j]  = slot_from[s][j];
        entry_link[8 * s + j]  = slot_link[s][j];
      end
      entry_valid[16 + s] = bl_valid[s] & ~bl_dead[s];
      entry_from[16 + s]  = bl_from[s];
      entry_link[16 + s]  = link_t'(bl_link[s]);
    end
  end

endmodule
