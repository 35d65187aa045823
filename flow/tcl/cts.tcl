# ============================================================================
# cts.tcl    Clock trees, early SRAM taps and post-tree repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $::env(PROJECT_ROOT)/flow/tcl/sram_clock.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_buf_1 sg13g2_inv_1}

# ---------------------------------------------------------- SRAM clocks ---
# The SRAM clock pins are taken off the nets before the tree is built, since
# the tree builder would balance them with the registers. Each gets its own
# branch from an earlier tap below.
set sram_clocks {}
foreach iterm [sram_clock_iterms] {
  if {[$iterm getNet] ne "NULL"} {
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# ---------------------------------------------------------- band clocks ---
# At the top the band clock pins are also taken off before the tree and
# hung after it on taps early by the band's own insertion delay.
if {$level eq "chm_top"} {
  source $::env(PROJECT_ROOT)/flow/tcl/band_macros.tcl
  set band_clocks [disconnect_band_clocks]
}

# ----------------------------------------------------------------- tree ---
# Leaves of 8 at most, for the kit's fanout limit of 8. The clock wires are
# routed on Metal4 and above but estimated with the kit's correlated clock
# wire, since Metal4's own values put the top's registers 0.40 ns earlier
# at slow than the extracted routes did (R23), which the correlated values
# matched within 0.04 ns. Buffers stand 300 um apart, because at 100 um the
# trunk across the band alone took 1.5 ns. No non-default rule, so that
# repair after the tree cannot stop on ODB-0445.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 300 -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -repair_clock_nets -apply_ndr none

# ---------------------------------------------------- wide clock drivers ---
# Below a clock gate the tree builder leaves branches shorter than its
# buffer distance unbuffered, so the root buffer of each observables entry
# drove its 16 leaf buffers (R23), over the fanout limit of 8. The loads of
# such a driver are halved by position until no part has more than 8, and
# each part gets a buffer at its centre.
proc split_loads {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set points [lmap iterm $loads {list $iterm {*}[iterm_xy $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

set split_cell [[ord::get_db] findMaster sg13g2_buf_16]
set splits 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  foreach part [split_loads $loads] {
    set buffer [odb::dbInst_create $block $split_cell clkbuf_split_$splits]
    set part_net [odb::dbNet_create $block clknet_split_$splits]
    $part_net setSigType CLOCK
    [repeater_iterm $buffer INPUT] connect $net
    [repeater_iterm $buffer OUTPUT] connect $part_net
    set xs {}
    set ys {}
    foreach iterm $part {
      $iterm connect $part_net
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}]
    set y [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}]
    $buffer setLocation [um_to_dbu $x] [um_to_dbu $y]
    $buffer setPlacementStatus PLACED
    incr splits
  }
  puts "split [llength $loads] loads of [$net getName] over their own buffers"
}
puts "wide clock drivers: $splits buffers added"

# ---------------------------------------------------- far clock loads ---
# The tree builder can leave a register or a leaf buffer on an upper net
# far from its driver: in run R38 the band's u_sequencer.state_write_data[35]
# hung 555 um from its level-8 buffer and read 260 ps of slew at typical
# against 150. Loads more than 500 um from their driver are halved by
# position until each part spans less than 100 um, and each part gets a
# buffer at its centre. The buffer distance of 300 um would split 123 loads
# of that tree, most of them well inside the slew limit, and add their
# buffers' delay to the skew. At the top only the tree's sinks are split:
# its upper nets span more than 500 um by design, and a buffer ahead of a
# clock buffer or gate delays that whole subtree (84 of R38's 100 far buffers
# stood there, and port skew read 0.598 ns against 0.5).
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc split_span {loads} {
  set points [lmap iterm $loads {list $iterm {*}[iterm_xy $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ($width + $height < 100 && [llength $loads] <= 8)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_span [lrange $sorted 0 [expr {$half - 1}]]] [split_span [lrange $sorted $half end]]]
}

set far_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  lassign [iterm_xy $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ($level eq "chm_top" && [drives_clock [$iterm getInst]])} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 500} {
      lappend far $iterm
    }
  }
  foreach part [expr {[llength $far] > 0 ? [split_span $far] : {}}] {
    set buffer [odb::dbInst_create $block $split_cell clkbuf_far_$far_buffers]
    set part_net [odb::dbNet_create $block clknet_far_$far_buffers]
    $part_net setSigType CLOCK
    [repeater_iterm $buffer INPUT] connect $net
    [repeater_iterm $buffer OUTPUT] connect $part_net
    set xs {}
    set ys {}
    foreach iterm $part {
      $iterm connect $part_net
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}]
    set y [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}]
    $buffer setLocation [um_to_dbu $x] [um_to_dbu $y]
    $buffer setPlacementStatus PLACED
    incr far_buffers
    puts "[llength $part] loads of [$net getName] over clkbuf_far_[expr {$far_buffers - 1}]"
  }
}
puts "far clock loads: $far_buffers buffers added"

# The port budgets follow the tree's mean arrival from here on.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# ------------------------------------------------------ early SRAM taps ---
# Each SRAM clock pin is driven by a buffer of its own, hung on the tree
# buffer whose arrival best gives the SRAM an advance of 0.6 ns at slow over
# the registers beside its pins. The three best guesses by arrival and
# distance are built and timed, and the closest that reaches 0.55 ns is
# kept. Routing moved advances by up to 0.07 ns from the tree's estimate
# (the band's state SRAM fell from 0.476 to 0.403 ns, R25), so the tree
# aims inside the window of 0.45 to 1.2 ns rather than at its lower end.
# At the top a buffer stands at its SRAM channel's mouth (sram_mouth), and
# the distance counts the route through it: placed at its tap, as in the
# band, one bank's buffer stood in the next channel, and its wire ran round
# two banks (0.80 pF, 2.18 ns of slew at the clock pin at fast, R21).
set advance  0.6e-9
set least    0.55e-9
set tap_cell [[ord::get_db] findMaster sg13g2_buf_16]
set branch   0
set advances {}

proc sram_advance {iterm neighbours} {
  return [expr {[mean_arrival $neighbours slow] - [clock_arrival [get_pins [iterm_name $iterm]] slow]}]
}

proc better {reached best} {
  if {$best eq ""} {
    return 1
  }
  set old [lindex $best 0]
  if {($reached >= $::least) != ($old >= $::least)} {
    return [expr {$reached >= $::least}]
  }
  return [expr {abs($reached - $::advance) < abs($old - $::advance)}]
}

# True where the root reaches the tap through a chain without branches.
proc sole_path {tap root} {
  set net [[repeater_iterm [$tap getInst] INPUT] getNet]
  while {1} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads > 1} {
      return 0
    }
    if {$net eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set net [[repeater_iterm [$driver getInst] INPUT] getNet]
  }
}

foreach entry $sram_clocks {
  lassign $entry iterm root
  set neighbours [register_clock_pins [sram_neighbours $iterm]]
  if {[llength $neighbours] == 0} {
    error "no register found beside [iterm_name $iterm]"
  }
  set target [expr {[mean_arrival $neighbours slow] - $advance}]

  set ranked {}
  foreach tap [clock_taps $root] {
    if {[[$tap getNet] getITermCount] > 7} {
      continue
    }
    set length [distance $tap $iterm]
    if {$level eq "chm_top"} {
      set length [lindex [sram_mouth $iterm $tap] 2]
    }
    set guess [expr {[clock_arrival [get_pins [iterm_name $tap]] slow] + 0.15e-9 + 0.2e-12 * $length}]
    lappend ranked [list [expr {abs($guess - $target)}] $tap]
  }
  if {[llength $ranked] == 0} {
    error "no tap with room on the tree of [$root getName]"
  }

  # The three taps nearest the target are tried. At the top, where the
  # guess from a placed tree can miss by tens of picoseconds, up to five
  # more are tried while none reaches the least advance.
  set best {}
  set tries 0
  foreach candidate [lsort -real -index 0 $ranked] {
    if {$tries >= 3 && ($level ne "chm_top" || $tries >= 8 || [lindex $best 0] >= $least)} {
      break
    }
    incr tries
    set tap [lindex $candidate 1]
    set name sram_clk_$branch
    incr branch
    set buffer [odb::dbInst_create $block $tap_cell ${name}_buf]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [repeater_iterm $buffer INPUT] connect [$tap getNet]
    [repeater_iterm $buffer OUTPUT] connect $net
    $iterm connect $net
    if {$level eq "chm_top"} {
      lassign [sram_mouth $iterm $tap] x y
      $buffer setLocation [um_to_dbu $x] [um_to_dbu $y]
    } else {
      $buffer setLocation {*}[[$tap getInst] getLocation]
    }
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set reached [sram_advance $iterm $neighbours]
    puts [format "tap %-36s for %-32s advance %.3f ns" [[$tap getInst] getName] [iterm_name $iterm] [expr {1e9 * $reached}]]
    if {[better $reached $best]} {
      if {$best ne ""} {
        lassign $best - old_buffer old_net
        odb::dbInst_destroy $old_buffer
        odb::dbNet_destroy $old_net
      }
      set best [list $reached $buffer $net $tap]
    } else {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  lassign $best reached buffer net tap
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $net
  }

  # Where no tap is early enough, as on the short sample tree, the
  # registers below the tap are held back by one buffer at a time. Only a
  # tap that all registers of the clock hang from may be held back.
  set held 0
  while {$reached < $least && $held < 3} {
    if {![sole_path $tap $root]} {
      error "[iterm_name $iterm] reaches only [format %.3f [expr {1e9 * $reached}]] ns of advance"
    }
    set hold [odb::dbInst_create $block $tap_cell [$net getName]_hold_$held]
    set held_net [odb::dbNet_create $block [$net getName]_held_$held]
    $held_net setSigType CLOCK
    foreach load [[$tap getNet] getITerms] {
      if {[$load getIoType] eq "INPUT" && [$load getInst] ne $buffer} {
        $load connect $held_net
      }
    }
    [repeater_iterm $hold INPUT] connect [$tap getNet]
    [repeater_iterm $hold OUTPUT] connect $held_net
    $hold setLocation {*}[[$tap getInst] getLocation]
    $hold setPlacementStatus PLACED
    incr held
    estimate_parasitics -placement
    set reached [sram_advance $iterm $neighbours]
    puts [format "held back %d for %-32s advance %.3f ns" $held [iterm_name $iterm] [expr {1e9 * $reached}]]
  }
  lappend advances [list [iterm_name $iterm] [$buffer getName] $reached]
}
if {$level eq "chm_top"} {
  connect_band_clocks $band_clocks
}
detailed_placement
estimate_parasitics -placement
foreach item $advances {
  lassign $item pin buffer reached
  puts [format "early SRAM clock %-36s from %-14s advance %.3f ns at slow" $pin $buffer [expr {1e9 * $reached}]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
run_hook tree

# --------------------------------------------------------------- repair ---
# Setup repair as in placement, without rebuffering. Hold is repaired at
# both corners with 30 ps of margin, and the SRAM inputs take most of it,
# since the advance moves their hold window.
repair_timing -setup -skip_buffering -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
optimize_mirroring
run_hook repaired

# --------------------------------------------------------------- checks ---
global_connect
check_placement -verbose
check_constraints
check_macros
check_supplies

# -------------------------------------------------------------- reports ---
estimate_parasitics -placement
report_figures $::env(BUILD_DIR)/cts.rpt

write_db $::env(STAGE_OUTPUT)
