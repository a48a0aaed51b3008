// ============================================================================
// fakeram_256x128.sv : simulation model of the kit's 256x128 memory
// ============================================================================

// The kit's own model ORs new data into the old word, so the testbench
// uses this one, which overwrites as the macro does.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];
  bit   [6:0]   upset_place;
  logic [127:0] upset_mask;

  // An upset requested by the bench inverts one bit of the stored word. Each
  // memory moves it one place on at every such write, so that 128 writes
  // reach every bit whatever the start.
  assign upset_mask = tm_sram_model_pkg::upsets_on ? (128'd1 << upset_place) : 128'd0;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in ^ upset_mask;
      end
      rd_out <= memory[addr_in];
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in && tm_sram_model_pkg::upsets_on) begin
      upset_place <= upset_place + 7'd1;
    end
  end

  always @(posedge clk) begin
    tm_sram_model_pkg::clock_edges++;
  end

endmodule
