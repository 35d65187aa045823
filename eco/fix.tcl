# ============================================================================
# fix.tcl    One repair round on the ECO's extracted routes
# ============================================================================
#
# The ECO's repair times every net that it changes by its Steiner
# estimate, and the routes then read otherwise: the top's ECO on R33b,
# with the global route's adjustment at 0.05, read setup -0.328 ns, five
# slew violations on code-store SRAM inputs (up to 0.84 ns against 0.60)
# and six capacitance violations once routed (run R33), where the repair
# had left none. As in the top's own flow (route_fix.tcl), this round reads
# the routed database with its extracted parasitics, repairs on them, and
# routes again only the nets that it changed, with the unchanged cells
# locked:
#   - loads below 0.2 ns of setup taken up their hold-buffer chains
#     (hold_bypass.tcl);
#   - at the top, each SRAM output above 90% of its limit buffered beside
#     its pin (sram_outputs.tcl), since the design repair leaves a net that
#     a macro pin drives;
#   - design repair, then each SRAM input above 85% of its slew limit
#     given a buffer of its own beside it (sram_inputs.tcl), and each
#     other driver above 85% of its capacitance limit, or driving a pin
#     above 85% of its slew limit, sized up or given a buf_8 (drivers.tcl),
#     since sign-off reads 1.12 times the flow's capacitance at slow;
#   - setup with a margin of 0.1 ns, without taking buffers out, and hold
#     with 0.05 ns;
#   - at the top, a diode beside each band or SRAM input that has lost its
#     own (pin_diodes.tcl).
#
# Each round routes the port and macro-pin nets again, so a later round
# can find again what an earlier one mended. The third round at the top
# adds two rules that the second round's sign-off reading called for
# (run R35): FIX_SRAM_SHARE buffers SRAM outputs above 85% instead of 90%
# of their limit (one read 66.42 fF against 64 after its net was routed
# again), and FIX_BAND_INPUTS sizes up the drivers of band input pins
# whose slew hides part of their setup slack (band_inputs.tcl).
#
# The resizer's own moves estimate each net that they touch from its
# Steiner tree, so a detoured wire reads short as soon as its driver is
# resized: on the third round's routes, repair_design sized a buf_2 at
# 0.777 pF up to a buf_4, after which the session read its net at 0.279
# pF and the path behind it at +0.667 ns, where its extracted wire gives
# -1.865 ns; the fourth round therefore left it at -1.736 ns (run R37).
# With FIX_REREAD the round reads its SPEF again after the design repair
# and after each setup pass, so that every net whose wire the round has
# not changed times with that wire, and repeats the setup repair, up to
# four passes, while the worst slack so read is below the margin. A net
# that a buffer split keeps its whole old wire until it is routed again
# (STA-1651 names the pins that left it), which errs on the safe side.
# Pin swaps are left out in these passes, because a swapped pin no longer
# matches its node in the SPEF: with them, a first try of this round read
# +0.054 ns after its passes and its routes -1.144 ns on the same path,
# which the passes had left as it was but for a swap (run R37).

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $::env(PROJECT_ROOT)/flow/tcl/routing.tcl
source $::env(PROJECT_ROOT)/flow/tcl/sram_clock.tcl
source $::env(PROJECT_ROOT)/flow/tcl/sram_outputs.tcl
source $::env(PROJECT_ROOT)/flow/tcl/sram_inputs.tcl
source $::env(PROJECT_ROOT)/flow/tcl/hold_bypass.tcl
source $::env(PROJECT_ROOT)/flow/tcl/drivers.tcl
source $::env(PROJECT_ROOT)/eco/cells.tcl
source $::env(PROJECT_ROOT)/flow/tcl/pin_diodes.tcl
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set block [ord::get_db_block]
set ::clock_tree_built 1

set avoided [eco_dont_use]
set sram_share 0.90
if {[info exists ::env(FIX_SRAM_SHARE)]} {
  set sram_share $::env(FIX_SRAM_SHARE)
}
set band_inputs [expr {[info exists ::env(FIX_BAND_INPUTS)] && $::env(FIX_BAND_INPUTS)}]
set reread [expr {[info exists ::env(FIX_REREAD)] && $::env(FIX_REREAD)}]
proc read_routes {} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
  }
}
if {$band_inputs} {
  source $::env(PROJECT_ROOT)/eco/band_inputs.tcl
}

# The SPEF is the routed database's, extracted in a session of its own
# (timing.tcl), and the SDC follows it, as in repair.tcl.
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
read_sdc $::env(SDC)
est::set_parasitics_src placement
routing_setup
# The kept wires hold their tracks, so the top's adjustment is that of the
# ECO's global route (groute.tcl).
if {$level eq "chm_top"} {
  set_global_routing_layer_adjustment Metal2-TopMetal1 0.05
}
puts "fix: extracted routes"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "fix: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_check_types -max_slew -max_capacitance -violators

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# ---------------------------------------------------------------- repair ---
remove_fillers
global_route -start_incremental
set touched [bypass_hold_chains 0.2 0.1 60.0]
if {$level eq "chm_top"} {
  buffer_sram_outputs ${stage} $sram_share
}
repair_design -slew_margin 20 -cap_margin 20
if {$reread} {
  read_routes
  puts "fix: extracted wires read again after the design repair"
  puts "fix: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
set near [near_limit_pins 0.85]
set inputs [sram_input_pins $near]
buffer_sram_inputs $stage $inputs
set others {}
foreach name $near {
  if {$name ni $inputs} {
    lappend others $name
  }
}
lassign [strengthen_drivers $stage $avoided $others] resized buffered
puts "fix: $resized drivers sized up and $buffered given a buffer"
if {$band_inputs} {
  relieve_band_inputs $stage $avoided
}
set setup_args {-setup -setup_margin 0.1 -skip_buffer_removal}
if {$reread} {
  lappend setup_args -skip_pin_swap
}
repair_timing {*}$setup_args
if {$reread} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    read_routes
    set worst [sta::worst_slack -max]
    puts [format "fix: setup pass %d, worst slack %+.3f ns with the extracted wires read again" $pass $worst]
    if {$worst >= 0.1 || $pass == 4} {
      break
    }
    repair_timing {*}$setup_args
  }
}
repair_timing -hold -hold_margin 0.05
if {$reread} {
  read_routes
}
puts "fix: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "fix: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# ------------------------------------------------------------ pin diodes ---
# At the top, a band or SRAM input that the repairs above left on a new net
# without its diode gets one beside it again (pin_diodes.tcl).
if {[$block getName] eq "chm_top"} {
  add_pin_diodes $stage
}

# ---------------------------------------------------------- legalization ---
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "fix: [llength $locked] unchanged cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# --------------------------------------------------------- touched nets ---
# Every net on a new, resized or moved cell and every net whose pins the
# bypass changed, and the nets of the ports and macro pins, whose
# off-grid routes read back as diagonal wires (DRT-1010, groute.tcl).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] && ![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "fix: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/congestion_${stage}.rpt

# ---------------------------------------------------------------- route ---
set route_args [list -output_drc $build/${stage}_drc.rpt -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp
  global_connect
  detailed_route {*}$route_args
  incr round
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# --------------------------------------------------------------- checks ---
set markers 0
if {[file exists $build/${stage}_drc.rpt]} {
  set report [open $build/${stage}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "router markers: $markers"
global_connect
check_placement -verbose
check_constraints
check_supplies 1

write_db $::env(STAGE_OUTPUT)
