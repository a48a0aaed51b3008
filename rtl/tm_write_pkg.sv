// ============================================================================
// tm_write_pkg.sv : admission tag shared by the write units
// ============================================================================

package tm_write_pkg;

  import tm_pkg::*;

  // A tag without store, fail or header is a cell dropped at admission.
  typedef struct packed {
    logic                store;
    logic                header;
    logic                fail;
    logic                keep;
    logic                eop;
    logic [LEN_BITS-1:0] index;
    logic [3:0]          data_queue;
  } cell_tag_t;

  localparam int TAG_BITS = $bits(cell_tag_t);

  // builder link queue, which also carries the walkers' joining links
  localparam int BUILDER_LINKS = 7;
  localparam int BUILDER_BITS  = 3;

endpackage
