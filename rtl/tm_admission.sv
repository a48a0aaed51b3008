// ============================================================================
// tm_admission.sv : dynamic-threshold admission and cell accounting
// ============================================================================

module tm_admission
  import tm_pkg::*;
  import tm_write_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst_n,

  // configuration
  input  logic [DATA_QUEUES-1:0][3:0]          cfg_alpha,
  input  logic [DATA_QUEUES-1:0]               cfg_queue_enable,
  input  logic [QUEUES-1:0]                    queue_disabled,

  // one cell per stream waiting for its decision
  input  logic [1:0]                           check_valid,
  input  logic [1:0][HDR_BITS-1:0]             check_hdr,
  output cell_tag_t [1:0]                      check_tag,

  // cells leaving their queues
  input  logic [1:0]                           rd_issue_valid,
  input  logic [1:0][QUEUE_BITS-1:0]           rd_issue_queue,
  input  logic [1:0]                           walk_read,
  input  logic [1:0]                           walk_release,
  input  logic [1:0][3:0]                      walk_queue,
  input  logic [1:0][LEN_BITS-1:0]             walk_cells,

  output logic [COUNT_BITS-1:0]                free_cells
);

  localparam int LIMIT_BITS = COUNT_BITS + 6;

  // Cells held per queue count from admission to port issue, or to the trim
  // of their packet, which takes its stored cells out at once. Free cells are
  // reserved at admission, so an admitted cell always finds a cell in some
  // bank and open packets cannot fill the store between them.
  logic [QUEUES-1:0][COUNT_BITS-1:0] held;
  logic [COUNT_BITS-1:0]             free_count;
  logic [1:0][LEN_BITS-1:0]          position;
  logic [1:0]                        skipping;

  // ---------------------------------------------------------------- header fields
  logic [1:0][3:0]                   queue;
  logic [1:0]                        port;
  logic [1:0]                        sop;
  logic [1:0]                        eop;
  logic [1:0][QUEUE_BITS-1:0]        trim_queue;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      queue[s]      = check_hdr[s][HDR_QUEUE_LSB +: 4];
      port[s]       = check_hdr[s][HDR_PORT_BIT];
      sop[s]        = check_hdr[s][HDR_SOP_BIT];
      eop[s]        = check_hdr[s][HDR_EOP_BIT];
      trim_queue[s] = port[s] ? QUEUE_BITS'(TRIM_QUEUE_1) : QUEUE_BITS'(TRIM_QUEUE_0);
    end
  end

  // ---------------------------------------------------------------- threshold checks
  // The stream checked second counts the other stream's cell of the same
  // cycle as held in its queue and as taken from the free cells whenever it
  // could be, so that two cells never pass on one count or take one free
  // cell. The streams take turns at being checked first in the cycles where
  // both have a cell, so that at a bound neither loses every time.
  logic                              one_first;
  logic [1:0]                        second;
  logic [1:0][COUNT_BITS-1:0]        free_seen;
  logic [1:0]                        same_data;
  logic [1:0]                        same_trim;
  logic [1:0][COUNT_BITS-1:0]        held_data;
  logic [1:0][COUNT_BITS-1:0]        held_trim;
  logic [1:0][2:0]                   shift;
  logic [1:0][LIMIT_BITS-1:0]        limit;
  logic [1:0]                        data_pass;
  logic [1:0]                        trim_pass;
  logic [1:0]                        enabled;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      one_first <= 1'b0;
    end else if (check_valid[0] && check_valid[1]) begin
      one_first <= !one_first;
    end
  end

  assign second[0] = one_first;
  assign second[1] = !one_first;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      same_data[s] = second[s] && check_valid[1 - s] && queue[0] == queue[1];
      same_trim[s] = second[s] && check_valid[1 - s] && port[0] == port[1];
      free_seen[s] = (second[s] && check_valid[1 - s] && free_count != '0) ? free_count - COUNT_BITS'(1) : free_count;
    end
  end

  // counts one higher are prepared beside the counts, off the header path
  logic [QUEUES-1:0][COUNT_BITS-1:0] held_next_one;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      held_next_one[q] = held[q] + COUNT_BITS'(1);
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      held_data[s] = same_data[s] ? held_next_one[queue[s]] : held[queue[s]];
      held_trim[s] = same_trim[s] ? held_next_one[trim_queue[s]] : held[trim_queue[s]];
      shift[s]     = cfg_alpha[queue[s]] > 4'd6 ? 3'd6 : cfg_alpha[queue[s]][2:0];
      limit[s]     = LIMIT_BITS'(free_seen[s]) << shift[s];
      data_pass[s] = LIMIT_BITS'({held_data[s], 3'b000}) < limit[s];
      trim_pass[s] = held_trim[s] < free_seen[s] && !queue_disabled[trim_queue[s]];
      enabled[s]   = cfg_queue_enable[queue[s]] && !queue_disabled[{1'b0, queue[s]}];
    end
  end

  // ---------------------------------------------------------------- decisions
  function automatic cell_tag_t decide(
    input logic                sop_cell,
    input logic                eop_cell,
    input logic [3:0]          queue_cell,
    input logic [LEN_BITS-1:0] position_cell,
    input logic                skipping_cell,
    input logic                enabled_cell,
    input logic                data_pass_cell,
    input logic                trim_pass_cell
  );
    cell_tag_t tag;
    tag            = '0;
    tag.eop        = eop_cell;
    tag.data_queue = queue_cell;
    tag.index      = sop_cell ? '0 : position_cell;
    if (!sop_cell && skipping_cell) begin
      tag.store = 1'b0;
    end else if (sop_cell && !enabled_cell) begin
      tag.store = 1'b0;
    end else if (data_pass_cell) begin
      tag.store = 1'b1;
    end else if (sop_cell) begin
      tag.store  = trim_pass_cell;
      tag.header = trim_pass_cell;
    end else begin
      tag.fail = 1'b1;
      tag.keep = trim_pass_cell;
    end
    return tag;
  endfunction

  logic [1:0]                        reserve;
  logic [1:0]                        count_up;
  logic [1:0][QUEUE_BITS-1:0]        count_queue;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      check_tag[s] = decide(sop[s], eop[s], queue[s], position[s], skipping[s], enabled[s],
                            data_pass[s], trim_pass[s]);
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      reserve[s]     = check_valid[s] && check_tag[s].store;
      count_up[s]    = check_valid[s] && (check_tag[s].store || check_tag[s].keep);
      count_queue[s] = (check_tag[s].header || check_tag[s].fail) ? trim_queue[s] : QUEUE_BITS'(queue[s]);
    end
  end

  // ---------------------------------------------------------------- packet state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      position <= '0;
      skipping <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (check_valid[s]) begin
          position[s] <= check_tag[s].index + LEN_BITS'(1);
          skipping[s] <= !eop[s] && !(check_tag[s].store && !check_tag[s].header);
        end
      end
    end
  end

  // ---------------------------------------------------------------- counts
  // Port issues are registered first. They arrive late from the read path,
  // and a count that falls a cycle later only errs on the safe side. The
  // walkers' releases come from registers as well.
  logic [QUEUES-1:0][COUNT_BITS-1:0] count_down;
  logic [QUEUES-1:0][1:0]            count_add;
  logic [1:0]                        issue_valid;
  logic [1:0][QUEUE_BITS-1:0]        issue_queue;

  always_ff @(posedge clk) begin
    issue_queue <= rd_issue_queue;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= rd_issue_valid;
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      count_add[q]  = 2'(count_up[0] && count_queue[0] == QUEUE_BITS'(q))
                    + 2'(count_up[1] && count_queue[1] == QUEUE_BITS'(q));
      count_down[q] = COUNT_BITS'(issue_valid[0] && issue_queue[0] == QUEUE_BITS'(q))
                    + COUNT_BITS'(issue_valid[1] && issue_queue[1] == QUEUE_BITS'(q))
                    + COUNT_BITS'((walk_release[0] && QUEUE_BITS'(walk_queue[0]) == QUEUE_BITS'(q)) ? walk_cells[0] : '0)
                    + COUNT_BITS'((walk_release[1] && QUEUE_BITS'(walk_queue[1]) == QUEUE_BITS'(q)) ? walk_cells[1] : '0);
    end
  end

  // The decrements come from registers and are applied first. The
  // admissions of this cycle then only choose among prepared sums.
  logic [QUEUES-1:0][COUNT_BITS-1:0] held_after_down;
  logic [COUNT_BITS-1:0]             free_after_returns;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      held_after_down[q] = held[q] - count_down[q];
    end
    free_after_returns = free_count
                       + COUNT_BITS'(issue_valid[0]) + COUNT_BITS'(issue_valid[1])
                       + COUNT_BITS'(walk_read[0]) + COUNT_BITS'(walk_read[1]);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held       <= '0;
      free_count <= COUNT_BITS'(TOTAL_CELLS);
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        case (count_add[q])
          2'd0:    held[q] <= held_after_down[q];
          2'd1:    held[q] <= held_after_down[q] + COUNT_BITS'(1);
          default: held[q] <= held_after_down[q] + COUNT_BITS'(2);
        endcase
      end
      case ({reserve[1], reserve[0]})
        2'b00:   free_count <= free_after_returns;
        2'b11:   free_count <= free_after_returns - COUNT_BITS'(2);
        default: free_count <= free_after_returns - COUNT_BITS'(1);
      endcase
    end
  end

  assign free_cells = free_count;

endmodule
