// ============================================================================
// tm_read_merge.sv : registered read-return select of a bank group
// ============================================================================

module tm_read_merge
  import tm_pkg::*;
#(
  parameter logic [MERGE_STEPS-1:0][7:0] STEP_BANKS = '1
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

  // ---------------------------------------------------------------- select steps
  // At most one bank returns to each port in a cycle, so an OR of the banks
  // that name the port is the port's data. The OR runs step by step, one
  // step a column of banks, starting at the column farthest from the
  // register. Each step's result is kept as a net of its own, so that
  // synthesis keeps the steps and one result per port, not every bank's
  // data, runs from column to column.
  logic [MERGE_STEPS-1:0][1:0][DATA_BITS-1:0]            column_data;
  logic [MERGE_STEPS-1:0][1:0][HDR_BITS-1:0]             column_hdr;
  (* keep *) logic [MERGE_STEPS-1:0][1:0][DATA_BITS-1:0] step_data;
  (* keep *) logic [MERGE_STEPS-1:0][1:0][HDR_BITS-1:0]  step_hdr;
  logic [1:0]                                            bad;
  logic [1:0]                                            fixed;
  logic                                                  mine;

  always_comb begin
    column_data = '0;
    column_hdr  = '0;
    bad         = '0;
    fixed       = '0;
    mine        = 1'b0;
    for (int step = 0; step < MERGE_STEPS; step++) begin
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          mine                 = STEP_BANKS[step][b] & bank_rd_valid[b] & (bank_rd_port[b] == 1'(p));
          column_data[step][p] = column_data[step][p] | ({DATA_BITS{mine}} & bank_rd_data[b]);
          column_hdr[step][p]  = column_hdr[step][p] | ({HDR_BITS{mine}} & bank_rd_hdr[b]);
          bad[p]               = bad[p] | (mine & bank_rd_err[b]);
          fixed[p]             = fixed[p] | (mine & bank_rd_fixed[b]);
        end
      end
    end
  end

  assign step_data[0] = column_data[0];
  assign step_hdr[0]  = column_hdr[0];

  for (genvar step = 1; step < MERGE_STEPS; step++) begin : g_step
    assign step_data[step] = step_data[step - 1] | column_data[step];
    assign step_hdr[step]  = step_hdr[step - 1] | column_hdr[step];
  end

  // ---------------------------------------------------------------- group register
  always_ff @(posedge clk) begin
    part_data <= step_data[MERGE_STEPS - 1];
    part_hdr  <= step_hdr[MERGE_STEPS - 1];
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
