# ============================================================================
# check_floorplan.tcl    Floorplan and scan targets of a placed level
# ============================================================================
#
# usage: LEVEL=chm_band DB=build/chm_band/place_global.odb \
#          openroad -no_init -exit scripts/check_floorplan.tcl

set root  [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set check_name check_floorplan
source $root/scripts/target_report.tcl

if {$level ni {chm_band chm_top}} {
  puts "FAIL  level                  unknown level '$level'"
  exit 1
}
if {![file exists $::env(DB)]} {
  puts "FAIL  database               $::env(DB) does not exist"
  exit 1
}
read_db $::env(DB)
source $root/flow/tcl/util.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# --------------------------------------------------------- utilization ---
# Standard-cell area over the core less the SRAMs and their halos, before
# repair adds buffers.
if {$level eq "chm_band"} {
  lassign [placeable_utilization] area placeable
  set utilization [expr {100.0 * $area / $placeable}]
  result [expr {abs($utilization - 52.0) <= 1.0}] utilization \
    [format "%.1f%% of %.0f um2 (target 52 +- 1)" $utilization $placeable]
}

# -------------------------------------------------------------- outline ---
if {$level eq "chm_top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  set gaps {}
  foreach {lower upper} {u_band0 u_band1 u_band2 u_band3} {
    set low [$block findInst $lower]
    set high [$block findInst $upper]
    if {$low eq "NULL" || $high eq "NULL"} {
      lappend gaps missing
      continue
    }
    lappend gaps [format %.2f [dbu_to_um [expr {[[$high getBBox] yMin] - [[$low getBBox] yMax]}]]]
  }
  set ok [expr {abs($aspect - 1.4) <= 0.005}]
  foreach gap $gaps {
    if {![string is double $gap] || abs($gap - 40.0) > 0.5} {
      set ok 0
    }
  }
  result $ok outline [format "die %.2f x %.2f um, aspect %.3f (1.4), bands of a column %s um apart (40)" \
    [dbu_to_um [$die dx]] [dbu_to_um [$die dy]] $aspect [join $gaps " and "]]
}

# ------------------------------------------------------------ keep-out ---
if {$level eq "chm_top"} {
  set side [expr {[$die xMax] / 8}]
  set kx0 [expr {[$die xMax] - $side}]
  set ky0 [expr {[$die yMax] - $side}]
  set cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $kx0 && [$box yMax] > $ky0} {
      incr cells
    }
  }
  set wires 0
  set top_level [[$tech findLayer TopMetal2] getRoutingLevel]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < $top_level && [$box xMax] > $kx0 && [$box yMax] > $ky0} {
          incr wires
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lassign [$wire getBBox] found wx0 wy0 wx1 wy1
      if {$found && $wx1 > $kx0 && $wy1 > $ky0} {
        incr wires
      }
    }
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set missing {}
  foreach layer $layers {
    if {$layer ni $blocked} {
      lappend missing $layer
    }
  }
  result [expr {$cells == 0 && $wires == 0 && [llength $missing] == 0}] keep-out \
    [format "%.2f um square: %d cells, %d wires below TopMetal2, blockage missing on {%s}" [dbu_to_um $side] $cells $wires $missing]
}

# ----------------------------------------------------------------- pins ---
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}

set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  if {$level eq "chm_band"} {
    set expected right
  } elseif {[string match smp_* $name]} {
    set expected left
  } else {
    set expected bottom
  }
  if {[pin_edge $bterm] ne $expected} {
    lappend wrong "$name on [pin_edge $bterm]"
  }
}
set rule [expr {$level eq "chm_band" ? "every signal pin east" : "samples west, the rest south"}]
result [expr {[llength $wrong] == 0}] "pin sides" "$signal_pins pins, $rule; wrong: [lrange $wrong 0 5]"

# --------------------------------------------------------------- macros ---
set wrong {}
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    incr count
    if {[$inst getOrient] ni {R0 MX}} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
}
result [expr {$count > 0 && [llength $wrong] == 0}] "SRAM orientation" "$count SRAMs, R0 or MX; wrong: $wrong"

if {$level eq "chm_top"} {
  set wrong {}
  foreach {name orient} {u_band0 R0 u_band1 MX u_band2 MY u_band3 R180} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getOrient] ne $orient} {
      lappend wrong $name
    }
  }
  result [expr {[llength $wrong] == 0}] "band orientation" "R0, MX west and MY, R180 east; wrong: $wrong"
}

# --------------------------------------------------------------- chains ---
# Each chain is followed from its scan_in port through SCD and Q, across
# any buffers that repair put in, to its scan_out port.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $pin eq "A"} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      if {[reaches_port [[$inst findITerm X] getNet] $port]} { return 1 }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
set chain_faults {}
set longest 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  set members {}
  set domains {}
  while {$net ne "NULL"} {
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend chain_faults "chain $bit forks"
      break
    }
    set flop [lindex $next 0]
    if {[lsearch -exact $members $flop] >= 0} {
      lappend chain_faults "chain $bit loops"
      break
    }
    lappend members $flop
    set domain [clock_source [$flop findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$flop findITerm Q] getNet]
  }
  if {[llength $members] == 0} {
    # A band's chains pass through the band macro at the top: four bands of
    # sixteen chains take bits 0 to 63.
    if {$level eq "chm_top" && $bit < 64} {
      continue
    }
    lappend chain_faults "chain $bit is empty"
    continue
  }
  incr chained [llength $members]
  set longest [expr {max($longest, [llength $members])}]
  set last [lindex $members end]
  if {[llength $domains] != 1} {
    lappend chain_faults "chain $bit crosses {$domains}"
  }
  if {[llength $members] > 500} {
    lappend chain_faults "chain $bit holds [llength $members]"
  }
  if {[regexp {(^|\.)stage1(\$|_reg|$)} [$last getName]]} {
    lappend chain_faults "chain $bit ends on [$last getName]"
  }
  if {![reaches_port [[$last findITerm Q] getNet] "scan_out\[$bit\]"]} {
    lappend chain_faults "chain $bit does not reach scan_out\[$bit\]"
  }
}
if {$chained != $scan_flops} {
  lappend chain_faults "[expr {$scan_flops - $chained}] scan flops in no chain"
}
result [expr {$scan_flops > 0 && [llength $chain_faults] == 0}] "scan chains" \
  "$chained of $scan_flops flops, longest $longest (at most 500, one domain each); faults: [lrange $chain_faults 0 5]"

# --------------------------------------------------------------- layers ---
# The flow's routing settings, the supply wiring and any signal wiring are
# held to the level's layers.
source $root/flow/tcl/layers.tcl
set signal_top [expr {$level eq "chm_band" ? "Metal5" : "TopMetal1"}]
set supply_allowed [expr {$level eq "chm_band" ? {Metal1 Metal5 TopMetal1} : {Metal1 Metal5 TopMetal1}}]
set faults {}
if {[lindex $signal_layers($level) 1] ne $signal_top} {
  lappend faults "flow routes signals up to [lindex $signal_layers($level) 1]"
}
set level_top [[$tech findLayer $signal_top] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getName] ni $supply_allowed} {
        lappend faults "supply on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net getSigType] in {POWER GROUND}} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] ne "END_DECODE"} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $level_top} {
        lappend faults "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} {
          lappend faults "supply pin [$bterm getName] on $layer"
        }
      } elseif {[[$box getTechLayer] getRoutingLevel] > $level_top} {
        lappend faults "pin [$bterm getName] on $layer"
      }
    }
  }
}
set sram_straps 0
set srams 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  incr srams
  set box [$inst getBBox]
  set crossing 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} {
          continue
        }
        set overlap [expr {min([$wire xMax], [$box xMax]) - max([$wire xMin], [$box xMin])}]
        if {[$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax] && $overlap >= [$box getDX] / 2} {
          incr crossing
        }
      }
    }
  }
  if {$crossing >= 2} {
    incr sram_straps
  } else {
    lappend faults "[$inst getName] has no Metal5 straps across it"
  }
}
result [expr {[llength $faults] == 0}] "routing layers" \
  "signals to $signal_top, supply on {$supply_allowed}, pins on TopMetal1, Metal5 across $sram_straps of $srams SRAMs; faults: [lrange $faults 0 5]"

# --------------------------------------------------------------- verdict ---
if {$misses > 0} {
  puts "check_floorplan: targets missed: $misses"
  exit 1
}
puts "check_floorplan: every target met"
exit 0
