# ============================================================================
# views.tcl    Band abstract, timing view and parasitics for one corner
# ============================================================================

set ::env(CHM_WRITE_VIEWS) 1
source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/parasitics.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(BUILD_DIR)/views
file mkdir $views

# A routed band is timed with its tree and extracted parasitics, and its
# SPEF is written beside the view. A placed one has placement parasitics
# and ideal clocks.
set routed [is_routed]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$routed} {
  extract_corners [list $corner] $views/chm_band
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name chm_band_$corner $views/chm_band_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/chm_band.lef
}
write_db $::env(STAGE_OUTPUT)
