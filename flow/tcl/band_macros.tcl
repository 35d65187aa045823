# ============================================================================
# band_macros.tcl    Band instances at the top: clock taps and diodes
# ============================================================================

set band_clock_names {core_clk smp_clk}
set band_balance_limit 0.1e-9
set band_buffer_step   400.0

proc band_insts {} {
  set insts [sort_by_name [find_insts chm_band]]
  if {[llength $insts] != 4} {
    error "expected four band instances, found [llength $insts]"
  }
  return $insts
}

# ---------------------------------------------------------- band clocks ---
# The clock pins are taken off before the tree, as the SRAMs' are, so that
# the tree builder does not balance them with the top's registers.
proc disconnect_band_clocks {} {
  set found {}
  foreach inst [band_insts] {
    foreach name $::band_clock_names {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$name is missing or unconnected"
      }
      lappend found [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  return $found
}

# Insertion delay of each band clock in seconds, as the band's views give it.
proc band_insertion {clock corner} {
  if {![info exists ::band_insertion($corner)]} {
    set path $::env(BAND_VIEWS)/chm_band_$corner.insertion
    set file [open $path]
    set ::band_insertion($corner) {}
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*(\S+)\s+([0-9.]+)\s*$} $line -> name value]} {
        dict set ::band_insertion($corner) $name [expr {$value * 1e-9}]
      }
    }
    close $file
  }
  if {![dict exists $::band_insertion($corner) $clock]} {
    error "no insertion delay of $clock in chm_band_$corner.insertion"
  }
  return [dict get $::band_insertion($corner) $clock]
}

# Mean arrival at the top's own registers, as the port budgets measure it.
proc top_mean {clock corner} {
  lassign [::clock_arrival::measure $clock] - - means
  if {![dict exists $means $corner]} {
    error "$clock has no propagated arrival at the top's registers ($corner)"
  }
  return [dict get $means $corner]
}

# Band pin arrival plus the band's insertion delay, less the top's mean:
# positive where the band's registers see the edge late.
proc band_balances {iterms corner} {
  set clock [[[lindex $iterms 0] getMTerm] getName]
  set mean [top_mean $clock $corner]
  set balances {}
  foreach iterm $iterms {
    set arrival [clock_arrival [get_pins [iterm_name $iterm]] $corner]
    lappend balances [expr {$arrival + [band_insertion $clock $corner] - $mean}]
  }
  return $balances
}

# ------------------------------------------------------------- branches ---
# A point beside the band pin, 10 um outside the band's edge.
proc band_pin_point {iterm} {
  lassign [iterm_xy $iterm] x y
  set box [[$iterm getInst] getBBox]
  set edges [list \
    [expr {abs($x - [dbu_to_um [$box xMin]])}] -10.0 0.0 \
    [expr {abs($x - [dbu_to_um [$box xMax]])}]  10.0 0.0 \
    [expr {abs($y - [dbu_to_um [$box yMin]])}]  0.0 -10.0 \
    [expr {abs($y - [dbu_to_um [$box yMax]])}]  0.0  10.0]
  set nearest [lindex [lsort -real -index 0 [lmap {gap dx dy} $edges {list $gap $dx $dy}]] 0]
  lassign $nearest - dx dy
  return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

proc inst_point {inst} {
  lassign [$inst getLocation] x y
  return [list [dbu_to_um $x] [dbu_to_um $y]]
}

# ------------------------------------------------------------- free grid ---
# Branch buffers must stay clear of the macros, the SRAM halos and the
# keep-out, or legalization moves them far from their wires. The columns
# between the bands and the store halos are only 36 um wide, so a grid of
# 10 um squares marks the free core, and each branch follows a shortest
# path through it.
set band_grid_pitch 10.0

proc free_grid {} {
  if {[info exists ::band_free]} {
    return
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch $::band_grid_pitch
  set ::band_grid_x0 [dbu_to_um [$core xMin]]
  set ::band_grid_y0 [dbu_to_um [$core yMin]]
  set ::band_grid_nx [expr {int([dbu_to_um [$core dx]] / $pitch)}]
  set ::band_grid_ny [expr {int([dbu_to_um [$core dy]] / $pitch)}]
  set boxes {}
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  array set ::band_free {}
  for {set ix 0} {$ix < $::band_grid_nx} {incr ix} {
    for {set iy 0} {$iy < $::band_grid_ny} {incr iy} {
      set ::band_free($ix,$iy) 1
    }
  }
  foreach box $boxes {
    set ix0 [expr {max(0, int(floor(([dbu_to_um [$box xMin]] - 2.0 - $::band_grid_x0) / $pitch)))}]
    set iy0 [expr {max(0, int(floor(([dbu_to_um [$box yMin]] - 2.0 - $::band_grid_y0) / $pitch)))}]
    set ix1 [expr {min($::band_grid_nx - 1, int(floor(([dbu_to_um [$box xMax]] + 2.0 - $::band_grid_x0) / $pitch)))}]
    set iy1 [expr {min($::band_grid_ny - 1, int(floor(([dbu_to_um [$box yMax]] + 2.0 - $::band_grid_y0) / $pitch)))}]
    for {set ix $ix0} {$ix <= $ix1} {incr ix} {
      for {set iy $iy0} {$iy <= $iy1} {incr iy} {
        unset -nocomplain ::band_free($ix,$iy)
      }
    }
  }
}

proc grid_cell {point} {
  lassign $point x y
  set ix [expr {min($::band_grid_nx - 1, max(0, int(floor(($x - $::band_grid_x0) / $::band_grid_pitch))))}]
  set iy [expr {min($::band_grid_ny - 1, max(0, int(floor(($y - $::band_grid_y0) / $::band_grid_pitch))))}]
  return [list $ix $iy]
}

proc grid_point {cell} {
  lassign $cell ix iy
  return [list [expr {$::band_grid_x0 + ($ix + 0.5) * $::band_grid_pitch}] [expr {$::band_grid_y0 + ($iy + 0.5) * $::band_grid_pitch}]]
}

# The free square nearest to a point, by rings of growing size.
proc nearest_free {point} {
  lassign [grid_cell $point] cx cy
  for {set ring 0} {$ring < 100} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]] {
        if {[info exists ::band_free([expr {$cx + $dx}],[expr {$cy + $dy}])]} {
          return [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
        }
      }
    }
  }
  error "no free square within 1 mm of $point"
}

# Squares from one point to the other through free squares only.
proc grid_path {from to} {
  free_grid
  set start [nearest_free $from]
  set goal  [join [nearest_free $to] ,]
  array set parent [list [join $start ,] ""]
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    lassign [lindex $queue $head] ix iy
    incr head
    if {"$ix,$iy" eq $goal} {
      break
    }
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set next "[expr {$ix + $dx}],[expr {$iy + $dy}]"
      if {[info exists ::band_free($next)] && ![info exists parent($next)]} {
        set parent($next) "$ix,$iy"
        lappend queue [list [expr {$ix + $dx}] [expr {$iy + $dy}]]
      }
    }
  }
  if {![info exists parent($goal)]} {
    error "no free path from $from to $to"
  }
  set path {}
  for {set cell $goal} {$cell ne ""} {set cell $parent($cell)} {
    set path [linsert $path 0 [grid_point [split $cell ,]]]
  }
  return $path
}

proc add_clock_buffer {name input_net point} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [repeater_iterm $buffer INPUT] connect $input_net
  [repeater_iterm $buffer OUTPUT] connect $net
  set master [$buffer getMaster]
  lassign $point x y
  set x [expr {$x - [dbu_to_um [$master getWidth]] / 2.0}]
  set y [expr {$y - [dbu_to_um [$master getHeight]] / 2.0}]
  $buffer setLocation [um_to_dbu $x] [um_to_dbu [snap_row $y]]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffers along a free path from a point on the source net to the band
# pin, at most one step apart, the first at the source.
proc build_branch {name source_net from iterm} {
  set path [grid_path $from [band_pin_point $iterm]]
  set squares [expr {[llength $path] - 1}]
  set count [expr {max(1, int(ceil($::band_grid_pitch * $squares / $::band_buffer_step)))}]
  set buffers {}
  set net $source_net
  for {set i 0} {$i < $count} {incr i} {
    set point [lindex $path [expr {$squares * $i / $count}]]
    set buffer [add_clock_buffer ${name}_$i $net $point]
    set net [[repeater_iterm $buffer OUTPUT] getNet]
    lappend buffers $buffer
  }
  $iterm connect $net
  return $buffers
}

proc remove_buffers {buffers} {
  foreach buffer $buffers {
    set net [[repeater_iterm $buffer OUTPUT] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# One more buffer between a net and the loads that it drives, except those
# named in keep: the loads then see the clock one buffer later.
proc hold_back {name net keep point} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ni $keep} {
      lappend loads $iterm
    }
  }
  set buffer [add_clock_buffer $name $net $point]
  set held [[repeater_iterm $buffer OUTPUT] getNet]
  foreach iterm $loads {
    $iterm connect $held
  }
  return $buffer
}

# Buffers ahead of a branch until its band pin is no longer early, the last
# one taken out again where it overshoots further than the one before.
proc pad_branch {iterm start} {
  set name [$start getName]
  set balance [lindex [band_balances [list $iterm] slow] 0]
  set padded 0
  while {$balance < -$::band_balance_limit && $padded < 10} {
    set input [repeater_iterm $start INPUT]
    set net [$input getNet]
    set pad [add_clock_buffer ${name}_pad_$padded $net [inst_point $start]]
    $input connect [[repeater_iterm $pad OUTPUT] getNet]
    estimate_parasitics -placement
    set before $balance
    set balance [lindex [band_balances [list $iterm] slow] 0]
    if {abs($balance) > abs($before)} {
      $input connect $net
      remove_buffers [list $pad]
      estimate_parasitics -placement
      break
    }
    set start $pad
    incr padded
  }
  return $padded
}

proc report_band_clock {iterm source} {
  set line [format "band clock %-18s from %-32s" [iterm_name $iterm] $source]
  foreach corner {slow fast} {
    set balance [lindex [band_balances [list $iterm] $corner] 0]
    append line [format "  balance %s %+.3f ns" $corner [expr {1e9 * $balance}]]
  }
  puts $line
}

# ------------------------------------------------------------ band taps ---
# Each band clock pin is driven by a branch of its own, started on the tap
# whose arrival at slow best puts the band's registers on the edge of the
# top's: the pin leads the top's mean arrival by the band's insertion
# delay. Where no tap is that early, every branch starts at the clock root
# instead, and the rest of the tree is held back behind buffers at the root
# until the latest band pin is in balance. Early branches are then padded.
proc connect_band_clocks {band_clocks} {
  set roots {}
  foreach entry $band_clocks {
    lassign $entry iterm net
    dict lappend roots $net $iterm
  }
  dict for {root iterms} $roots {
    set clock [[[lindex $iterms 0] getMTerm] getName]
    estimate_parasitics -placement
    set mean   [top_mean $clock slow]
    set target [expr {$mean - [band_insertion $clock slow]}]
    puts [format "%s: top mean arrival %.3f ns, band pins wanted at %.3f ns (slow)" \
      $clock [expr {1e9 * $mean}] [expr {1e9 * $target}]]

    set taps [clock_taps $root]
    set earliest [tcl::mathfunc::min {*}[lmap tap $taps {clock_arrival [get_pins [iterm_name $tap]] slow}]]
    set branches {}
    if {$target - $earliest > 0.3e-9} {
      set branches [tap_branches $clock $taps $iterms $target]
    }
    if {[llength $branches] == 0} {
      set branches [root_branches $clock $root $iterms]
    }
    foreach {iterm source start} $branches {
      set padded [pad_branch $iterm $start]
      if {$padded > 0} {
        append source ", $padded padded"
      }
      report_band_clock $iterm $source
    }
  }
}

# Branches from the three taps whose guessed arrival at the pin comes
# closest to the target, the best one kept. Empty when a pin stays late.
proc tap_branches {clock taps iterms target} {
  set branches {}
  set index 0
  foreach iterm $iterms {
    set ranked {}
    lassign [band_pin_point $iterm] x y
    foreach tap $taps {
      if {[[$tap getNet] getITermCount] > 7} {
        continue
      }
      set from [inst_point [$tap getInst]]
      set stages [expr {ceil((abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])) / $::band_buffer_step)}]
      set guess [expr {[clock_arrival [get_pins [iterm_name $tap]] slow] + 0.1e-9 * $stages + 0.05e-9}]
      lappend ranked [list [expr {abs($guess - $target)}] $tap $from]
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 2] {
      lassign $candidate - tap from
      set buffers [build_branch band_${clock}_$index [$tap getNet] $from $iterm]
      incr index
      estimate_parasitics -placement
      set miss [expr {[clock_arrival [get_pins [iterm_name $iterm]] slow] - $target}]
      puts [format "tap %-36s for %-18s miss %+.3f ns" [[$tap getInst] getName] [iterm_name $iterm] [expr {1e9 * $miss}]]
      if {$best eq "" || abs($miss) < abs([lindex $best 0])} {
        if {$best ne ""} {
          remove_buffers [lindex $best 1]
        }
        set best [list $miss $buffers [[$tap getInst] getName]]
      } else {
        remove_buffers $buffers
      }
    }
    if {$best ne ""} {
      lassign $best miss buffers source
      $iterm connect [[repeater_iterm [lindex $buffers end] OUTPUT] getNet]
      lappend branches $iterm $source [lindex $buffers 0]
    }
    if {$best eq "" || $miss > $::band_balance_limit} {
      foreach {done - start} $branches {
        $done disconnect
        remove_buffers [branch_buffers $start]
      }
      estimate_parasitics -placement
      return {}
    }
  }
  return $branches
}

# The buffers of a branch, from its first down to the band pin.
proc branch_buffers {start} {
  set buffers {}
  while {$start ne ""} {
    lappend buffers $start
    set next ""
    foreach iterm [[[repeater_iterm $start OUTPUT] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [is_repeater [$iterm getInst]]} {
        set next [$iterm getInst]
      }
    }
    set start $next
  }
  return $buffers
}

# Branches from the root, then the tree held back one buffer at a time
# until no band pin is late.
proc root_branches {clock root iterms} {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 0} {
    error "$clock root [$root getName] drives nothing"
  }
  set from [inst_point [lindex $loads 0]]

  set branches {}
  set starts {}
  set index 0
  foreach iterm $iterms {
    set buffers [build_branch band_${clock}_$index $root $from $iterm]
    incr index
    lappend starts [lindex $buffers 0]
    lappend branches $iterm "root [$root getName]" [lindex $buffers 0]
  }

  # After the first buffer, as many are added at once as its delay says
  # the tree still needs.
  set held 0
  set delay 0.0
  estimate_parasitics -placement
  set balances [band_balances $iterms slow]
  set late [tcl::mathfunc::max {*}$balances]
  while {$late > $::band_balance_limit} {
    set count 1
    if {$delay > 0.0} {
      set count [expr {max(1, int(($late - $::band_balance_limit) / $delay))}]
    }
    if {$held + $count > 30} {
      error "$clock band pins still [format %.3f [expr {1e9 * $late}]] ns late after $held buffers"
    }
    for {set i 0} {$i < $count} {incr i} {
      hold_back ${clock}_held_$held $root $starts $from
      incr held
    }
    estimate_parasitics -placement
    set balances [band_balances $iterms slow]
    set delay [expr {($late - [tcl::mathfunc::max {*}$balances]) / $count}]
    set late [tcl::mathfunc::max {*}$balances]
    puts [format "%s held back by %d: band balance %s ns" $clock $held \
      [join [lmap balance $balances {format %+.3f [expr {1e9 * $balance}]}] " "]]
  }
  return $branches
}

# ---------------------------------------------------------- band diodes ---
# The band's abstract carries no antenna values, so the top's wire from a
# band output can break the rule at the gate it drives. Each such gate gets
# a diode beside it.
proc add_band_diodes {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [band_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load getIoType] ne "INPUT" || [[$gate getMaster] isBlock] || [[$gate getMaster] getName] eq "sg13g2_antennanp"} {
          continue
        }
        set cell [odb::dbInst_create $block $diode band_diode_$count]
        [$cell findITerm A] connect $net
        $cell setLocation {*}[$gate getLocation]
        $cell setPlacementStatus PLACED
        incr count
      }
    }
  }
  puts "band diodes: $count"
}

# ------------------------------------------------------------ band GDS ---
proc band_lefs {} {
  return [list $::env(BAND_VIEWS)/chm_band.lef]
}

# The band's GDS holds its own copies of the kit's cells. They are reduced
# to bare references, so that the merge takes each cell once from the kit's
# files, and the band's other cells (its vias) are renamed so that they
# cannot merge with the top's cells of the same name.
proc band_gds_files {} {
  set source $::env(PROJECT_ROOT)/build/chm_band/final.gds
  set target $::build/chm_band_cells.gds
  set kit [list $::platform/gds/sg13g2_stdcell.gds]
  foreach sram $::sram_names {
    lappend kit $::sram_dir/gds/$sram.gds
  }
  set script $::env(PROJECT_ROOT)/flow/band_gds.py
  file delete $target
  exec klayout -zz -rd in_file=$source -rd out_file=$target -rd kit_files=[join $kit] -r $script >@ stdout 2>@ stderr
  if {![file exists $target]} {
    error "no band GDS written from $source"
  }
  return [list $target]
}
