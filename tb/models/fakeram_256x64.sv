// ============================================================================
// fakeram_256x64.sv : simulation model of the kit's 256x64 memory
// ============================================================================

// The kit's own model ORs new data into the old word, so the testbench
// uses this one, which overwrites as the macro does.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

  always @(posedge clk) begin
    tm_sram_model_pkg::clock_edges++;
  end

endmodule
