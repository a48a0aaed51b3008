// ============================================================================
// tm_slice_scan_tb.sv : scan shift through every chain of the slice
// ============================================================================

`timescale 1ns/10ps

module tm_slice_scan_tb;
  import tm_pkg::*;

  // CHAIN_COUNT, CHAIN_LENGTH and CHAIN_INVERTS, measured on the netlists
  `include "chains.svh"

  localparam int PERIOD = 10;

  // ---------------------------------------------------------------- clock and pins
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic                   scan_en;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;

  // Every other input is held at 0. The banks' chains run through their
  // netlists, linked under u_bank_0 to u_bank_7.
  tm_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_phase     (1'b0),
    .s_axi_aresetn (1'b1),
    .in0_valid     (1'b0),
    .in0_ready     (),
    .in0_data      ('0),
    .in0_hdr       ('0),
    .in1_valid     (1'b0),
    .in1_ready     (),
    .in1_data      ('0),
    .in1_hdr       ('0),
    .out0_valid    (),
    .out0_data     (),
    .out0_hdr      (),
    .out0_trim     (),
    .out0_err      (),
    .out0_credit   (1'b0),
    .out1_valid    (),
    .out1_data     (),
    .out1_hdr      (),
    .out1_trim     (),
    .out1_err      (),
    .out1_credit   (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- shift
  // Each cycle drives scan_in at a falling edge and reads scan_out at the
  // next one. A bit driven before edge j shows at scan_out after edge
  // j + length - 1, inverted where the chain has an odd count of SDFH
  // flops and inverters, since SDFH gives QN only.
  int longest = 0;
  int failures = 0;
  bit broken [CHAIN_COUNT];

  initial begin
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
  end

  task automatic shift(input logic [CHAIN_COUNT-1:0] bits, output logic [CHAIN_COUNT-1:0] seen);
    scan_in = bits;
    @(negedge clk);
    seen = scan_out;
  endtask

  logic [CHAIN_COUNT-1:0] idle;
  logic [CHAIN_COUNT-1:0] seen;
  int                     arrival [CHAIN_COUNT];
  logic                   sent [CHAIN_COUNT][$];
  int                     wrong [CHAIN_COUNT];

  initial begin
    scan_en = 1'b1;
    scan_in = '0;

    // flush with zeros, after which each chain shows its parity
    repeat (longest + 4) shift('0, seen);
    foreach (CHAIN_INVERTS[chain]) begin
      idle[chain] = CHAIN_INVERTS[chain];
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (seen[chain] !== idle[chain]) begin
        $display("chain %0d: scan_out is %b after flushing, not %b", chain, seen[chain], idle[chain]);
        broken[chain] = 1'b1;
      end
    end

    // one marker, counted out at each scan_out
    foreach (arrival[chain]) begin
      arrival[chain] = 0;
    end
    for (int cycle = 1; cycle <= longest + 4; cycle++) begin
      shift(cycle == 1 ? '1 : '0, seen);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (arrival[chain] == 0 && seen[chain] !== idle[chain]) begin
          arrival[chain] = cycle;
        end
      end
    end

    // a random pattern, at least as long as the chain, compared bit by bit
    for (int cycle = 1; cycle <= 2 * longest; cycle++) begin
      logic [CHAIN_COUNT-1:0] bits;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        bits[chain] = 1'($urandom_range(0, 1));
      end
      shift(bits, seen);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        sent[chain].push_back(bits[chain]);
        if (cycle >= CHAIN_LENGTH[chain]) begin
          if (seen[chain] !== (sent[chain].pop_front() ^ CHAIN_INVERTS[chain])) begin
            wrong[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d: %5d flops%s, marker out after %5d cycles, %0d of %0d pattern bits wrong",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? ", inverting" : "",
               arrival[chain], wrong[chain], 2 * longest + 1 - CHAIN_LENGTH[chain]);
      if (arrival[chain] != CHAIN_LENGTH[chain] || wrong[chain] != 0) begin
        broken[chain] = 1'b1;
      end
      failures += broken[chain];
    end
    if (failures != 0) begin
      $display("scan chains: %0d of %0d chains fail", failures, CHAIN_COUNT);
      $error("scan chains fail");
      $display("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
