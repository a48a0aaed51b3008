// ============================================================================
// tm_link_check.sv : SEC-DED check of returned link entries
// ============================================================================

module tm_link_check
  import tm_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_n,

  input  logic                        load,
  input  logic [LINK_BITS-1:0]        word,
  input  logic [8:0][CHAINS-1:0]      target,

  output logic [8:0][CHAINS-1:0]      check_select,
  output logic                        check_error,
  output logic                        check_fix,
  output logic                        check_bad,
  output link_t                       check_link,

  output logic                        ev_link_fixed,
  output logic                        ev_link_bad
);

  logic                          check_valid;
  logic [LINK_BITS-1:0]          check_word;
  logic [LINK_DATA_BITS+1:0]     decoded;

  // ---------------------------------------------------------------- check register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    check_word   <= word;
    check_select <= target;
  end

  // ---------------------------------------------------------------- decode
  assign decoded     = link_decode(check_word);
  assign check_fix   = check_valid & decoded[LINK_DATA_BITS];
  assign check_bad   = check_valid & decoded[LINK_DATA_BITS+1];
  assign check_error = check_fix | check_bad;
  assign check_link  = link_t'(decoded[LINK_DATA_BITS-1:0]);

  // ---------------------------------------------------------------- events
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ev_link_fixed <= 1'b0;
      ev_link_bad   <= 1'b0;
    end else begin
      ev_link_fixed <= check_fix;
      ev_link_bad   <= check_bad;
    end
  end

endmodule
