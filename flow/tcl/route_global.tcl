# ============================================================================
# route_global.tcl    Global route with repair and antenna diodes
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_buf_1 sg13g2_inv_1}

# ------------------------------------------------------ test enables ---
# The functional mode holds test_mode and scan_en by case analysis, so no
# repair so far has buffered them, and scan_en reached global routing with
# 6,439 pins. Such a net breaks the fanout limit of 8 and held antenna
# repair on one thread for over 25 minutes. The case analysis is lifted
# for one design repair and then set again.
set held_ports [get_ports {test_mode scan_en}]
unset_case_analysis $held_ports
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $held_ports

# --------------------------------------------------------- port diodes ---
# The level above sees only this level's abstract, which carries no
# antenna values, so its wire onto an input pin can break the rule at the
# gate inside. Each input net gets a diode beside its first gate.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set inst [odb::dbInst_create $block $diode port_diode_$diodes]
      [$inst findITerm A] connect $net
      $inst setLocation {*}[[$iterm getInst] getLocation]
      $inst setPlacementStatus PLACED
      incr diodes
      break
    }
  }
}
puts "port diodes: $diodes"
# At the top, the gates that the bands drive and the band and SRAM input
# pins get diodes too (band_macros.tcl, pin_diodes.tcl).
if {$level eq "chm_top"} {
  source $::env(PROJECT_ROOT)/flow/tcl/band_macros.tcl
  source $::env(PROJECT_ROOT)/flow/tcl/pin_diodes.tcl
  add_band_diodes
  add_pin_diodes route_global
}
global_connect
detailed_placement
check_placement -verbose

# ------------------------------------------------------------- layers ---
source $::env(PROJECT_ROOT)/flow/tcl/routing.tcl
routing_setup

# ---------------------------------------------------------------- route ---
global_route -congestion_iterations 50 -congestion_report_file $::env(BUILD_DIR)/congestion.rpt -verbose

# ------------------------------------------------------- repair at route ---
# Routes between the logic above the SRAM stack and below it detour around
# the stack, since no vertical signal layer crosses it. At R07 one xnor2_1
# then drove 0.35 pF (4.5 ns of slew) and setup read -3.2 ns, against
# -1.0 ns after the tree. Design repair with route parasitics buffers such
# nets, and hold is repaired again because the clock wires moved the port
# registers' arrivals.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.03
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/congestion_hold.rpt

# ------------------------------------------------------------- antennas ---
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_connect
check_placement -verbose
check_antennas
run_hook routed

# --------------------------------------------------------------- checks ---
check_constraints
check_macros
check_supplies

# -------------------------------------------------------------- reports ---
estimate_parasitics -global_routing
report_figures $::env(BUILD_DIR)/route_global.rpt

write_db $::env(STAGE_OUTPUT)
