# ============================================================================
# eco.tcl    Repair and incremental route after the cell swaps
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $::env(PROJECT_ROOT)/flow/tcl/routing.tcl
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The updated Liberty marks the banned cells dont_use. The flow's own
# exclusions are added to them.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
report_dont_use

# ----------------------------------------------------------- parasitics ---
# The SPEF comes from the signed-off database, extracted with the updated
# rules in a session of its own. A net that a swap or a repair changes is
# then estimated from its Steiner tree with the updated layer values, as in
# the flow's routed repair.
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
est::set_parasitics_src placement
routing_setup
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------- signed-off cells ---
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

set db [ord::get_db]
remove_fillers
global_route -start_incremental

# --------------------------------------------------------- banned cells ---
set file [open $::env(ECO_KIT)/dont_use.txt]
set banned [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] {}]
close $file

# A delay cell becomes a pair of buffers, for which the whitespace along
# the SRAM pin edges was kept, and hold repair adds more where the pair
# is short.
array set replacement {
  sg13g2_buf_1         sg13g2_buf_2
  sg13g2_inv_1         sg13g2_inv_2
  sg13g2_dlygate4sd1_1 sg13g2_buf_2
  sg13g2_dlygate4sd2_1 sg13g2_buf_2
  sg13g2_dlygate4sd3_1 sg13g2_buf_2
  sg13g2_a22oi_1       sg13g2_a221oi_1
}
foreach cell $banned {
  if {![info exists replacement($cell)]} {
    error "no replacement for banned cell $cell"
  }
}

proc place_like {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- swaps ---
# Cells with the same pins change master in place. The two-input AND-OR
# invert has no drive-2 version, so each becomes the three-input one under
# its own name and nets, with C1 held low by a tie cell of its own.
set tie [$db findMaster sg13g2_tielo]
set counts {}
set delay_cells {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell ni $banned} {
    continue
  }
  dict incr counts $cell
  set master [$db findMaster $replacement($cell)]
  if {$cell ne "sg13g2_a22oi_1"} {
    if {![$inst swapMaster $master]} {
      error "[$inst getName]: $cell does not swap to [$master getName]"
    }
    if {[string match sg13g2_dlygate* $cell]} {
      lappend delay_cells $inst
    }
    continue
  }

  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets {}
  foreach pin {A1 A2 B1 B2 Y} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set gate [odb::dbInst_create $block $master $name]
  place_like $gate $x $y $orient
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$gate findITerm $pin] connect $net
    }
  }
  set low [odb::dbNet_create $block ${name}_c1_low]
  set cell [odb::dbInst_create $block $tie ${name}_c1_tie]
  place_like $cell $x $y $orient
  [$cell findITerm L_LO] connect $low
  [$gate findITerm C1] connect $low
}
foreach inst $delay_cells {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  insert_buffer -net [[[$inst findITerm X] getNet] getName] -buffer_cell sg13g2_buf_2 \
    -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name ${name}_pair -net_name ${name}_pair_net
}
dict for {cell count} $counts {
  puts [format "eco: %-22s %6d to %s" $cell $count $replacement($cell)]
}
global_connect

# The extracted networks of the nets into a replaced gate keep their old
# wires but lack the new pins, so they read as partly annotated until the
# route. The nets that the gates and ties drive are estimated.
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------- repair ---
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Cells as they were signed off are locked, so that only swapped, resized
# and new cells are legalized and the rest of the routing stays.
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

# ---------------------------------------------------------- touched nets ---
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $signed_off $name] && [dict get $signed_off $name] eq $state} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $changed cells swapped, resized, moved or new"

# Routes onto the off-grid pins of the SRAMs and of the level's ports read
# back from the database as diagonal wires (DRT-1010), so those nets are
# routed again too.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set touched [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/congestion_${stage}.rpt

# ---------------------------------------------------------------- route ---
set route_args [list -output_drc $build/${stage}_drc.rpt -verbose 1]
detailed_route {*}$route_args
write_db $::env(STAGE_OUTPUT)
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
