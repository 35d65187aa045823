# ============================================================================
# util.tcl    Queries and placement helpers used by several stages
# ============================================================================

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap_row {y} {
  set row [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set pitch [dbu_to_um [$row getHeight]]
  set origin [dbu_to_um [[[ord::get_db_block] getCoreArea] yMin]]
  return [expr {$origin + round(($y - $origin) / $pitch) * $pitch}]
}

# ------------------------------------------------------------- queries ---
proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macro {master} {
  set found [find_insts $master]
  if {[llength $found] != 1} {
    error "expected one instance of $master, found [llength $found]"
  }
  return [lindex $found 0]
}

proc sort_by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc pins_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Left edge of the first TopMetal1 strap of a supply pin, from the master's
# own origin, unrotated.
proc band_strap_x {inst net} {
  set lefts {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend lefts [dbu_to_um [$box xMin]]
      }
    }
  }
  if {[llength $lefts] == 0} {
    error "[$inst getName] has no TopMetal1 strap on $net"
  }
  return [lindex [lsort -real $lefts] 0]
}

proc macro_height {inst} {
  return [dbu_to_um [[$inst getMaster] getHeight]]
}

proc macro_width {inst} {
  return [dbu_to_um [[$inst getMaster] getWidth]]
}

# ------------------------------------------------------------ netlist ---
# Constant nets get a tie cell for each load instead of one for the whole
# block. Synthesis buffers stay, as in the stock flow, and repair works
# from them.
proc prepare_netlist {} {
  foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
  }

  # The ties come out placed beside their loads, off the rows, so they are
  # left to global placement like every other cell.
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      $inst setPlacementStatus NONE
    }
  }
}

# --------------------------------------------------------------- halos ---
# A halo is a hard placement blockage around the macro, cut to the core.
proc add_halo {inst halo} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set box   [$inst getBBox]
  set margin [um_to_dbu $halo]
  set x0 [expr {max([$box xMin] - $margin, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $margin, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $margin, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $margin, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# ----------------------------------------------------------------- pins ---
# Spreads the groups along one edge in the order given, each over a share
# of the edge in proportion to its pin count.
proc place_pin_groups {groups edge from to} {
  set block [ord::get_db_block]
  set counts {}
  set total 0
  foreach group $groups {
    set names {}
    foreach pattern $group {
      foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [lsearch -exact $names [$bterm getName]] < 0} {
          lappend names [$bterm getName]
        }
      }
    }
    if {[llength $names] == 0} {
      error "pin group '$group' matches no port"
    }
    lappend counts $names
    incr total [llength $names]
  }
  set position $from
  foreach names $counts {
    set span [expr {($to - $from) * [llength $names] / double($total)}]
    set start [format %.2f $position]
    set end   [format %.2f [expr {$position + $span}]]
    set_io_pin_constraint -pin_names $names -region $edge:$start-$end
    set position [expr {$position + $span}]
  }
}

# --------------------------------------------------------------- checks ---
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    puts $report
    error "check_setup is not clean"
  }
  puts "check: check_setup clean"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "check: [expr {[llength $boxes] / 5}] macros fixed, inside the core and apart"
}

# The grid check needs legal cells on the rails, so it waits for detailed
# placement.
proc check_supplies {{grid 0}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins unconnected"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  puts "check: every supply pin connected"
}

# -------------------------------------------------------------- figures ---
# Area covered by a list of {x0 y0 x1 y1} boxes, overlaps counted once.
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 <= $top} {
        continue
      }
      set covered [expr {$covered + $y1 - max($y0, $top)}]
      set top $y1
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

# Standard-cell area over the core less the SRAMs and their halos.
proc placeable_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
    }
  }
  set core_area [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    set cells [expr {$cells + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
  return [list $cells [expr {$core_area - [union_area $boxes]}]]
}

proc report_figures {file} {
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
      incr flops
    }
  }
  lassign [placeable_utilization] area placeable

  sta::redirect_file_begin $file
  puts [format "%-24s %12s" "level" $::env(LEVEL)]
  puts [format "%-24s %12s" "mode" [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]]
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "%-24s %12.3f ns" "setup WNS (slow)" [expr {1e9 * [sta::worst_slack_scene $slow max]}]]
  puts [format "%-24s %12.3f ns" "setup TNS (slow)" [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
  puts [format "%-24s %12.3f ns" "hold WNS (fast)" [expr {1e9 * [sta::worst_slack_scene $fast min]}]]
  puts [format "%-24s %12.3f ns" "hold TNS (fast)" [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]
  puts [format "%-24s %12d" "cells" $cells]
  puts [format "%-24s %12d" "flip-flops" $flops]
  puts [format "%-24s %12.0f um2" "cell area" $area]
  puts [format "%-24s %12.0f um2" "placeable area" $placeable]
  puts [format "%-24s %12.1f %%" "utilization" [expr {100.0 * $area / $placeable}]]
  puts ""
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  sta::redirect_file_end
  puts [exec head -13 $file]
}

# ---------------------------------------------------------------- hooks ---
# Steps of one level at fixed points of a stage script that both levels
# share live in flow/tcl/hooks/LEVEL-STAGE.tcl, which defines a procedure
# hook_POINT for each point it serves. stage.sh counts that file into the
# stage's digest, so a change there runs that level's stage again and
# leaves the other level's databases as they are.
proc run_hook {point} {
  set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
  set file $::env(PROJECT_ROOT)/flow/tcl/hooks/$::env(LEVEL)-$stage.tcl
  if {![file exists $file]} {
    return
  }
  if {![info exists ::hooks_read]} {
    uplevel #0 [list source $file]
    set ::hooks_read 1
  }
  if {[llength [info procs ::hook_$point]]} {
    puts "hook: $point from [file tail $file]"
    uplevel #0 ::hook_$point
  }
}
