# ============================================================================
# top_stream.tcl : laypnr GDS of the filled top with the bank's layout
# ============================================================================

# Cells stay instances of the kit's layouts, the bank is taken from its own
# GDS, and the layers follow the platform's layer map in its technology file.
write_gds -tech $::gds_layout -cells [concat $::gds_cells $::bank_gds] -allow_empty $::gds_empty \
  -blocks [list $::bank_master] $::env(LEVEL_DIR)/final.gds
