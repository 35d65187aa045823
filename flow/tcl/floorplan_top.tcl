# ============================================================================
# floorplan_top.tcl    Die, bands, spine memories, keep-out and pins
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $::env(PROJECT_ROOT)/build/chm_band/floorplan_size.tcl
source $::env(PROJECT_ROOT)/build/chm_top/floorplan_size.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# -------------------------------------------------------------- outline ---
set width  $floorplan(die_width)
set height $floorplan(die_height)
set margin $floorplan(top_margin)
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
# TopMetal1 wires are 1.64 um wide at a spacing of 1.64 um, so wires on
# neighbouring tracks of the technology's 2.28 um pitch break the spacing
# rule. At that pitch global route counted 1.4 times the real capacity,
# and after R42's first six iterations of detailed route 989 of the 1,675
# markers were TopMetal1 spacing and shorts 0.64 um apart, on signal
# routes across the code store and the loop-state SRAM. The top's
# TopMetal1 tracks lie at the legal pitch of 3.28 um.
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 3.28 -y_offset 1.46 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set core    [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_x1 [dbu_to_um [$core xMax]]
set core_y1 [dbu_to_um [$core yMax]]

# ---------------------------------------------------------------- bands ---
# Two columns mirrored about the spine, 40 um apart within a column, each
# band's pin edge facing the spine. The east column is moved west by less
# than one strap pitch so that its TopMetal1 straps fall on the west
# column's grid, which the top's straps continue.
set band_w  $floorplan(band_width)
set band_h  $floorplan(band_height)
set channel $floorplan(channel)
set pitch   75.6

set west_x  $core_x0
set south_y $core_y0
set north_y [expr {$core_y0 + $band_h + $channel}]
set east_x  [expr {$core_x1 - $band_w}]

set strap_x [band_strap_x [lindex [find_insts chm_band] 0] VDD]
set west_phase [expr {fmod($west_x + $strap_x, $pitch)}]
set east_phase [expr {fmod($east_x + $band_w - $strap_x - 4.0, $pitch)}]
set shift [expr {fmod($west_phase - $east_phase + 1.5 * $pitch, $pitch) - 0.5 * $pitch}]
set east_x [expr {$east_x + $shift - ($shift > 0 ? $pitch : 0)}]

place_macro -macro_name u_band0 -location [list $west_x $south_y] -orientation R0   -exact
place_macro -macro_name u_band1 -location [list $west_x $north_y] -orientation MX   -exact
place_macro -macro_name u_band2 -location [list $east_x $south_y] -orientation MY   -exact
place_macro -macro_name u_band3 -location [list $east_x $north_y] -orientation R180 -exact

# ---------------------------------------------------------------- store ---
# Four banks at mid-height in the spine, in two pairs. Each pair faces its
# pins into a shared channel that meets the band edges where the bands'
# code pins are.
set halo     $floorplan(halo)
set spine_x0 [expr {$west_x + $band_w}]
set spine_x1 $east_x
set middle   [expr {$north_y - $channel / 2.0}]
set banks    [sort_by_name [find_insts RM_IHPSG13_1P_512x64_c2_bm_bist]]
if {[llength $banks] != 4} {
  error "expected four code-store banks, found [llength $banks]"
}
set bank_w   [macro_width [lindex $banks 0]]
set bank_h   [macro_height [lindex $banks 0]]
set bank_x   [expr {($spine_x0 + $spine_x1 - $bank_w) / 2.0}]
# The shared channel is three halos tall. At two, the buses that leave it
# at its ends overflowed global routing there (R21).
set pin_gap  [expr {3 * $halo}]

set pair_h   [expr {2 * $bank_h + $pin_gap}]
set low_y    [snap_row [expr {$middle - $halo / 2.0 - $pair_h}]]
set high_y   [snap_row [expr {$middle + $halo / 2.0}]]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $bank_x $low_y] -orientation MX -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list $bank_x [expr {$low_y + $bank_h + $pin_gap}]] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 2] getName] -location [list $bank_x $high_y] -orientation MX -exact
place_macro -macro_name [[lindex $banks 3] getName] -location [list $bank_x [expr {$high_y + $bank_h + $pin_gap}]] -orientation R0 -exact

# ------------------------------------------------------------- tracking ---
# The loop state sits above the store with its pins down, so the tracking
# logic lies between the two.
set loop_state [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist]
set store_top  [expr {$high_y + $pair_h}]
set loop_y     [snap_row [expr {$store_top + $halo + 160.0}]]
place_macro -macro_name [$loop_state getName] -location [list [expr {($spine_x0 + $spine_x1 - [macro_width $loop_state]) / 2.0}] $loop_y] -orientation R0 -exact

# The pin edges keep the full halo and the sides 8 um, so that the columns
# beside the store keep their room for the north-south buses.
set side_halo 8.0
foreach sram [concat $banks [list $loop_state]] {
  set box [$sram getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [um_to_dbu $side_halo]}] [expr {[$box yMin] - [um_to_dbu $halo]}] \
    [expr {[$box xMax] + [um_to_dbu $side_halo]}] [expr {[$box yMax] + [um_to_dbu $halo]}]
}

# ------------------------------------------------------------- channels ---
# The channels between the bands of a column are for routing. Their
# blockages are soft, so that only buffers stand there, such as those of
# the sample ports at the west end.
foreach x [list $west_x $east_x] {
  set channel_blockage [odb::dbBlockage_create $block \
    [um_to_dbu $x] [um_to_dbu [expr {$south_y + $band_h}]] \
    [um_to_dbu [expr {$x + $band_w}]] [um_to_dbu $north_y]]
  $channel_blockage setSoft
}

# Rows are cut 2 um clear of every SRAM and band, so that no Metal1 rail
# of the grid runs across their own Metal1. The SRAM halos stay blocked.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# ------------------------------------------------------------- keep-out ---
# The chip's process monitor takes the north-east square: no cells, and no
# signal or supply wiring below TopMetal2.
set keepout $floorplan(keepout)
set keep_x0 [um_to_dbu [expr {$width - $keepout}]]
set keep_y0 [um_to_dbu [expr {$height - $keepout}]]
set keep_x1 [um_to_dbu $width]
set keep_y1 [um_to_dbu $height]
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

# -------------------------------------------------------------- netlist ---
prepare_netlist

# ---------------------------------------------------------------- pins ----
# Samples enter on the west edge at the channel between the west bands.
# Everything else is on the south edge under the spine: APB and
# observables to the west of the clock, time and test to the east.
set_io_pin_constraint -pin_names [pins_matching {smp_*}] \
  -region left:[format %.2f [expr {$north_y - $channel}]]-[format %.2f $north_y]
place_pin_groups {
  {apb_*}
  {obs_*}
  {core_clk core_rst_n}
  {epoch_in pps_out}
  {test_mode scan_en scan_in* scan_out*}
} bottom [expr {$spine_x0 + 20.0}] [expr {$spine_x1 - 20.0}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84 -corner_avoidance 10

write_db $::env(STAGE_OUTPUT)
