// ============================================================================
// tm_sram_model_pkg.sv : bench controls and counts of the memory models
// ============================================================================

package tm_sram_model_pkg;

  // data memories invert one bit of every word written while this is set
  bit     upsets_on   = 1'b0;

  // rising edges at the clock pins of every memory
  longint clock_edges = 0;

endpackage
