// ============================================================================
// tm_bank_link_store.sv : deferred link writes and link read forwarding
// ============================================================================

module tm_bank_link_store
  import tm_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      read,
  input  logic [7:0]                read_index,
  input  logic [1:0]                push,
  input  logic [1:0][7:0]           push_index,
  input  logic [1:0][LINK_BITS-1:0] push_data,
  output logic                      memory_enable,
  output logic                      memory_write,
  output logic [7:0]                memory_address,
  output logic [63:0]               memory_write_data,
  input  logic [63:0]               memory_read_data,
  output logic [LINK_BITS-1:0]      lk_data,
  output logic                      lw_done,
  output logic                      busy
);

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------- deferred queue
  // Entry 0 is always the oldest, so the macro is written straight from a
  // register. Occupied entries form a run from entry 0.
  logic [DEPTH-1:0]                occupied;
  logic [DEPTH-1:0][7:0]           entry_index;
  logic [DEPTH-1:0][LINK_BITS-1:0] entry_data;
  logic                            pop;
  logic [DEPTH-1:0]                remaining;
  logic [DEPTH-1:0]                first_free;
  logic [DEPTH-1:0]                second_free;
  logic [DEPTH-1:0][7:0]           held_index;
  logic [DEPTH-1:0][LINK_BITS-1:0] held_data;
  logic [DEPTH-1:0]                occupied_next;
  logic [DEPTH-1:0][7:0]           index_next;
  logic [DEPTH-1:0][LINK_BITS-1:0] data_next;

  // a read takes the macro, else the oldest entry is written
  assign pop               = occupied[0] & ~read;
  assign memory_enable     = read | occupied[0];
  assign memory_write      = ~read;
  assign memory_address    = read ? read_index : entry_index[0];
  assign memory_write_data = {{(64 - LINK_BITS){1'b0}}, entry_data[0]};

  // shift out the written entry, append the arrivals, lw0 first
  assign remaining   = pop ? (occupied >> 1) : occupied;
  assign first_free  = ~remaining & {remaining[DEPTH-2:0], 1'b1};
  assign second_free = ~remaining & {first_free[DEPTH-2:0], 1'b0};
  assign held_index  = pop ? {8'h00, entry_index[DEPTH-1:1]} : entry_index;
  assign held_data   = pop ? {LINK_BITS'(0), entry_data[DEPTH-1:1]} : entry_data;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      index_next[i] = held_index[i];
      data_next[i]  = held_data[i];
      if (first_free[i] && push[0]) begin
        index_next[i] = push_index[0];
        data_next[i]  = push_data[0];
      end else if ((first_free[i] && push[1]) || (second_free[i] && (&push))) begin
        index_next[i] = push_index[1];
        data_next[i]  = push_data[1];
      end
    end
  end

  assign occupied_next = remaining
                       | (first_free & {DEPTH{|push}})
                       | (second_free & {DEPTH{&push}});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied <= '0;
      lw_done  <= 1'b0;
    end else begin
      occupied <= occupied_next;
      lw_done  <= pop;
    end
  end

  always_ff @(posedge clk) begin
    entry_index <= index_next;
    entry_data  <= data_next;
  end

  assign busy = occupied[0] | lw_done;

  // ---------------------------------------------------------------- forwarding
  logic                            forward_hit;
  logic [LINK_BITS-1:0]            forward_entry;
  logic                            forward_hit_q;
  logic [LINK_BITS-1:0]            forward_entry_q;

  // The youngest match wins. lw1 in the input register is the youngest,
  // then lw0, then the queue from its last entry down.
  always_comb begin
    forward_hit   = 1'b0;
    forward_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (occupied[i] && (entry_index[i] == read_index)) begin
        forward_hit   = 1'b1;
        forward_entry = entry_data[i];
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (push[s] && (push_index[s] == read_index)) begin
        forward_hit   = 1'b1;
        forward_entry = push_data[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_hit_q <= 1'b0;
    end else begin
      forward_hit_q <= read & forward_hit;
    end
  end

  always_ff @(posedge clk) begin
    forward_entry_q <= forward_entry;
  end

  // raw link out, one mux behind the macro
  assign lk_data = forward_hit_q ? forward_entry_q : memory_read_data[LINK_BITS-1:0];

  // ---------------------------------------------------------------- checks
  // Disabled until the reset has been seen, so that a random start does not
  // fire it before the first reset edge. The flag feeds only the check, so
  // synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  link_queue_fits: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !((|push) && remaining[DEPTH-1]) && !((&push) && remaining[DEPTH-2]));

endmodule
