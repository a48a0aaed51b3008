# ============================================================================
# net_layers.tcl : laypnr layer range of the nets a stage names
# ============================================================================

# The stage sets ::layer_range and ::layer_nets. Repair's buffers on these
# nets take the range over.
set_net_routing -layers $::layer_range $::layer_nets
