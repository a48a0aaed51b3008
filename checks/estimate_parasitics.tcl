# ============================================================================
# estimate_parasitics.tcl : placement parasitics of one level as SPEF
# ============================================================================

# Flat timing reads these in place of extracted parasitics until a level
# is routed.
foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
