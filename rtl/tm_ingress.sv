// ============================================================================
// tm_ingress.sv : input register, skid buffer and relaunch register
// ============================================================================

module tm_ingress
  import tm_pkg::*;
  import tm_write_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,

  // cell stream from the pins
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic [HDR_BITS-1:0]  in_hdr,

  // oldest cell without an admission decision
  output logic                 check_valid,
  output logic [HDR_BITS-1:0]  check_hdr,
  input  cell_tag_t            check_tag,

  // oldest decided cell
  output logic                 head_valid,
  output cell_tag_t            head_tag,
  input  logic                 head_pop,

  // stream buses to the banks along the band and under the notch
  output logic [DATA_BITS-1:0] west_data,
  output logic [HDR_BITS-1:0]  west_hdr,
  output logic [DATA_BITS-1:0] east_data,
  output logic [HDR_BITS-1:0]  east_hdr
);

  // Four slots cover the three cells in flight at full rate (input register,
  // one waiting for admission, one waiting for a bank) plus the one accepted
  // while a stall reaches the registered ready.
  localparam int SLOTS     = 4;
  localparam int SLOT_BITS = 2;
  localparam int FILL_BITS = 3;

  // ---------------------------------------------------------------- input register
  logic                 ready_q;
  logic                 accept;
  logic                 input_valid;
  logic [DATA_BITS-1:0] input_data;
  logic [HDR_BITS-1:0]  input_hdr;

  // ready is cut by the reset register so that the first reset edge takes no cell
  assign in_ready = ready_q & core_rst_n;
  assign accept   = in_valid & in_ready;

  always_ff @(posedge clk) begin
    input_data <= in_data;
    input_hdr  <= in_hdr;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // ---------------------------------------------------------------- skid buffer
  logic [SLOTS-1:0][DATA_BITS-1:0]  slot_data;
  logic [SLOTS-1:0][HDR_BITS-1:0]   slot_hdr;
  logic [SLOTS-1:0][TAG_BITS-1:0]   slot_tag;
  logic [SLOT_BITS-1:0]             write_slot;
  logic [SLOT_BITS-1:0]             check_slot;
  logic [SLOT_BITS-1:0]             head_slot;
  logic [FILL_BITS-1:0]      filled;
  logic [FILL_BITS-1:0]      decided;

  assign check_valid = filled != decided;
  assign head_valid  = decided != '0;
  assign head_tag    = cell_tag_t'(slot_tag[head_slot]);

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (input_valid && write_slot == SLOT_BITS'(i)) begin
        slot_data[i] <= input_data;
        slot_hdr[i]  <= input_hdr;
      end
      if (check_valid && check_slot == SLOT_BITS'(i)) begin
        slot_tag[i] <= check_tag;
      end
    end
  end

  // ---------------------------------------------------------------- check header register
  // The header under admission is read from a register that follows the
  // check slot, so the decision starts at a flop and not behind the slot
  // select. A header written into the next check slot in this cycle is
  // taken from the input register.
  logic [SLOT_BITS-1:0] check_next;

  assign check_next = check_slot + SLOT_BITS'(check_valid);

  always_ff @(posedge clk) begin
    if (input_valid && write_slot == check_next) begin
      check_hdr <= input_hdr;
    end else begin
      check_hdr <= slot_hdr[check_next];
    end
  end

  // ---------------------------------------------------------------- occupancy and ready
  // The pop arrives late from the allocator, so every counter is prepared
  // for both outcomes and the pop only chooses. Ready counts the input
  // register as a slot.
  logic [FILL_BITS-1:0] occupancy;
  logic [FILL_BITS-1:0] filled_hold;
  logic [FILL_BITS-1:0] decided_hold;
  logic [SLOT_BITS-1:0] head_next;
  logic                 ready_if_pop;
  logic                 ready_if_hold;

  assign filled_hold   = filled + FILL_BITS'(input_valid);
  assign decided_hold  = decided + FILL_BITS'(check_valid);
  assign head_next     = head_slot + SLOT_BITS'(1);
  assign occupancy     = filled_hold + FILL_BITS'(accept);
  assign ready_if_pop  = occupancy <= FILL_BITS'(SLOTS);
  assign ready_if_hold = occupancy <= FILL_BITS'(SLOTS - 1);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_slot <= '0;
      check_slot <= '0;
      head_slot  <= '0;
      filled     <= '0;
      decided    <= '0;
      ready_q    <= 1'b0;
    end else begin
      write_slot <= write_slot + SLOT_BITS'(input_valid);
      check_slot <= check_slot + SLOT_BITS'(check_valid);
      if (head_pop) begin
        head_slot <= head_next;
        filled    <= filled_hold - FILL_BITS'(1);
        decided   <= decided_hold - FILL_BITS'(1);
        ready_q   <= ready_if_pop;
      end else begin
        filled    <= filled_hold;
        decided   <= decided_hold;
        ready_q   <= ready_if_hold;
      end
    end
  end

  // ---------------------------------------------------------------- relaunch registers
  // Loaded every cycle with the head cell. The allocator's write enable,
  // registered at the same edge, says whether a bank takes it. The banks
  // along the band and those under the notch each have a copy of their own,
  // placed among them.
  always_ff @(posedge clk) begin
    west_data <= slot_data[head_slot];
    west_hdr  <= slot_hdr[head_slot];
  end

  always_ff @(posedge clk) begin
    east_data <= slot_data[head_slot];
    east_hdr  <= slot_hdr[head_slot];
  end

endmodule
