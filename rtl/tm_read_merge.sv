// ============================================================================
// tm_read_merge.sv : registered read-return select of a bank group
// ============================================================================

module tm_read_merge
  import tm_pkg::*;
#(
  parameter logic [7:0] BANKS = 8'hff
) (
  input  logic                                 clk,
  input  logic                                 core_rst_n,

  input  logic [NUM_BANKS-1:0]                 bank_rd_valid,
  input  logic [NUM_BANKS-1:0]                 bank_rd_port,
  input  logic [NUM_BANKS-1:0][DATA_BITS-1:0]  bank_rd_data,
  input  logic [NUM_BANKS-1:0][HDR_BITS-1:0]   bank_rd_hdr,
  input  logic [NUM_BANKS-1:0]                 bank_rd_err,
  input  logic [NUM_BANKS-1:0]                 bank_rd_fixed,

  output logic [1:0][DATA_BITS-1:0]            part_data,
  output logic [1:0][HDR_BITS-1:0]             part_hdr,
  output logic [1:0]                           part_err,
  output logic [1:0]                           part_fixed
);

  // ---------------------------------------------------------------- select
  // At most one bank returns to each port in a cycle, so an OR of the
  // group's banks that name the port is the port's data.
  logic [1:0][DATA_BITS-1:0] data;
  logic [1:0][HDR_BITS-1:0]  header;
  logic [1:0]                bad;
  logic [1:0]                fixed;
  logic                      mine;

  always_comb begin
    data   = '0;
    header = '0;
    bad    = '0;
    fixed  = '0;
    mine   = 1'b0;
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        mine      = BANKS[b] & bank_rd_valid[b] & (bank_rd_port[b] == 1'(p));
        data[p]   = data[p] | ({DATA_BITS{mine}} & bank_rd_data[b]);
        header[p] = header[p] | ({HDR_BITS{mine}} & bank_rd_hdr[b]);
        bad[p]    = bad[p] | (mine & bank_rd_err[b]);
        fixed[p]  = fixed[p] | (mine & bank_rd_fixed[b]);
      end
    end
  end

  // ---------------------------------------------------------------- group register
  always_ff @(posedge clk) begin
    part_data <= data;
    part_hdr  <= header;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      part_err   <= '0;
      part_fixed <= '0;
    end else begin
      part_err   <= bad;
      part_fixed <= fixed;
    end
  end

endmodule
