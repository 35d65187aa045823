# ============================================================================
# R44_clock_balance.tcl    Band clock balance and hold of a routed top
# ============================================================================
#
# Made the figures of run R44's cause table: each band clock pin's balance
# against the top's registers (band_macros.tcl), the top's mean register
# arrival, the hold-missing endpoints, and the worst hold path into an
# arbiter register, on a top database with a given extraction.
#
# usage (from the repository root):
#   BAND_VIEWS=$PWD/build/chm_band/views LEVEL=chm_top BUILD_DIR=$PWD/build/chm_top \
#   PROJECT_ROOT=$PWD SDC=$PWD/flow/sdc/chm_top.sdc STAGE_INPUT=build/chm_top/DB.odb \
#   SPEF_PREFIX=build/chm_top/STAGE openroad -no_init -exit runs/R44_clock_balance.tcl
# R44 read route_detail.odb with SPEF_PREFIX route_eco (the extraction that
# route_eco read) and R43's route_eco.odb with SPEF_PREFIX route_mend.

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $::env(PROJECT_ROOT)/flow/tcl/sram_clock.tcl
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
est::set_parasitics_src placement
source $::env(PROJECT_ROOT)/flow/tcl/band_macros.tcl

foreach inst [band_insts] {
  foreach name $band_clock_names {
    set iterm [$inst findITerm $name]
    report_band_clock $iterm "this database"
    set pin [get_pins [iterm_name $iterm]]
    puts [format "  pin arrival %.3f / %.3f ns, top mean %.3f / %.3f ns (slow / fast)" \
      [expr {1e9 * [clock_arrival $pin slow]}] [expr {1e9 * [clock_arrival $pin fast]}] \
      [expr {1e9 * [top_mean $name slow]}] [expr {1e9 * [top_mean $name fast]}]]
  }
}
report_worst_slack -min
report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -format end -slack_max 0
report_checks -path_delay min -to [get_pins {g_arbiter[1].u_arbiter.rsp_data[60]$_DFF_PN0_/D}] \
  -path_group core_clk -format full_clock_expanded -fields {cap slew fanout} -digits 3
