# ============================================================================
# views.tcl    Band abstract, timing view and parasitics for one corner
# ============================================================================

set ::env(CHM_WRITE_VIEWS) 1
source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/parasitics.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(STAGE_VIEWS)
file mkdir $views

# A routed band is timed with its tree and extracted parasitics, and its
# SPEF is written beside the view. One with a tree but no routes has its
# tree and placement parasitics, and a placed one ideal clocks.
set routed [is_routed]
set tree   [expr {$routed || [llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$routed} {
  extract_corners [list $corner] $views/chm_band
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name chm_band_$corner $views/chm_band_$corner.lib

# ------------------------------------------------------ insertion delay ---
# The top hangs each band clock pin early by the mean arrival at the band's
# registers, which the timing model folds into its arcs.
set file [open $views/chm_band_$corner.insertion w]
foreach clock {core_clk smp_clk} {
  puts $file [format "%-10s %.4f" $clock [mean_clock_arrival $clock $corner]]
}
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/chm_band.lef
}
write_db $::env(STAGE_OUTPUT)
