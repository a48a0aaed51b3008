// ============================================================================
// tm_read_engine.sv : per-port issue, chain loop pipeline and credits
// ============================================================================

module tm_read_engine
  import tm_pkg::*;
#(
  parameter int PORT    = 0,
  parameter int ENTRIES = 18
) (
  input  logic                                  clk,
  input  logic                                  core_rst_n,

  // ---------------------------------------------------------------- queue state of this port
  input  link_t [8:0][CHAINS-1:0]               head,
  input  logic  [8:0][CHAINS-1:0]               head_valid,
  input  logic  [8:0][CHAINS-1:0]               head_bad,
  input  logic  [8:0][CHAINS-1:0][PTR_BITS-1:0] tail,
  input  logic  [8:0][CHAINS-1:0]               read_chain,
  input  logic  [8:0]                           served,
  input  logic                                  in_packet,

  // ---------------------------------------------------------------- candidate and arbiter
  output logic                                  request,
  output logic [BANK_BITS-1:0]                  request_bank,
  input  logic                                  grant,

  // ---------------------------------------------------------------- link check
  input  logic [8:0][CHAINS-1:0]                check_select,
  input  logic                                  check_error,

  // ---------------------------------------------------------------- unsent links
  input  logic  [ENTRIES-1:0]                   entry_valid,
  input  logic  [ENTRIES-1:0][PTR_BITS-1:0]     entry_from,
  input  link_t [ENTRIES-1:0]                   entry_link,
  output logic  [ENTRIES-1:0]                   entry_kill,

  // ---------------------------------------------------------------- issue
  output logic                                  issue,
  output logic                                  error_issue,
  output logic                                  cell_sop,
  output logic                                  cell_eop,
  output logic                                  cell_tail,
  output logic [LEN_BITS-1:0]                   cell_len,

  // ---------------------------------------------------------------- bank read
  output logic                                  read_valid,
  output logic [NUM_BANKS-1:0]                  read_bank,
  output logic [BANK_BITS-1:0]                  read_bank_number,
  output logic [INDEX_BITS-1:0]                 read_index,
  output logic [QUEUE_BITS-1:0]                 read_queue,

  // ---------------------------------------------------------------- link return
  input  logic [NUM_BANKS-1:0][LINK_BITS-1:0]   bank_lk_data,
  output logic [8:0][CHAINS-1:0]                return_write,
  output logic [LINK_BITS-1:0]                  return_word,
  output logic                                  check_load,
  output logic [8:0][CHAINS-1:0]                check_target,

  // ---------------------------------------------------------------- egress
  output logic                                  egress_valid,
  output logic                                  egress_error,
  output logic                                  egress_trim,
  output logic [3:0]                            egress_queue,
  input  logic                                  egress_cell,

  // ---------------------------------------------------------------- credits
  input  logic                                  credit_load,
  input  logic [7:0]                            credit_init,
  input  logic                                  credit_return
);

  // ==========================================================================
  // Candidate
  // ==========================================================================

  // The served queue and its read chain are both one-hot registers, so the
  // candidate is one AND-OR level over the 36 head registers.
  logic [8:0][CHAINS-1:0] select;
  link_t                  candidate;
  logic [PTR_BITS-1:0]    candidate_tail;
  logic                   candidate_valid;
  logic                   candidate_bad;
  logic                   candidate_checked;

  always_comb begin
    candidate         = '0;
    candidate_tail    = '0;
    candidate_valid   = 1'b0;
    candidate_bad     = 1'b0;
    candidate_checked = 1'b0;
    for (int l = 0; l < 9; l++) begin
      for (int c = 0; c < CHAINS; c++) begin
        select[l][c]      = served[l] & read_chain[l][c];
        candidate         = candidate | link_t'({LINK_DATA_BITS{select[l][c]}} & head[l][c]);
        candidate_tail    = candidate_tail | ({PTR_BITS{select[l][c]}} & tail[l][c]);
        candidate_valid   = candidate_valid | (select[l][c] & head_valid[l][c]);
        candidate_bad     = candidate_bad | (select[l][c] & head_bad[l][c]);
        candidate_checked = candidate_checked | (select[l][c] & check_select[l][c]);
      end
    end
  end

  logic [QUEUE_BITS-1:0] served_number;

  always_comb begin
    served_number = '0;
    for (int l = 0; l < 8; l++) begin
      served_number = served_number | ({QUEUE_BITS{served[l]}} & QUEUE_BITS'(8 * PORT + l));
    end
    served_number = served_number | ({QUEUE_BITS{served[8]}} & QUEUE_BITS'(TRIM_QUEUE_0 + PORT));
  end

  // ==========================================================================
  // Lookup of unsent links
  // ==========================================================================

  // A link write sent at or before the issue edge is in the bank's input
  // register no later than the read, and the bank forwards it. Only the
  // links still held here are looked up, and a hit kills the held copy so
  // that a late write can never land on the cell after it is reused.
  logic [ENTRIES-1:0] hit;
  logic               lookup_hit;
  link_t              lookup_link;

  always_comb begin
    lookup_link = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit[e]      = entry_valid[e] & (entry_from[e] == candidate.ptr);
      lookup_link = lookup_link | link_t'({LINK_DATA_BITS{hit[e]}} & entry_link[e]);
    end
    lookup_hit = |hit;
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // The head written raw at the last edge is checked in this cycle. When it
  // is the candidate and has an error, the read still loads the issue
  // register but is cancelled at the banks, and no state moves, so the same
  // head issues again once corrected or marked bad.
  logic credit_ok;
  logic cancel;
  logic launch;

  assign cancel       = candidate_checked & check_error;
  assign request      = candidate_valid & ~candidate_bad & credit_ok;
  assign request_bank = candidate.ptr[PTR_BITS-1:INDEX_BITS];
  assign launch       = request & grant;
  assign issue        = launch & ~cancel;
  assign error_issue  = candidate_valid & candidate_bad & in_packet & credit_ok & ~cancel;

  assign cell_sop   = candidate.sop;
  assign cell_eop   = candidate.eop;
  assign cell_len   = candidate.len;
  assign cell_tail  = (candidate.ptr == candidate_tail);
  assign entry_kill = hit & {ENTRIES{issue}};

  // ==========================================================================
  // Issue pipeline
  // ==========================================================================

  // stage 0: the issue register
  logic                   s0_valid;
  logic                   s0_cancel;
  logic                   s0_error;
  logic [NUM_BANKS-1:0]   s0_bank;
  logic [BANK_BITS-1:0]   s0_bank_number;
  logic [INDEX_BITS-1:0]  s0_index;
  logic [8:0][CHAINS-1:0] s0_select;
  logic                   s0_discard;
  logic                   s0_trim;
  logic                   s0_lookup;
  link_t                  s0_link;
  logic [QUEUE_BITS-1:0]  s0_queue;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s0_valid  <= 1'b0;
      s0_cancel <= 1'b0;
      s0_error  <= 1'b0;
    end else begin
      s0_valid  <= launch;
      s0_cancel <= cancel;
      s0_error  <= error_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      s0_bank[b] <= (candidate.ptr[PTR_BITS-1:INDEX_BITS] == BANK_BITS'(b));
    end
    s0_bank_number <= candidate.ptr[PTR_BITS-1:INDEX_BITS];
    s0_index       <= candidate.ptr[INDEX_BITS-1:0];
    s0_select      <= select;
    s0_discard     <= cell_tail;
    s0_trim        <= candidate.trim;
    s0_lookup      <= lookup_hit;
    s0_link        <= lookup_link;
    s0_queue       <= served_number;
  end

  // stage 1: bank input register
  logic                   s1_valid;
  logic                   s1_error;
  logic [NUM_BANKS-1:0]   s1_bank;
  logic [8:0][CHAINS-1:0] s1_select;
  logic                   s1_discard;
  logic                   s1_trim;
  logic                   s1_lookup;
  link_t                  s1_link;
  logic [3:0]             s1_queue;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s1_error <= 1'b0;
    end else begin
      s1_valid <= s0_valid & ~s0_cancel;
      s1_error <= s0_error;
    end
  end

  always_ff @(posedge clk) begin
    s1_bank    <= s0_bank;
    s1_select  <= s0_select;
    s1_discard <= s0_discard;
    s1_trim    <= s0_trim;
    s1_lookup  <= s0_lookup;
    s1_link    <= s0_link;
    s1_queue   <= s0_queue[3:0];
  end

  // stage 2: SRAM, link returns between edges 2 and 3
  logic                   s2_valid;
  logic                   s2_error;
  logic                   s2_check;
  logic [8:0][CHAINS-1:0] s2_write;
  logic [NUM_BANKS-1:0]   s2_from_bank;
  logic                   s2_from_lookup;
  logic [8:0][CHAINS-1:0] s2_select;
  logic                   s2_trim;
  link_t                  s2_link;
  logic [3:0]             s2_queue;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
      s2_error <= 1'b0;
      s2_check <= 1'b0;
      s2_write <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_error <= s1_error;
      s2_check <= s1_valid & ~s1_discard & ~s1_lookup;
      s2_write <= (s1_valid & ~s1_discard) ? s1_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    s2_from_bank   <= s1_lookup ? '0 : s1_bank;
    s2_from_lookup <= s1_lookup;
    s2_select      <= s1_select;
    s2_trim        <= s1_trim;
    s2_link        <= s1_link;
    s2_queue       <= s1_queue;
  end

  // stage 3: bank result register
  logic                   s3_valid;
  logic                   s3_error;
  logic                   s3_trim;
  logic [3:0]             s3_queue;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
      s3_error <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_error <= s2_error;
    end
  end

  always_ff @(posedge clk) begin
    s3_trim  <= s2_trim;
    s3_queue <= s2_queue;
  end

  // ==========================================================================
  // Bank read and link return
  // ==========================================================================

  assign read_valid       = s0_valid & ~s0_cancel;
  assign read_bank        = s0_bank;
  assign read_bank_number = s0_bank_number;
  assign read_index       = s0_index;
  assign read_queue       = s0_queue;

  // One-hot select of the bank pins and the looked-up link, then straight
  // to the head registers.
  always_comb begin
    return_word = {LINK_CHECK_BITS'(0), {LINK_DATA_BITS{s2_from_lookup}} & s2_link};
    for (int b = 0; b < NUM_BANKS; b++) begin
      return_word = return_word | ({LINK_BITS{s2_from_bank[b]}} & bank_lk_data[b]);
    end
  end

  assign return_write = s2_write;
  assign check_load   = s2_check;
  assign check_target = s2_select;

  assign egress_valid = s3_valid;
  assign egress_error = s3_error;
  assign egress_trim  = s3_trim;
  assign egress_queue = s3_queue;

  // ==========================================================================
  // Credits
  // ==========================================================================

  // The counter is loaded only by credit_load and always counts returns, so
  // a core reset alone keeps the credits that the editor still holds. A
  // credit returned in the cycle of the load is taken into the loaded value.
  // credit_ok is the registered test of counter > cells in flight, taken
  // after this cycle's issue.
  logic                       credit_return_q;
  logic [8:0]                 credit;
  logic [8:0]                 credit_next;
  logic [3:0]                 in_flight;
  logic [3:0]                 in_flight_kept;
  logic signed [10:0]         spare;
  logic                       launched;

  assign launched       = issue | error_issue;
  assign credit_next    = credit_load ? {1'b0, credit_init} : credit + 9'(credit_return_q) - 9'(egress_cell);
  assign in_flight_kept = core_rst_n ? in_flight - 4'(egress_cell) : 4'd0;
  assign spare          = $signed({2'b00, credit_next}) - $signed({7'd0, in_flight_kept});

  always_ff @(posedge clk) begin
    credit_return_q <= credit_return & ~credit_load;
    credit          <= credit_next;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_flight <= '0;
      credit_ok <= (spare > 0);
    end else begin
      in_flight <= in_flight_kept + 4'(launched);
      credit_ok <= launched ? (spare > 1) : (spare > 0);
    end
  end

endmodule
