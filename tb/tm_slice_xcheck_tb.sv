// ============================================================================
// tm_slice_xcheck_tb.sv : control outputs known after reset from X
// ============================================================================

`timescale 1ps/1ps

module tm_slice_xcheck_tb;
  import tm_pkg::*;

  localparam int PERIOD       = 1250;
  localparam int RESET_CYCLES = 10;
  localparam int CHECK_CYCLES = 64;

  // ---------------------------------------------------------------- clock and pins
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic                   rst_n;
  logic                   axi_phase;
  logic                   s_axi_aresetn;
  logic                   in0_valid;
  logic                   in0_ready;
  logic [DATA_BITS-1:0]   in0_data;
  logic [HDR_BITS-1:0]    in0_hdr;
  logic                   in1_valid;
  logic                   in1_ready;
  logic [DATA_BITS-1:0]   in1_data;
  logic [HDR_BITS-1:0]    in1_hdr;
  logic                   out0_valid;
  logic [DATA_BITS-1:0]   out0_data;
  logic [HDR_BITS-1:0]    out0_hdr;
  logic                   out0_trim;
  logic                   out0_err;
  logic                   out0_credit;
  logic                   out1_valid;
  logic [DATA_BITS-1:0]   out1_data;
  logic [HDR_BITS-1:0]    out1_hdr;
  logic                   out1_trim;
  logic                   out1_err;
  logic                   out1_credit;
  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [11:0]            s_axi_awaddr;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [11:0]            s_axi_araddr;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  tm_slice dut (.*);

  // ---------------------------------------------------------------- stimulus
  // Controls are held idle and every data input stays unknown throughout.
  // axi_phase alternates from the first cycle, as the chip drives it.
  initial begin
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    axi_phase     = 1'b0;
    in0_valid     = 1'b0;
    in1_valid     = 1'b0;
    in0_data      = 'x;
    in0_hdr       = 'x;
    in1_data      = 'x;
    in1_hdr       = 'x;
    out0_credit   = 1'b0;
    out1_credit   = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 'x;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 'x;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 'x;
  end

  always @(posedge clk) begin
    axi_phase <= ~axi_phase;
  end

  // ---------------------------------------------------------------- control outputs
  // Every output but the data buses, by name.
  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(in0_ready)) begin
      names = {names, " in0_ready"};
    end
    if ($isunknown(in1_ready)) begin
      names = {names, " in1_ready"};
    end
    if ($isunknown(out0_valid)) begin
      names = {names, " out0_valid"};
    end
    if ($isunknown(out0_trim)) begin
      names = {names, " out0_trim"};
    end
    if ($isunknown(out0_err)) begin
      names = {names, " out0_err"};
    end
    if ($isunknown(out1_valid)) begin
      names = {names, " out1_valid"};
    end
    if ($isunknown(out1_trim)) begin
      names = {names, " out1_trim"};
    end
    if ($isunknown(out1_err)) begin
      names = {names, " out1_err"};
    end
    if ($isunknown(s_axi_awready)) begin
      names = {names, " s_axi_awready"};
    end
    if ($isunknown(s_axi_wready)) begin
      names = {names, " s_axi_wready"};
    end
    if ($isunknown(s_axi_bvalid)) begin
      names = {names, " s_axi_bvalid"};
    end
    if ($isunknown(s_axi_bresp)) begin
      names = {names, " s_axi_bresp"};
    end
    if ($isunknown(s_axi_arready)) begin
      names = {names, " s_axi_arready"};
    end
    if ($isunknown(s_axi_rvalid)) begin
      names = {names, " s_axi_rvalid"};
    end
    if ($isunknown(s_axi_rresp)) begin
      names = {names, " s_axi_rresp"};
    end
    if ($isunknown(scan_out)) begin
      names = {names, " scan_out"};
    end
    return names;
  endfunction

  // ---------------------------------------------------------------- sequence
  // rst_n is held for ten clk cycles and s_axi_aresetn for ten clk_axi
  // cycles, from the same edge. Checks start at the first edge after both.
  int    unknown_cycles = 0;
  string unknown;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    s_axi_aresetn <= 1'b1;
    @(posedge clk);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      unknown = unknown_controls();
      if (unknown != "") begin
        unknown_cycles++;
        if (unknown_cycles <= 4) begin
          $display("cycle %0d after reset, unknown:%s", cycle, unknown);
        end
      end
    end

    if (unknown_cycles != 0) begin
      $error("control outputs unknown in %0d of %0d cycles after reset", unknown_cycles, CHECK_CYCLES);
      $display("FAIL");
    end else begin
      $display("control outputs known in all %0d cycles after reset", CHECK_CYCLES);
      $display("PASS");
    end
    $finish;
  end

endmodule
