# ============================================================================
# timing.tcl    Extraction and timing report of one database
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $::env(PROJECT_ROOT)/flow/tcl/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

extract_corners $corners $::env(SPEF_PREFIX)
report_figures $::env(SPEF_PREFIX).rpt

sta::redirect_file_begin $::env(SPEF_PREFIX)_violators.rpt
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
