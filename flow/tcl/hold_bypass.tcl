# ============================================================================
# hold_bypass.tcl    Setup-critical loads taken off hold-buffer chains
# ============================================================================
#
# Hold repair buffers a net ahead of all its loads where one load needs the
# delay. In R33b's top, u_time_base.time_count[2] fed the scan input of
# u_time_base.epoch_offset[1], whose clock arrives 0.44 ns later at fast,
# and the eleven buffers put there for it (1.29 ns at slow) stood also
# ahead of the 48-bit epoch compare, which then missed setup by 0.054 ns
# at epoch_due; four more buffers further down that path served other
# branches. The compare's own pins had 0.58 ns of hold slack at fast.
#
# Each load pin below the setup margin whose net a hold buffer drives is
# connected to a net further up its chain: the farthest one that leaves
# the pin's hold slack above the hold margin, counted as the pin's hold
# slack less the difference in earliest arrival between the two drivers,
# rise and fall each, and whose driver lies within reach. The buffers stay
# for the loads that need them. Needs util.tcl (dbu_to_um). Returns the
# nets whose pins changed, name to dbNet, for routing again.

proc hold_buffer_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    if {[string match hold* [get_full_name $cell]] && [string match sg13g2_buf_* [get_property $cell ref_name]]} {
      return $pin
    }
  }
  return ""
}

proc earliest_arrivals {pin} {
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
}

proc pin_xy {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  return [list [dbu_to_um $x] [dbu_to_um $y]]
}

proc bypass_hold_chains {setup_margin hold_margin reach} {
  set block [ord::get_db_block]
  set candidates {}
  foreach cell [get_cells -quiet hold*] {
    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
      continue
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $setup_margin} {
        lappend candidates [list [get_full_name $pin] $slack]
      }
    }
  }
  set changed {}
  set moved 0
  foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup >= $setup_margin} {
      continue
    }
    set hold [get_property $pin slack_min]
    set net [get_nets -of_objects $pin]
    set driver [hold_buffer_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [earliest_arrivals $driver] rise fall
    lassign [pin_xy $pin] px py
    # Up the chain: each hold buffer's input net is a candidate target.
    set target ""
    set saved 0.0
    set buffer $driver
    while {$buffer ne ""} {
      set input [get_pins -of_objects [get_cells -of_objects $buffer] -filter "direction == input"]
      set up_net [get_nets -of_objects $input]
      set up_driver [get_pins -quiet -of_objects $up_net -filter "direction == output"]
      if {[llength $up_driver] != 1} {
        break
      }
      lassign [earliest_arrivals $up_driver] up_rise up_fall
      set loss [expr {max($rise - $up_rise, $fall - $up_fall)}]
      lassign [pin_xy $up_driver] dx dy
      if {$hold - $loss < $hold_margin || abs($dx - $px) + abs($dy - $py) > $reach} {
        break
      }
      set target $up_net
      set saved $loss
      set buffer [hold_buffer_driver $up_net]
    }
    if {$target eq ""} {
      puts [format "hold bypass: %s setup %+.3f ns, hold %+.3f ns, no net up its chain keeps the hold margin" $name $setup $hold]
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    set old [$iterm getNet]
    set new [sta::sta_to_db_net $target]
    if {$new eq "NULL" || $new eq ""} {
      error "hold bypass: net [get_full_name $target] not in the database"
    }
    $iterm disconnect
    $iterm connect $new
    dict set changed [$old getName] $old
    dict set changed [$new getName] $new
    incr moved
    puts [format "hold bypass: %s setup %+.3f ns, hold %+.3f ns, moved from %s to %s (%.3f ns earlier at fast)" \
      $name $setup $hold [$old getName] [$new getName] $saved]
  }
  puts "hold bypass: $moved of [llength $candidates] load pins below +$setup_margin ns setup on hold-buffer nets moved up their chains"
  return $changed
}
