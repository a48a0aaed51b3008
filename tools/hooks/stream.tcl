# ============================================================================
# stream.tcl : laypnr GDS of the filled bank
# ============================================================================

# Cells stay instances of the kit's layouts, and the layers follow the
# platform's layer map in its technology file.
write_gds -tech $::gds_layout -cells $::gds_cells -allow_empty $::gds_empty \
  $::env(LEVEL_DIR)/final.gds
