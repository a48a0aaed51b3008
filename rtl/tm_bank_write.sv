// ============================================================================
// tm_bank_write.sv : stream select and SEC-DED encode of a cell
// ============================================================================

module tm_bank_write
  import tm_pkg::*;
  import tm_bank_secded_pkg::*;
(
  input  logic                 stream,
  input  logic [DATA_BITS-1:0] s0_data,
  input  logic [HDR_BITS-1:0]  s0_hdr,
  input  logic [3:0]           s0_inject,
  input  logic [DATA_BITS-1:0] s1_data,
  input  logic [HDR_BITS-1:0]  s1_hdr,
  input  logic [3:0]           s1_inject,
  output logic [3:0][127:0]    lane_data,
  output logic [63:0]          check_word
);

  logic [3:0][127:0]          data;
  logic [HDR_BITS-1:0]        header;
  logic [3:0]                 inject;
  logic [3:0][CHECK_BITS-1:0] check;
  logic [1:0]                 inject_lane;
  logic [127:0]               inject_mask;

  // stream select
  assign data   = stream ? s1_data : s0_data;
  assign header = stream ? s1_hdr : s0_hdr;
  assign inject = stream ? s1_inject : s0_inject;

  // lane codes, header under lane 0
  tm_bank_secded_encode #(
    .DATA_BITS (128 + HDR_BITS)
  ) u_encode_0 (
    .data  ({header, data[0]}),
    .check (check[0])
  );

  for (genvar lane = 1; lane < 4; lane++) begin : g_encode
    tm_bank_secded_encode #(
      .DATA_BITS (128)
    ) u_encode (
      .data  (data[lane]),
      .check (check[lane])
    );
  end

  assign check_word = {4'b0000, check[3], check[2], check[1], check[0], header};

  // error injection after encoding
  assign inject_lane = inject[3:2];
  assign inject_mask = {126'd0, inject[1], inject[1] | inject[0]};

  for (genvar lane = 0; lane < 4; lane++) begin : g_inject
    assign lane_data[lane] = (inject_lane == 2'(lane)) ? (data[lane] ^ inject_mask) : data[lane];
  end

endmodule
