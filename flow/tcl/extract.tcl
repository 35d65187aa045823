# ============================================================================
# extract.tcl    Per-corner SPEF of a stage's input database
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/parasitics.tcl
extract_corners $corners $::env(SPEF_PREFIX)
