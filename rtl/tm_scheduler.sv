// ============================================================================
// tm_scheduler.sv : trimmed-header priority and deficit round robin
// ============================================================================

module tm_scheduler
  import tm_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,

  input  logic [7:0][7:0]         quantum,
  input  logic [8:0]              queue_nonempty,
  input  logic [8:0]              queue_more,
  input  logic [8:0]              queue_off,

  input  logic                    issue,
  input  logic                    error_issue,
  input  logic                    cell_sop,
  input  logic                    cell_eop,
  input  logic [LEN_BITS-1:0]     cell_len,

  output logic [8:0]              served,
  output logic                    in_packet
);

  localparam int DEFICIT_BITS = 11;

  // ==========================================================================
  // State
  // ==========================================================================

  logic signed [DEFICIT_BITS-1:0] deficit [8];
  logic [2:0]                     last_data;

  // ==========================================================================
  // Eligibility, from registers only
  // ==========================================================================

  // The quanta are taken into local registers, so that a path from the
  // configuration ends there rather than in the deficit arithmetic.
  logic [7:0][8:0]                quantum_term;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      quantum_term[l] <= (quantum[l] == 8'd0) ? 9'd1 : {1'b0, quantum[l]};
    end
  end

  logic [7:0]                     active;
  logic [7:0]                     positive;
  logic [7:0]                     above_one;
  logic [7:0]                     positive_after_round;
  logic signed [DEFICIT_BITS-1:0] raised [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      raised[l]               = deficit[l] + $signed(DEFICIT_BITS'(quantum_term[l]));
      active[l]               = queue_nonempty[l] & ~queue_off[l];
      positive[l]             = (deficit[l] > 0);
      above_one[l]            = (deficit[l] > 1);
      positive_after_round[l] = (raised[l] > 0);
    end
  end

  logic [7:0] eligible;
  logic [7:0] eligible_round;
  logic       trim_waiting;
  logic       trim_more;

  assign eligible       = active & positive;
  assign eligible_round = active & positive_after_round;
  assign trim_waiting   = queue_nonempty[8] & ~queue_off[8];
  assign trim_more      = queue_more[8] & ~queue_off[8];

  // first requester after the origin in round robin order, origin excluded
  function automatic logic [7:0] pick_after(input logic [7:0] request, input logic [2:0] origin);
    logic [7:0] pick;
    logic       found;
    pick  = '0;
    found = 1'b0;
    for (int k = 1; k < 8; k++) begin
      logic [2:0] position;
      position = origin + 3'(k);
      if (!found && request[position]) begin
        pick[position] = 1'b1;
        found          = 1'b1;
      end
    end
    return pick;
  endfunction

  logic [7:0] next_plain;
  logic [7:0] next_round;
  logic [7:0] next_active;
  logic [7:0] last_onehot;
  logic       last_eligible;
  logic       last_active;

  assign next_plain    = pick_after(eligible, last_data);
  assign next_round    = pick_after(eligible_round, last_data);
  assign next_active   = pick_after(active, last_data);
  assign last_onehot   = 8'(1) << last_data;
  assign last_eligible = |(eligible & last_onehot);
  assign last_active   = |(active & last_onehot);

  // ==========================================================================
  // Choices
  // ==========================================================================

  // Where no queue would be positive after one round, the last data queue
  // keeps the port while it has another packet waiting, and otherwise the
  // next backlogged queue takes it with its deficit restarted from zero.
  // Waiting for the missing rounds, one per cycle, would leave the port idle.

  // Free choice: nothing of the served queue is in progress.
  logic [8:0] free_served;
  logic       free_round;
  logic       free_restart;

  always_comb begin
    free_served  = '0;
    free_round   = 1'b0;
    free_restart = 1'b0;
    if (trim_waiting) begin
      free_served[8] = 1'b1;
    end else if (last_eligible) begin
      free_served[7:0] = last_onehot;
    end else if (|next_plain) begin
      free_served[7:0] = next_plain;
    end else if (|next_round) begin
      free_served[7:0] = next_round;
      free_round       = 1'b1;
    end else if (last_active) begin
      free_served[7:0] = last_onehot;
      free_round       = 1'b1;
    end else if (|next_active) begin
      free_served[7:0] = next_active;
      free_round       = 1'b1;
      free_restart     = 1'b1;
    end
  end

  // After the last trimmed header the data queues resume.
  logic [8:0] trim_served;
  logic       trim_round;
  logic       trim_restart;

  always_comb begin
    trim_served  = '0;
    trim_round   = 1'b0;
    trim_restart = 1'b0;
    if (trim_more) begin
      trim_served[8] = 1'b1;
    end else if (last_eligible) begin
      trim_served[7:0] = last_onehot;
    end else if (|next_plain) begin
      trim_served[7:0] = next_plain;
    end else if (|next_round) begin
      trim_served[7:0] = next_round;
      trim_round       = 1'b1;
    end else if (last_active) begin
      trim_served[7:0] = last_onehot;
      trim_round       = 1'b1;
    end else if (|next_active) begin
      trim_served[7:0] = next_active;
      trim_round       = 1'b1;
      trim_restart     = 1'b1;
    end
  end

  // End of a data packet. A one-cell packet spends one cell of deficit in
  // this same cycle, so it keeps the port only with a deficit above one.
  logic       current_more;
  logic       keep;
  logic [8:0] data_served;
  logic       data_round;
  logic       data_restart;

  assign current_more = |(queue_more[7:0] & ~queue_off[7:0] & last_onehot);
  assign keep         = current_more & (cell_sop ? |(above_one & last_onehot) : |(positive & last_onehot));

  always_comb begin
    data_served  = '0;
    data_round   = 1'b0;
    data_restart = 1'b0;
    if (trim_waiting) begin
      data_served[8] = 1'b1;
    end else if (keep) begin
      data_served[7:0] = last_onehot;
    end else if (|next_plain) begin
      data_served[7:0] = next_plain;
    end else if (|next_round) begin
      data_served[7:0] = next_round;
      data_round       = 1'b1;
    end else if (current_more) begin
      data_served[7:0] = last_onehot;
      data_round       = 1'b1;
    end else if (|next_active) begin
      data_served[7:0] = next_active;
      data_round       = 1'b1;
      data_restart     = 1'b1;
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic       current_data;
  logic       current_trim;
  logic       idle;
  logic       stop;
  logic       data_end;
  logic       trim_end;
  logic [8:0] served_next;
  logic       round;
  logic       restart;
  logic       background_round;

  assign current_data = |served[7:0];
  assign current_trim = served[8];
  assign idle         = ~|served;
  assign data_end     = issue & cell_eop & current_data;
  assign trim_end     = issue & cell_eop & current_trim;
  assign stop         = ~issue & ~error_issue & ~in_packet
                      & (idle
                         | (current_data & (~|(active & last_onehot) | trim_waiting))
                         | (current_trim & ~trim_waiting));

  // Every backlogged queue gains its quantum once none can send, so long
  // packets make up their deficit while they are still being read.
  assign background_round = (|active) & ~(|eligible);

  always_comb begin
    served_next = served;
    round       = background_round;
    restart     = 1'b0;
    if (data_end) begin
      served_next = data_served;
      round       = background_round | data_round;
      restart     = data_restart;
    end else if (trim_end) begin
      served_next = trim_served;
      round       = background_round | trim_round;
      restart     = trim_restart;
    end else if (error_issue | stop) begin
      served_next = free_served;
      round       = background_round | free_round;
      restart     = free_restart;
    end
  end

  // ==========================================================================
  // Deficit update
  // ==========================================================================

  // The packet length arrives late and the round later still, so both sums
  // of the served queue are formed first and the round only selects.
  logic signed [DEFICIT_BITS-1:0] served_deficit;
  logic signed [DEFICIT_BITS-1:0] served_raised;
  logic signed [DEFICIT_BITS-1:0] spent;
  logic signed [DEFICIT_BITS-1:0] spent_raised;
  logic signed [DEFICIT_BITS-1:0] deficit_next [8];

  always_comb begin
    served_deficit = '0;
    served_raised  = '0;
    for (int l = 0; l < 8; l++) begin
      served_deficit = served_deficit | ({DEFICIT_BITS{served[l]}} & deficit[l]);
      served_raised  = served_raised | ({DEFICIT_BITS{served[l]}} & raised[l]);
    end
    spent        = served_deficit - $signed(DEFICIT_BITS'(cell_len));
    spent_raised = served_raised - $signed(DEFICIT_BITS'(cell_len));
    for (int l = 0; l < 8; l++) begin
      logic charged;
      logic gains;
      charged = issue & cell_sop & served[l];
      gains   = round & active[l];
      case ({charged, gains})
        2'b11:   deficit_next[l] = spent_raised;
        2'b10:   deficit_next[l] = spent;
        2'b01:   deficit_next[l] = raised[l];
        default: deficit_next[l] = deficit[l];
      endcase
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      served    <= '0;
      in_packet <= 1'b0;
      last_data <= '0;
      for (int l = 0; l < 8; l++) begin
        deficit[l] <= '0;
      end
    end else begin
      served <= served_next;
      if (issue) begin
        in_packet <= ~cell_eop;
      end else if (error_issue) begin
        in_packet <= 1'b0;
      end
      for (int l = 0; l < 8; l++) begin
        if (served_next[l]) begin
          last_data <= 3'(l);
        end
      end
      for (int l = 0; l < 8; l++) begin
        deficit[l] <= (queue_nonempty[l] & ~(restart & next_active[l])) ? deficit_next[l] : '0;
      end
    end
  end

endmodule
