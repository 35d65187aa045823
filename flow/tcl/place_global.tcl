# ============================================================================
# place_global.tcl    Global placement and scan chain stitching
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $::env(PROJECT_ROOT)/flow/tcl/chains.tcl
read_sdc $::env(SDC)

# ----------------------------------------------------------- test ports ---
# The functional constraints hold scan_en and test_mode at 0. The flow
# leaves them free, so that port buffering and repair reach their nets (one
# scan_en drives every scan flop) and shift paths are timed and repaired.
# Sign-off's modes hold them by case analysis again. Both ports are timed
# on core_clk, and their paths into the other clocks' registers are left
# out: the ports are static in functional and capture operation, and in
# shift mode every clock is the 40 ns test clock, which sign-off times.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach clock [all_clocks] {
  if {[get_name $clock] ne "core_clk"} {
    set_false_path -from [get_ports {scan_en test_mode}] -to $clock
  }
}

# ---------------------------------------------------- synthesis buffers ---
# A level whose config.mk sets REMOVE_ABC_BUFFERS is placed without ABC's
# buffers, as the stock floorplan step would do, and repair_design buffers
# the placed nets. No clock tree exists yet, so the bare command is safe.
set config [open $::env(PROJECT_ROOT)/flow/$level/config.mk]
set remove_abc_buffers [regexp -line {^\s*export\s+REMOVE_ABC_BUFFERS\s*=\s*1\s*$} [read $config]]
close $config
if {$remove_abc_buffers} {
  remove_buffers
}

# ------------------------------------------------------------ placement ---
# Pins stay where the floorplan put them. Placement runs without timing
# weights, the setting under which scan flows are known to work on this kit.
set density 0.62
global_placement -density $density -pad_left 1 -pad_right 1

# --------------------------------------------------------------- chains ---
stitch_chains $::env(LEVEL)

# ---------------------------------------------------------- port buffers ---
# Every switching port gets its own buffer, placed at the pin and legalized
# with the rest in the next stage. The chains are stitched first, so that
# each scan output is buffered from its last flop.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# --------------------------------------------------------------- checks ---
# The flow stops on an unconstrained endpoint, a constraint that matched
# nothing, an illegal macro or an unconnected supply.
global_connect
check_constraints
check_macros
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(STAGE_OUTPUT)
