# ============================================================================
# route_eco.tcl    Slew, setup and hold repair on the routed database
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $::env(PROJECT_ROOT)/flow/tcl/sram_clock.tcl
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]

# Every round but the last runs in the functional mode. The last runs in
# the shift mode, whose hold and removal paths from the reset and scan
# ports the functional constraints do not time (core_rst_n -0.067 ns at
# fast, R23).
set ::SIGNOFF_MODE func
if {[info exists ::env(ECO_MODE)]} {
  set ::SIGNOFF_MODE $::env(ECO_MODE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_buf_1 sg13g2_inv_1}

# ----------------------------------------------------------- extraction ---
# The repairs see the routed wires. Detours that detailed routing takes
# round the SRAMs leave a few weak gates driving 3.7 ns of slew, and the
# extracted SRAM data pins lose 20 ps of hold at slow against the
# estimate that the route stage repaired to.
# Extraction drops the router's patches from the database, so it runs in a
# session of its own and only its SPEF is read here.
exec env SPEF_PREFIX=$build/$stage openroad -no_init -exit -threads [thread_count] \
  $::env(PROJECT_ROOT)/flow/tcl/extract.tcl >@ stdout 2>@ stderr

foreach corner $corners {
  read_spef -corner $corner $build/${stage}_$corner.spef
}

# A net that a repair creates or changes has no extracted wire. With the
# parasitics only read from SPEF the repairs timed such nets by wire load
# (EST-0027, R23), and the final routes undid part of each round. With the
# placement source set once the SPEF is read, every net keeps its extracted
# parasitics until a repair touches it, and is then estimated from its
# Steiner tree with the kit's correlated wire values. The routed source,
# with global routes in memory, stopped repair_design on RSZ-0074 and
# insert_buffer on SIGFPE (R24).
est::set_parasitics_src placement
source $::env(PROJECT_ROOT)/flow/tcl/routing.tcl
routing_setup
report_worst_slack -max
report_worst_slack -min
set violators $build/${stage}_violators.rpt
sta::redirect_file_begin $violators
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

# ------------------------------------------------------------ incremental ---
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Whether a cell kept its master, place and orientation since BEFORE.
proc unchanged_inst {inst before} {
  set name [$inst getName]
  return [expr {[dict exists $before $name] &&
    [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}]
}

# The cells as they stand before the round's first change, the level's own
# hook included: the hook's held-back buffers, counted as unchanged, stayed
# locked on the buffers that they were inserted beside (DPL-0033, R44).
set before [cell_states]
remove_fillers
global_route -start_incremental

run_hook extracted

# ---------------------------------------------------------- band clocks ---
# The tree balanced each band clock pin on its own estimate. On the
# extracted routes a pin that leads the top's registers by more than the
# band's insertion delay allows gets one more buffer in front of it at a
# time, until it is within the limit (0.33 to 0.64 ns early after routing,
# R23). A late pin is only reported.
if {$level eq "chm_top"} {
  source $::env(PROJECT_ROOT)/flow/tcl/band_macros.tcl
  set padded 0
  foreach inst [band_insts] {
    foreach name $band_clock_names {
      set iterm [$inst findITerm $name]
      for {set step 0} {$step < 5} {incr step} {
        if {[lindex [band_balances [list $iterm] slow] 0] >= -$band_balance_limit} {
          break
        }
        lassign [band_pin_point $iterm] x y
        insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins [iterm_name $iterm]] \
          -buffer_cell sg13g2_buf_16 -location [list $x $y] \
          -buffer_name ${stage}_band_pad_$padded -net_name ${stage}_band_pad_net_$padded
        [$iterm getNet] setSigType CLOCK
        incr padded
      }
      report_band_clock $iterm "extracted routes, $step added"
    }
  }
}

# -------------------------------------------------------- detour drivers ---
# The placer saw a few weak gates beside their loads across the SRAM stack,
# and their routes detour round it. repair_design judges such nets by the
# straight line and leaves them, so each driver over its slew or
# capacitance limit gets a buffer beside it. An SRAM pin over its limit
# gets a buffer of its own at the mouth of its channel, where the long
# route ends (2.5 mm onto a bank enable, 1.39 ns of slew, R23): a cell there
# takes the slew that the SRAM pin cannot, and the SRAM sees a short wire.
# At the top, the routes of each round moved SRAM pins that had been
# within their limits past them (0.604 ns against 0.5952 on a data input,
# 68.8 and 65.5 fF against 64 on two outputs after the last round of R27,
# the last from under 57.6 fF), so there SRAM pins within 15% of the
# SRAMs' limits are buffered too.
set file [open $violators]
set report [read $file]
close $file
if {$level eq "chm_top"} {
  set_max_transition [expr {0.85 * 0.5952}] [current_design]
  set_max_capacitance [expr {0.85 * 0.064}] [current_design]
  sta::redirect_file_begin $build/${stage}_sram_margin.rpt
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set_max_transition 100 [current_design]
  set_max_capacitance 100 [current_design]
  set file [open $build/${stage}_sram_margin.rpt]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line - name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      append report $line \n
    }
  }
  close $file
}
set detours {}
set sram_pins {}
foreach {- name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst [[lindex $pin 0] instance]]
  set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    dict set sram_pins $name $iterm
  } elseif {[get_property $pin direction] eq "output"} {
    dict set detours [get_full_name [get_nets -of_objects $pin]] $inst
  }
}
set index 0
dict for {net driver} $detours {
  lassign [$driver getLocation] x y
  insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list [dbu_to_um $x] [dbu_to_um $y]] \
    -buffer_name ${stage}_detour_$index -net_name ${stage}_detour_net_$index
  incr index
}
puts "route_eco: $index detour drivers buffered"

set index 0
dict for {name iterm} $sram_pins {
  set net [$iterm getNet]
  if {[$iterm getIoType] eq "OUTPUT"} {
    set far [lindex [lsearch -all -inline -not -exact [$net getITerms] $iterm] 0]
    lassign [sram_mouth $iterm $far] x y
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name ${stage}_sram_pin_$index -net_name ${stage}_sram_pin_net_$index
  } else {
    lassign [sram_mouth $iterm [$net getFirstOutput]] x y
    insert_buffer -net [$net getName] -load_pins [get_pins $name] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name ${stage}_sram_pin_$index -net_name ${stage}_sram_pin_net_$index
  }
  incr index
}
puts "route_eco: $index SRAM pins buffered at their channel mouths"


# ---------------------------------------------------------------- repair ---
repair_design -slew_margin 20 -cap_margin 20

# Setup is repaired on the routed wires as well. At the top, buses between
# the store's pin channels and the bands took long detours at global
# routing (setup -7.8 ns there, R21). In the band, a weak register drove a
# 0.33 pF detour after routing, and the band ended at -0.088 ns (R25).
if {$::SIGNOFF_MODE eq "func"} {
  repair_timing -setup -setup_margin 0.05
}
repair_timing -hold -hold_margin 0.05
run_hook repaired

# At the top, cells that the repairs left alone are locked while the new
# and resized ones are legalized: unlocked, the legalizer moved 61,180
# cells by 7.7 um on average (R21), and every net of the level had to be
# routed again.
set locked {}
if {$level eq "chm_top"} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged_inst $inst $before]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "route_eco: [llength $locked] unchanged cells locked"
}
# Should the new cells find no room among the locked ones, all cells are
# legalized, which the top's full route below allows.
if {[catch {detailed_placement} message]} {
  puts "route_eco: legalization with locked cells failed ($message), all cells legalized"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The level is routed again incrementally: only the nets that the round
# changed lose their wires, and every other net keeps its route. When the
# top's first round took every wire off and routed the level again in full,
# the core_clk trunk across the SRAM stack came out 36% longer (0.383
# against 0.521 pF), and the top's registers 0.54 ns later at slow than the
# band pins that the round had balanced against them (R43). Keeping the
# clock nets' wires through such a full route left flip-flop pins beside
# them without an access point (DRT-1231, R44).
proc route_in_full {} {
  global build stage
  set wires 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  puts "route_eco: wires of $wires nets taken off"
  global_route -congestion_iterations 50 -congestion_report_file $build/congestion_${stage}.rpt -verbose
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  global_connect
}

# Wires of every net on a new, resized or moved cell are taken off, and
# only those nets are routed again.
set touched {}
foreach inst [$block getInsts] {
  if {[unchanged_inst $inst $before]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Routes onto the off-grid pins of the SRAMs and of the level's own ports
# read back from the database as diagonal wires (DRT-1010), so those nets
# are routed again too.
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
puts "route_eco: [dict size $touched] nets to route again"
# Should the top's incremental global route overflow (GRT-0232, R43), the
# round takes every wire off and routes the level again in full instead.
if {[catch {global_route -end_incremental -congestion_report_file $build/congestion_${stage}.rpt} message]} {
  if {$level ne "chm_top"} {
    error $message
  }
  puts "route_eco: incremental global route failed ($message), routed again in full"
  route_in_full
}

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
run_hook routed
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
