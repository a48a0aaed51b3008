// ============================================================================
// tm_bank_bitmap.sv : free-cell bitmap and free-index report
// ============================================================================

module tm_bank_bitmap
  import tm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  allocate,
  input  logic [INDEX_BITS-1:0] allocate_index,
  input  logic                  deallocate,
  input  logic [INDEX_BITS-1:0] deallocate_index,
  output logic [3:0]            free_valid,
  output logic [3:0][5:0]       free_index
);

  logic [CELLS_PER_BANK-1:0] allocated;
  logic [CELLS_PER_BANK-1:0] allocated_next;
  logic [3:0][63:0]          quarter_free;
  logic [3:0][5:0]           lowest_free;

  // a write allocates, a port or walker read frees
  always_comb begin
    allocated_next = allocated;
    if (allocate) begin
      allocated_next[allocate_index] = 1'b1;
    end
    if (deallocate) begin
      allocated_next[deallocate_index] = 1'b0;
    end
  end

  // lowest free index per quarter, from the state after this cycle's commands
  assign quarter_free = ~allocated_next;

  // A loop that lets the last match win builds a 64-deep chain, so the
  // search is a tree of six levels instead.
  function automatic logic [5:0] lowest(input logic [63:0] free);
    logic [6:0][63:0]      found;
    logic [6:0][63:0][5:0] place;
    found[0] = free;
    place[0] = '0;
    for (int level = 1; level <= 6; level++) begin
      found[level] = '0;
      place[level] = '0;
      for (int node = 0; node < (64 >> level); node++) begin
        found[level][node] = found[level-1][2*node] | found[level-1][2*node+1];
        if (found[level-1][2*node]) begin
          place[level][node] = place[level-1][2*node];
        end else begin
          place[level][node] = place[level-1][2*node+1] | 6'(1 << (level - 1));
        end
      end
    end
    return place[6][0];
  endfunction

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      lowest_free[q] = lowest(quarter_free[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocated  <= '0;
      free_valid <= '1;
      free_index <= '0;
    end else begin
      allocated <= allocated_next;
      for (int q = 0; q < 4; q++) begin
        free_valid[q] <= |quarter_free[q];
      end
      free_index <= lowest_free;
    end
  end

  // ---------------------------------------------------------------- command checks
  // Disabled until the reset has been seen, so that a random start does not
  // fire them before the first reset edge. The flag feeds only the checks, so
  // synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  write_to_free_cell: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    allocate |-> !allocated[allocate_index]);

  read_of_allocated_cell: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    deallocate |-> allocated[deallocate_index]);

endmodule
