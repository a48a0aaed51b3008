// ============================================================================
// tm_egress.sv : per-port read return and output register
// ============================================================================

module tm_egress
  import tm_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,

  // group results, one cycle after the banks
  input  logic [DATA_BITS-1:0]  west_data,
  input  logic [HDR_BITS-1:0]   west_hdr,
  input  logic                  west_err,
  input  logic                  west_fixed,
  input  logic [DATA_BITS-1:0]  east_data,
  input  logic [HDR_BITS-1:0]   east_hdr,
  input  logic                  east_err,
  input  logic                  east_fixed,

  // issue pipeline, in step with the banks
  input  logic                  cell_valid,
  input  logic                  error_cell,
  input  logic                  trim,
  input  logic [3:0]            queue,
  output logic                  cell_out,

  output logic                  out_valid,
  output logic [DATA_BITS-1:0]  out_data,
  output logic [HDR_BITS-1:0]   out_hdr,
  output logic                  out_trim,
  output logic                  out_err,

  output logic                  ev_data_fixed,
  output logic                  ev_data_bad
);

  // ---------------------------------------------------------------- group stage
  // The issue pipeline's view of the cell waits here while the bank groups
  // register their results.
  logic       cell_valid_q;
  logic       error_cell_q;
  logic       trim_q;
  logic [3:0] queue_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cell_valid_q <= 1'b0;
      error_cell_q <= 1'b0;
    end else begin
      cell_valid_q <= cell_valid;
      error_cell_q <= error_cell;
    end
  end

  always_ff @(posedge clk) begin
    trim_q  <= trim;
    queue_q <= queue;
  end

  // ---------------------------------------------------------------- merge
  // An error cell has no bank, so its data is zero.
  logic [DATA_BITS-1:0] data;
  logic [HDR_BITS-1:0]  header;
  logic                 data_bad;
  logic                 data_fixed;

  assign data       = {DATA_BITS{~error_cell_q}} & (west_data | east_data);
  assign header     = {HDR_BITS{~error_cell_q}} & (west_hdr | east_hdr);
  assign data_bad   = ~error_cell_q & (west_err | east_err);
  assign data_fixed = ~error_cell_q & (west_fixed | east_fixed);

  // error cell: eop and the queue number, zeros elsewhere
  logic [HDR_BITS-1:0] error_header;

  always_comb begin
    error_header                     = '0;
    error_header[HDR_EOP_BIT]        = error_cell_q;
    error_header[HDR_QUEUE_LSB +: 4] = {4{error_cell_q}} & queue_q;
  end

  // The cell is counted out where the output register takes it, so a core
  // reset that clears the group stage takes no credit.
  assign cell_out = core_rst_n & (cell_valid_q | error_cell_q);

  // ---------------------------------------------------------------- output register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid     <= 1'b0;
      ev_data_fixed <= 1'b0;
      ev_data_bad   <= 1'b0;
    end else begin
      out_valid     <= cell_valid_q | error_cell_q;
      ev_data_fixed <= data_fixed;
      ev_data_bad   <= data_bad;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= data;
    out_hdr  <= header | error_header;
    out_trim <= ~error_cell_q & trim_q;
    out_err  <= error_cell_q | data_bad;
  end

endmodule
