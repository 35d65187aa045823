# ============================================================================
# swap.tcl    Banned cells replaced by allowed cells in place
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set file [open $::env(ECO_KIT)/dont_use.txt]
set banned [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] {}]
close $file

proc banned_counts {block banned} {
  set counts {}
  foreach cell $banned {
    dict set counts $cell 0
  }
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[dict exists $counts $cell]} {
      dict incr counts $cell
    }
  }
  return $counts
}

# ------------------------------------------------------------ replacements ---
# The library has no drive-2 version of the two-by-two AND-OR invert, so it
# becomes the three-input one with C1 held low. A delay cell becomes a
# drive-2 buffer, and hold repair adds buffers where that is short.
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

set before [banned_counts $block $banned]
dict for {cell count} $before {
  puts [format "eco: before %-22s %6d" $cell $count]
}

# ------------------------------------------------------------------ swaps ---
# The new AND-OR invert keeps the old instance's name, place and nets. Its
# tie cell stands beside it, on a net of its own, and legalization later
# finds room for both.
set tie [$db findMaster sg13g2_tielo]
set ties 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell ni $banned} {
    continue
  }
  set master [$db findMaster $replacement($cell)]
  if {$cell ne "sg13g2_a22oi_1"} {
    if {![$inst swapMaster $master]} {
      error "[$inst getName]: $cell does not swap to [$master getName]"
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
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$gate findITerm $pin] connect $net
    }
  }
  set low [odb::dbNet_create $block ${name}_c1_low]
  set cell [odb::dbInst_create $block $tie ${name}_c1_tie]
  $cell setOrient $orient
  $cell setLocation [expr {$x + [$master getWidth]}] $y
  $cell setPlacementStatus PLACED
  [$cell findITerm L_LO] connect $low
  [$gate findITerm C1] connect $low
  incr ties
}
global_connect

# ------------------------------------------------------------------ check ---
set after [banned_counts $block $banned]
set left 0
dict for {cell count} $before {
  puts [format "eco: %-22s %6d to %-16s %6d left" $cell $count $replacement($cell) [dict get $after $cell]]
  incr left [dict get $after $cell]
}
puts "eco: $ties tie cells added"
if {$left > 0} {
  error "$left banned instances left"
}

write_db $::env(STAGE_OUTPUT)
