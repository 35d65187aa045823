# ============================================================================
# check_frozen.tcl    SRAM placement, outline and pins against sign-off
# ============================================================================

proc dbu_to_um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

proc box_text {box} {
  return "[dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]"
}

# One line for each object that must not move: the die and core, every
# macro instance and every shape of every pin.
proc frozen_items {block} {
  set ::units [$block getDbUnitsPerMicron]
  set items {}
  dict set items die  [box_text [$block getDieArea]]
  dict set items core [box_text [$block getCoreArea]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getOrigin] x y
    dict set items "macro [$inst getName]" \
      "[[$inst getMaster] getName] [dbu_to_um $x] [dbu_to_um $y] [$inst getOrient] [$inst getPlacementStatus]"
  }
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [box_text $box]"
      }
      lappend shapes [$bpin getPlacementStatus]
    }
    dict set items "pin [$bterm getName]" "[$bterm getIoType] [lsort $shapes]"
  }
  return $items
}

# ------------------------------------------------------------ databases ---
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(REF_DB)
set expected [frozen_items [[$reference getChip] getBlock]]

read_db $::env(DB)
set actual [frozen_items [ord::get_db_block]]

# -------------------------------------------------------------- compare ---
set faults 0
dict for {name value} $expected {
  if {![dict exists $actual $name]} {
    puts "missing  $name"
    incr faults
  } elseif {[dict get $actual $name] ne $value} {
    puts "changed  $name"
    puts "         sign-off: $value"
    puts "         ECO:      [dict get $actual $name]"
    incr faults
  }
}
dict for {name value} $actual {
  if {![dict exists $expected $name]} {
    puts "added    $name"
    incr faults
  }
}

set macros [llength [lsearch -all [dict keys $expected] "macro *"]]
set pins [llength [lsearch -all [dict keys $expected] "pin *"]]
puts "frozen: $macros macros, $pins pins, die and core compared, $faults differ"
if {$faults > 0} {
  error "frozen: $faults items differ from $::env(REF_DB)"
}
