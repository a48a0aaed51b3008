// ============================================================================
// tm_bank_scan_tb.sv : scan shift through every chain of the bank
// ============================================================================

`timescale 1ns/10ps

module tm_bank_scan_tb;
  import tm_pkg::*;

  // CHAIN_COUNT, CHAIN_LENGTH and CHAIN_INVERTS, measured on the netlist
  `include "chains.svh"

  localparam int PERIOD = 10;

  // ---------------------------------------------------------------- clock and pins
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic                   scan_en;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;

  tm_bank dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .s0_data    ('0),
    .s0_hdr     ('0),
    .s0_inject  ('0),
    .s1_data    ('0),
    .s1_hdr     ('0),
    .s1_inject  ('0),
    .wr0_index  ('0),
    .wr1_index  ('0),
    .wr_en      (1'b0),
    .wr_stream  (1'b0),
    .rd0_index  ('0),
    .rd1_index  ('0),
    .rd_en      (1'b0),
    .rd_port    (1'b0),
    .wk0_index  ('0),
    .wk1_index  ('0),
    .wk_en      (1'b0),
    .wk_sel     (1'b0),
    .lw0_index  ('0),
    .lw0_data   ('0),
    .lw1_index  ('0),
    .lw1_data   ('0),
    .lw_en      ('0),
    .rd_valid    (),
    .rd_port_out (),
    .rd_data     (),
    .rd_hdr      (),
    .rd_err      (),
    .rd_fixed    (),
    .lk_data     (),
    .free_valid  (),
    .free_index  (),
    .lw_done     ()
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
