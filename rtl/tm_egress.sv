// ============================================================================
// tm_egress.sv : per-port read return and output register
// ============================================================================

module tm_egress
  import tm_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                 clk,
  input  logic                                 core_rst_n,

  input  logic [NUM_BANKS-1:0]                 bank_rd_valid,
  input  logic [NUM_BANKS-1:0]                 bank_rd_port,
  input  logic [NUM_BANKS-1:0][DATA_BITS-1:0]  bank_rd_data,
  input  logic [NUM_BANKS-1:0][HDR_BITS-1:0]   bank_rd_hdr,
  input  logic [NUM_BANKS-1:0]                 bank_rd_err,
  input  logic [NUM_BANKS-1:0]                 bank_rd_fixed,

  input  logic                                 cell_valid,
  input  logic                                 error_cell,
  input  logic                                 trim,
  input  logic [3:0]                           queue,
  output logic                                 cell_out,

  output logic                                 out_valid,
  output logic [DATA_BITS-1:0]                 out_data,
  output logic [HDR_BITS-1:0]                  out_hdr,
  output logic                                 out_trim,
  output logic                                 out_err,

  output logic                                 ev_data_fixed,
  output logic                                 ev_data_bad
);

  // ---------------------------------------------------------------- bank select
  logic [NUM_BANKS-1:0]  mine;
  logic [DATA_BITS-1:0]  data;
  logic [HDR_BITS-1:0]   header;
  logic                  data_bad;
  logic                  data_fixed;

  // The issue pipeline says when a cell is due, and the banks' valid and
  // port pick its data. An error cell has no bank, so its data is zero.
  always_comb begin
    data       = '0;
    header     = '0;
    data_bad   = 1'b0;
    data_fixed = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      mine[b]    = bank_rd_valid[b] & (bank_rd_port[b] == 1'(PORT)) & ~error_cell;
      data       = data | ({DATA_BITS{mine[b]}} & bank_rd_data[b]);
      header     = header | ({HDR_BITS{mine[b]}} & bank_rd_hdr[b]);
      data_bad   = data_bad | (mine[b] & bank_rd_err[b]);
      data_fixed = data_fixed | (mine[b] & bank_rd_fixed[b]);
    end
  end

  // error cell: eop and the queue number, zeros elsewhere
  logic [HDR_BITS-1:0] error_header;

  always_comb begin
    error_header                     = '0;
    error_header[HDR_EOP_BIT]        = error_cell;
    error_header[HDR_QUEUE_LSB +: 4] = {4{error_cell}} & queue;
  end

  assign cell_out = core_rst_n & (cell_valid | error_cell);

  // ---------------------------------------------------------------- output register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid     <= 1'b0;
      ev_data_fixed <= 1'b0;
      ev_data_bad   <= 1'b0;
    end else begin
      out_valid     <= cell_valid | error_cell;
      ev_data_fixed <= data_fixed;
      ev_data_bad   <= data_bad;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= data;
    out_hdr  <= header | error_header;
    out_trim <= ~error_cell & trim;
    out_err  <= error_cell | data_bad;
  end

endmodule
