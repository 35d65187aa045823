# ============================================================================
# repair.tcl    Timing repair with the updated kit after the swaps
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $::env(PROJECT_ROOT)/flow/tcl/routing.tcl
source $::env(PROJECT_ROOT)/flow/tcl/sram_clock.tcl
source $::env(PROJECT_ROOT)/flow/tcl/sram_outputs.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1

# ------------------------------------------------------------- dont_use ---
source $::env(PROJECT_ROOT)/flow/tcl/drivers.tcl
source $::env(PROJECT_ROOT)/eco/cells.tcl
set avoided [eco_dont_use]
report_dont_use

# ----------------------------------------------------------- parasitics ---
# The SPEF is the signed-off routes extracted with the updated rules. A
# swapped gate keeps its instance and pin names, so its nets stay
# annotated. The tie nets, and every net that a repair changes, are then
# estimated from their Steiner trees with the updated layer values, as in
# the flow's routed repair.
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
# The SDC follows the SPEF, so that the port budgets count from the
# register that sign-off chooses on the extracted clock nets (timing.tcl).
read_sdc $::env(SDC)
est::set_parasitics_src placement
routing_setup
report_parasitic_annotation
puts "eco: after the swaps"
report_worst_slack -max
report_worst_slack -min
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# --------------------------------------------------------------- repair ---
remove_fillers
# At the top, the code store's outputs run along their channel, and the
# updated capacitance put three of them over the SRAMs' 64 fF on R32's top
# (repair_design leaves a net that a macro pin drives). Each SRAM output
# above 90% of its limit there gets a buffer beside the pin first. The
# band's SRAM outputs reach their logic directly and are left to the
# repair.
if {$level eq "chm_top"} {
  buffer_sram_outputs eco 0.90
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# The design repair judges each net by its Steiner estimate, so a driver
# whose routed wire detours keeps the extracted load that breaks its limit.
# Each driver left over a limit is sized up or given a buf_8 beside it
# (drivers.tcl), and setup, without taking buffers out, and hold are
# repaired again behind them. A level with no violation left, as the band,
# skips this.
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  lassign [strengthen_drivers eco $avoided [near_limit_pins 1.0]] resized buffered
  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05
  puts "eco: $resized drivers sized up and $buffered given a buffer"
  report_worst_slack -max
  report_worst_slack -min
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_check_types -max_slew -max_capacitance -violators
}

# ---------------------------------------------------------- legalization ---
# Cells as they were signed off are locked, so that only the swapped, new
# and resized cells move and every other route can stay.
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(ECO_REFERENCE)
set signed_off [cell_states [[$reference getChip] getBlock]]
odb::dbDatabase_destroy $reference

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $signed_off $name]} {
    continue
  }
  if {[dict get $signed_off $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  if {![dict exists $signed_off [$inst getName]] ||
      [dict get $signed_off [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts "eco: $moved cells swapped, resized, moved or new"
puts "eco: after legalization"
report_worst_slack -max
report_worst_slack -min

write_db $::env(STAGE_OUTPUT)
