# ============================================================================
# check_layout.tcl    Final-layout targets that sign-off does not measure
# ============================================================================
#
# usage: LEVEL=chm_top DB=build/chm_top/final.odb START_DB=build/chm_top/scan.odb \
#          SIGNOFF=build/signoff/chm_top [BAND_SIGNOFF=build/signoff/chm_band] \
#          openroad -no_init -exit scripts/check_layout.tcl
# DEFECT=keepout, wire, pin or channel spoils the database in memory before
# the checks, to show that they fail.

set root  [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set check_name check_layout
source $root/scripts/target_report.tcl

if {$level ni {chm_band chm_top}} {
  puts "FAIL  level                  unknown level '$level'"
  exit 1
}
foreach name {DB START_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  database               $name is not given or does not exist"
    exit 1
  }
}
source $root/flow/tcl/util.tcl

# ---------------------------------------------------------- utilization ---
# Standard-cell area over the core less the SRAMs and their halos, as the
# floorplan was sized: after scan insertion, and again on the final layout.
# The starting database is read in a session of its own, because one
# session holds one database.
set probe "read_db $::env(START_DB)\nsource $root/flow/tcl/util.tcl\nputs \"utilization \[placeable_utilization\]\""
if {[catch {exec openroad -no_init -exit << $probe 2>@1} answer] ||
    ![regexp {utilization ([0-9.eE+-]+) ([0-9.eE+-]+)} $answer -> start_area start_placeable]} {
  puts "FAIL  start utilization      $::env(START_DB) not measured: [lindex [split $answer \n] end]"
  exit 1
}
set start [expr {100.0 * $start_area / $start_placeable}]
read_db $::env(DB)
lassign [placeable_utilization] final_area final_placeable
set final [expr {100.0 * $final_area / $final_placeable}]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
puts "check_layout: $level, final layout [file tail $::env(DB)], start [file tail $::env(START_DB)]"

# --------------------------------------------------------------- defect ---
if {[info exists ::env(DEFECT)] && $::env(DEFECT) ne ""} {
  set x [expr {[$die xMax] - [um_to_dbu 20]}]
  set y [expr {[$die yMax] - [um_to_dbu 20]}]
  switch $::env(DEFECT) {
    keepout {
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
          $inst setLocation $x $y
          break
        }
      }
    }
    wire {
      foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" && [$net getSigType] eq "SIGNAL"} {
          set encoder [odb::dbWireEncoder]
          $encoder begin [odb::dbWire_create $net]
          $encoder newPath [$tech findLayer Metal2] ROUTED
          $encoder addPoint $x [expr {$y - [um_to_dbu 10]}]
          $encoder addPoint $x $y
          $encoder end
          break
        }
      }
    }
    pin {
      set bterm [lindex [$block getBTerms] 0]
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      set x [um_to_dbu 100]
      odb::dbBox_create $bpin [$tech findLayer Metal2] $x [expr {[$die yMax] - [um_to_dbu 0.4]}] [expr {$x + [um_to_dbu 0.4]}] [$die yMax]
      $bpin setPlacementStatus PLACED
    }
    channel {
      set inst [$block findInst u_band1]
      if {$inst eq "NULL"} {
        puts "FAIL  defect                 the channel defect needs the top"
        exit 1
      }
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation $x [expr {$y + [um_to_dbu 2]}]
    }
    default {
      puts "FAIL  defect                 unknown defect '$::env(DEFECT)'"
      exit 1
    }
  }
  puts "check_layout: DEFECT $::env(DEFECT) applied in memory"
}

if {$level eq "chm_band"} {
  result [expr {abs($start - 52.0) <= 1.0}] "start utilization" \
    [format "%.1f%% of %.0f um2 (target 52 +- 1)" $start $start_placeable]
} else {
  result figure "start utilization" [format "%.1f%% of %.0f um2 (no target at the top)" $start $start_placeable]
}
result figure "final utilization" \
  [format "%.1f%% of %.0f um2, %+.1f points from the start" $final $final_placeable [expr {$final - $start}]]

# -------------------------------------------------------------- outline ---
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$level eq "chm_top"} {
  result [expr {abs($aspect - 1.4) <= 0.005}] outline \
    [format "die %.2f x %.2f um, aspect %.3f (1.4)" [dbu_to_um [$die dx]] [dbu_to_um [$die dy]] $aspect]
}

# ------------------------------------------------------------- channels ---
# The bands of a column are 40 um apart at most, and the channel between
# them is left to routing.
proc cells_inside {x0 y0 x1 y1} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr count
    }
  }
  return $count
}

if {$level eq "chm_top"} {
  set ok 1
  set details {}
  foreach {lower upper} {u_band0 u_band1 u_band2 u_band3} {
    set low [$block findInst $lower]
    set high [$block findInst $upper]
    if {$low eq "NULL" || $high eq "NULL"} {
      set ok 0
      lappend details "$lower or $upper missing"
      continue
    }
    set low_box [$low getBBox]
    set high_box [$high getBBox]
    set gap [dbu_to_um [expr {[$high_box yMin] - [$low_box yMax]}]]
    set x0 [expr {max([$low_box xMin], [$high_box xMin])}]
    set x1 [expr {min([$low_box xMax], [$high_box xMax])}]
    set cells [cells_inside $x0 [$low_box yMax] $x1 [$high_box yMin]]
    if {$gap > 40.0 + 1e-6 || $gap <= 0.0} {
      set ok 0
    }
    lappend details [format "%s-%s %.2f um with %d cells" $lower $upper $gap $cells]
  }
  result $ok channels "[join $details {, }] (at most 40 um)"
}

# ------------------------------------------------------------- keep-out ---
# Every shape is tested, not a net's bounding box: cells of any kind, fill
# included, signal wires and vias, supply wires and pins below TopMetal2.
if {$level eq "chm_top"} {
  set side [expr {[$die dx] / 8}]
  set kx0 [expr {[$die xMax] - $side}]
  set ky0 [expr {[$die yMax] - $side}]
  set top_level [[$tech findLayer TopMetal2] getRoutingLevel]

  set cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $kx0 && [$box yMax] > $ky0} {
      incr cells
    }
  }

  set shapes 0
  set layers {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set last {}
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        set layer [$decoder getLayer]
        if {$last ne "" && $layer ne "NULL" && [$layer getRoutingLevel] < $top_level} {
          lassign $last x0 y0
          lassign $point x1 y1
          if {max($x0, $x1) > $kx0 && max($y0, $y1) > $ky0} {
            incr shapes
            dict incr layers [$layer getName]
          }
        }
        set last $point
      } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] && $last ne ""} {
        lassign $last x y
        if {$x > $kx0 && $y > $ky0} {
          incr shapes
          dict incr layers via
        }
      }
    }
  }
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
        if {[$layer getRoutingLevel] < $top_level && [$box xMax] > $kx0 && [$box yMax] > $ky0} {
          incr shapes
          dict incr layers "[$layer getName] supply"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] > $kx0 && [$box yMax] > $ky0} {
          incr shapes
          dict incr layers pin
        }
      }
    }
  }
  result [expr {$cells == 0 && $shapes == 0}] keep-out \
    [format "%.2f um square: %d cells, %d shapes below TopMetal2 {%s}" [dbu_to_um $side] $cells $shapes $layers]
}

# ----------------------------------------------------------------- pins ---
# Pins by interface. Samples are on the west edge within the channel
# between the west bands, everything else on the south edge under the
# spine. The band has every signal pin on its spine-facing east edge.
proc pin_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

if {$level eq "chm_top"} {
  set interfaces {
    samples     west  {smp_clk smp_rst_n smp_data* smp_valid}
    apb         south {apb_*}
    observables south {obs_*}
    time        south {epoch_in pps_out}
    core        south {core_clk core_rst_n}
    test        south {test_mode scan_en scan_in* scan_out*}
  }
  set west_low  [[[$block findInst u_band0] getBBox] yMax]
  set west_high [[[$block findInst u_band1] getBBox] yMin]
  set spine_low  [[[$block findInst u_band0] getBBox] xMax]
  set spine_high [[[$block findInst u_band2] getBBox] xMin]
} else {
  set interfaces {
    band east {*}
  }
}

set counts {}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set group ""
  foreach {interface side patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $interface
        set expected $side
        break
      }
    }
    if {$group ne ""} {
      break
    }
  }
  if {$group eq ""} {
    lappend wrong "$name in no interface"
    continue
  }
  set boxes [list]
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend wrong "$name not placed"
    continue
  }
  foreach box $boxes {
    set edge [pin_edge $box]
    if {$edge ne $expected} {
      lappend wrong "$name on $edge"
    } elseif {$level eq "chm_top" && $edge eq "west" && ([$box yMin] < $west_low || [$box yMax] > $west_high)} {
      lappend wrong "$name outside the west channel"
    } elseif {$level eq "chm_top" && $edge eq "south" && ([$box xMin] < $spine_low || [$box xMax] > $spine_high)} {
      lappend wrong "$name outside the spine"
    }
  }
  dict incr counts "$group $expected"
}
set summary {}
dict for {key count} $counts {
  lappend summary "$key $count"
}
result [expr {[llength $wrong] == 0}] "pin sides" "[join $summary {, }]; wrong: [lrange $wrong 0 5]"

# -------------------------------------------------------------- IR drop ---
# Sign-off judges each level's drop against its own limit. The two levels'
# drops add, so the band's and the top's shares are read from their
# reports and held to 1.5% each and 3% together.
proc ir_figure {folder} {
  set report $folder/report.json
  if {![file exists $report]} {
    return [list "" "no $report"]
  }
  if {[catch {exec python3 -c {
import json, sys
report = json.load(open(sys.argv[1]))
value = report.get("figures", {}).get("ir_drop_pct")
print("" if value is None else value, report.get("verdict", ""))
} $report} answer]} {
    return [list "" "$report unreadable"]
  }
  lassign $answer value verdict
  if {$value eq "" || ![string is double $value]} {
    return [list "" "no ir_drop_pct in $report"]
  }
  return [list $value "$value% ($verdict run)"]
}

set signoff [expr {[info exists ::env(SIGNOFF)] ? $::env(SIGNOFF) : "$root/build/signoff/$level"}]
lassign [ir_figure $signoff] own own_detail
if {$level eq "chm_band"} {
  result [expr {$own ne "" && $own <= 1.5}] "IR drop" "band $own_detail (its share 1.5%)"
} else {
  set band_signoff [expr {[info exists ::env(BAND_SIGNOFF)] ? $::env(BAND_SIGNOFF) : "$root/build/signoff/chm_band"}]
  lassign [ir_figure $band_signoff] band band_detail
  set ok [expr {$own ne "" && $band ne "" && $own <= 1.5 && $band <= 1.5 && $own + $band <= 3.0}]
  result $ok "IR drop" "top $own_detail, band $band_detail (1.5% each, 3% together)"
}

# -------------------------------------------------------------- verdict ---
if {$misses > 0} {
  puts "check_layout: targets missed: $misses"
  exit 1
}
if {[llength $pending] > 0} {
  puts "check_layout: no target missed beyond those open in signoff/pending"
} else {
  puts "check_layout: every target met"
}
exit 0
