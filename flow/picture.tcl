# ============================================================================
# picture.tcl : layout picture of a DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Supply nets hide the cells at these sizes.
save_image -resolution $::env(LAYOUT_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
