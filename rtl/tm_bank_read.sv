// ============================================================================
// tm_bank_read.sv : data read correction and output register
// ============================================================================

module tm_bank_read
  import tm_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 read,
  input  logic                 port,
  input  logic [3:0][127:0]    lane_data,
  input  logic [63:0]          check_word,
  output logic                 rd_valid,
  output logic                 rd_port_out,
  output logic [DATA_BITS-1:0] rd_data,
  output logic [HDR_BITS-1:0]  rd_hdr,
  output logic                 rd_err,
  output logic                 rd_fixed,
  output logic                 busy
);

  logic                  pending;
  logic                  pending_port;
  logic [127+HDR_BITS:0] lane_0;
  logic [3:1][127:0]     lanes;
  logic [3:0]            fixed;
  logic [3:0]            error;

  // read in the macros
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else begin
      pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    pending_port <= port;
  end

  // ---------------------------------------------------------------- correction
  tm_bank_secded_decode #(
    .DATA_BITS (128 + HDR_BITS)
  ) u_decode_0 (
    .data      ({check_word[HDR_BITS-1:0], lane_data[0]}),
    .check     (check_word[32:24]),
    .corrected (lane_0),
    .fixed     (fixed[0]),
    .error     (error[0])
  );

  for (genvar lane = 1; lane < 4; lane++) begin : g_decode
    tm_bank_secded_decode #(
      .DATA_BITS (128)
    ) u_decode (
      .data      (lane_data[lane]),
      .check     (check_word[24+9*lane+8:24+9*lane]),
      .corrected (lanes[lane]),
      .fixed     (fixed[lane]),
      .error     (error[lane])
    );
  end

  // ---------------------------------------------------------------- output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
      rd_err   <= 1'b0;
      rd_fixed <= 1'b0;
    end else begin
      rd_valid <= pending;
      rd_err   <= pending & (|error);
      rd_fixed <= pending & (|fixed);
    end
  end

  // data holds between results to keep the read bus quiet
  always_ff @(posedge clk) begin
    if (pending) begin
      rd_port_out <= pending_port;
      rd_data     <= {lanes[3], lanes[2], lanes[1], lane_0[127:0]};
      rd_hdr      <= lane_0[127+HDR_BITS:128];
    end
  end

  assign busy = pending | rd_valid;

endmodule
