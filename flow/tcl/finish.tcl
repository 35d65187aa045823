# ============================================================================
# finish.tcl    Final database, GDS, netlist, constraints and timing
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $::env(PROJECT_ROOT)/flow/tcl/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set views $build/views
file mkdir $views

# --------------------------------------------------------------- checks ---
global_connect
check_placement -verbose
check_constraints
check_macros
check_supplies 1
set antennas [check_antennas]
puts "antenna violations: $antennas"

# ------------------------------------------------------------ database ---
# Written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)
write_def $build/final.def
write_verilog $views/$level.v
write_sdc -no_timestamp $views/$level.sdc

# ----------------------------------------------------------------- GDS ---
# KLayout reads the DEF with the kit's LEFs named by absolute path, since
# the technology file's own paths count from the DEF's folder, and the
# GDS then loses its vias with only a warning.
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set gds_files [list $platform/gds/sg13g2_stdcell.gds]
foreach sram $sram_names {
  lappend lefs $sram_dir/lef/$sram.lef
  lappend gds_files $sram_dir/gds/$sram.gds
}
exec klayout -zz -rd in_files=[join $gds_files] -rd out_file=$build/kit_cells.gds \
  -r $::env(PROJECT_ROOT)/flow/merge_gds.py >@ stdout 2>@ stderr
set gds_files [list $build/kit_cells.gds]
if {$level eq "chm_top"} {
  source $::env(PROJECT_ROOT)/flow/tcl/band_macros.tcl
  lappend lefs {*}[band_lefs]
  lappend gds_files {*}[band_gds_files]
}
set file [open $platform/sg13g2.lyt]
set tech [read $file]
close $file
set lef_entries ""
foreach lef $lefs {
  append lef_entries "<lef-files>$lef</lef-files>"
}
set tech [regsub {<lef-files>.*?</lef-files>} $tech $lef_entries]
set tech [regsub {<map-file>.*?</map-file>} $tech "<map-file>$platform/sg13g2.map</map-file>"]
set file [open $build/final.lyt w]
puts -nonewline $file $tech
close $file

# The SRAMs' LEFs name placeholder cells that have no layout.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
file delete $build/final.gds
exec klayout -zz -rd design_name=$level -rd in_def=$build/final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd layer_map= -rd out_file=$build/final.gds -rd tech_file=$build/final.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $build/final.gds]} {
  error "KLayout wrote no GDS"
}

# -------------------------------------------------------------- timing ---
extract_corners $corners $build/final
report_figures $build/final.rpt
