# ============================================================================
# floorplan_band.tcl    Band outline, SRAM stack, halos and pins
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $build/floorplan_size.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]

# -------------------------------------------------------------- outline ---
# The band is drawn as the south-west copy: SRAMs along the west edge, all
# signal pins on the east edge, which faces the spine.
set width  $floorplan(band_width)
set height $floorplan(band_height)
set margin_x $floorplan(band_margin_x)
set margin_y $floorplan(band_margin_y)
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ---------------------------------------------------------------- SRAMs ---
# Bottom to top: sums with its pins up, a logic region, state with its
# pins down, ring with its pins up, and a logic region along the north
# edge. Each pin edge faces logic that opens east onto the spine column.
set halo     $floorplan(halo)
set core     [$block getCoreArea]
set core_x0  [dbu_to_um [$core xMin]]
set core_y0  [dbu_to_um [$core yMin]]
set core_y1  [dbu_to_um [$core yMax]]

set sums  [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist]
set state [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist]
set ring  [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist]

set sums_h  [macro_height $sums]
set state_h [macro_height $state]
set ring_h  [macro_height $ring]
set region  [expr {($core_y1 - $core_y0 - $sums_h - $state_h - $ring_h - $halo) / 2.0}]

set sums_y  $core_y0
set state_y [snap_row [expr {$sums_y + $sums_h + $region}]]
set ring_y  [snap_row [expr {$state_y + $state_h + $halo}]]

place_macro -macro_name [$sums getName]  -location [list $core_x0 $sums_y]  -orientation MX -exact
place_macro -macro_name [$state getName] -location [list $core_x0 $state_y] -orientation R0 -exact
place_macro -macro_name [$ring getName]  -location [list $core_x0 $ring_y]  -orientation MX -exact

# --------------------------------------------------------------- halos ---
foreach sram [list $sums $state $ring] {
  add_halo $sram $halo
}

# Rows under the SRAMs and their halos are cut, so that no Metal1 rail of
# the grid runs across an SRAM's own Metal1.
cut_rows -halo_width_x $halo -halo_width_y $halo

# -------------------------------------------------------------- netlist ---
prepare_netlist

# ---------------------------------------------------------------- pins ----
# South to north along the east edge: control and events toward the APB end
# of the spine, then time, test and clocks, and the samples and code fetch
# toward the store at mid-height.
set pin_groups {
  {ctl_req_valid ctl_req_ready ctl_req_write ctl_req_addr* ctl_req_wdata* ctl_rsp_valid ctl_rsp_data*}
  {evt_*}
  {epoch_*}
  {test_mode scan_en scan_in* scan_out* core_rst_n core_clk smp_rst_n smp_clk}
  {smp_data* smp_valid}
  {code_*}
}
place_pin_groups $pin_groups right $core_y0 $core_y1
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1.0 -corner_avoidance 10

write_db $::env(STAGE_OUTPUT)
