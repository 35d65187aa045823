# ============================================================================
# flat_estimate.tcl    Netlist and placement parasitics of one level
# ============================================================================
#
# usage: LEVEL=chm_band DB=build/chm_band/place_detail.odb OUT=build/flat_timing/chm_band \
#          openroad -no_init -exit scripts/flat_estimate.tcl

set root [file normalize [file dirname [info script]]/..]
if {![file exists $::env(DB)]} {
  error "flat_estimate: $::env(DB) does not exist"
}
set ::env(PROJECT_ROOT) $root
set ::env(BUILD_DIR)    $root/build/$::env(LEVEL)
set ::env(STAGE_INPUT)  $::env(DB)
if {![info exists ::env(BAND_VIEWS)]} {
  set ::env(BAND_VIEWS) $root/build/chm_band/views
}

# One corner a session, so that the file holds that corner's estimate.
set ::env(VIEW_CORNER) $::env(CORNER)
source $root/flow/tcl/load.tcl

estimate_parasitics -placement -spef_file $::env(OUT)/$::env(CORNER).spef
if {$::env(CORNER) eq "slow"} {
  write_verilog $::env(OUT)/final.v
}
