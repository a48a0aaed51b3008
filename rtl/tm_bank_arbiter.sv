// ============================================================================
// tm_bank_arbiter.sv : round robin between ports on one bank
// ============================================================================

module tm_bank_arbiter
  import tm_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_rst_n,

  input  logic [1:0]                 request,
  input  logic [1:0][BANK_BITS-1:0]  request_bank,
  output logic [1:0]                 grant,

  output logic                       ev_collision
);

  logic collide;
  logic turn;

  assign collide  = request[0] & request[1] & (request_bank[0] == request_bank[1]);
  assign grant[0] = request[0] & ~(collide & turn);
  assign grant[1] = request[1] & ~(collide & ~turn);

  // the port that lost has the next collision
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      turn         <= 1'b0;
      ev_collision <= 1'b0;
    end else begin
      if (collide) begin
        turn <= ~turn;
      end
      ev_collision <= collide;
    end
  end

endmodule
