# ============================================================================
# groute.tcl    Wires of the changed nets removed, global route
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $::env(PROJECT_ROOT)/flow/tcl/routing.tcl
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ---------------------------------------------------------- signed-off ---
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(ECO_REFERENCE)
set cells {}
set connections {}
foreach inst [[[$reference getChip] getBlock] getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
foreach net [[[$reference getChip] getBlock] getNets] {
  dict set connections [$net getName] [net_pins $net]
}
odb::dbDatabase_destroy $reference

# ---------------------------------------------------------- touched nets ---
# A net is routed again when one of its cells was swapped, resized, moved
# or added, or when its pins differ from the signed-off net's, which also
# covers a net that a removed buffer joined to another.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
    continue
  }
  if {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne [net_pins $net]} {
    dict set touched [$net getName] $net
    incr rewired
  }
}
puts "eco: [dict size $touched] nets on changed cells or with changed pins ($rewired by pins alone)"

# Routes onto the off-grid pins of the SRAMs and of the level's ports read
# back from the database as diagonal wires (DRT-1010), so those nets are
# routed again too, as in the flow's routed repair.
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

set wires 0
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco: [dict size $touched] nets to route again, $wires wires removed"

# ---------------------------------------------------------- global route ---
# Only the nets without wires are routed, around the wires that are left,
# and the detailed router then routes those nets and keeps the others. The
# estimate of every net on its global route would leave the kept nets
# without parasitics, so timing is judged at the repair, on the signed-off
# SPEF, and here only the overflow.
#
# On the top's first ECO try, 17,025 nets were routed here, and after 50
# rounds nine global cells by the code store's SRAM pins were over their
# capacity, by 11 tracks in all (GRT-0116). The cap is therefore 100 rounds, and what overflow is
# left is counted here and left to the detailed router, whose markers
# route.tcl counts and sign-off's DRC judges. A level that converges, as
# the band did in four rounds, routes the same either way.
#
# The kept wires already take their tracks from the global router's
# resources, and the flow's layer adjustments (0.30 on Metal2 and Metal3
# at the top) then reserve room for the detailed routing of nets that are
# mostly routed already. In the code store's channels, where kept wires
# are dense, that left too little: the first ECO
# route on R33b's top needed 63 extra rounds and cleared the overflow with
# detours of up to 4.5 times a net's length (setup -16.1 ns routed). With
# the adjustment at 0.05 on every layer it took 12 rounds, and its first
# detailed route read setup -0.298 ns (run R33). The band, whose global
# route converged in four rounds with the flow's adjustments and was
# signed off so, keeps them.
routing_setup
if {$level eq "chm_top"} {
  set_global_routing_layer_adjustment Metal2-TopMetal1 0.05
}
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $build/congestion_${stage}.rpt -verbose
set over 0
if {[file exists $build/congestion_${stage}.rpt]} {
  set report [open $build/congestion_${stage}.rpt]
  set over [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: $over global cells over capacity after global route"
write_db $::env(STAGE_OUTPUT)
