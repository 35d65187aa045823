# ============================================================================
# port_registers.tcl    Registers on the top's port paths and their clocks
# ============================================================================
#
# Sign-off holds the clock arrival at every register on a port path within
# 0.5 ns of the mean arrival at the registers (3% of the period or 500 ps
# with macros, 'signoff help timing'). These procedures find those
# registers, measure them as sign-off does (midway between early and late
# arrival of the active edge) and move a late or early one onto a leaf of
# the tree whose arrival is near the mean. They need sram_clock.tcl.

# Clock pins of the registers that a port reaches or that reach a port,
# with the clock that times them, as {clock pin ...}. Clock ports and the
# ports held by case analysis in the session's mode time no register path.
proc port_register_pins {} {
  set found {}
  # Capturing registers of the paths from the inputs: a path that only a
  # set_max_delay bounds has no capturing clock.
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$path is_path_delay] || !([$path is_check] || [$path is_latch_check])} {
      continue
    }
    set pin [[$path target_clk_path] pin]
    dict set found [get_full_name $pin] $pin
  }
  # Launching registers of the paths to the outputs.
  set outputs {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$path is_output_delay]} {
      lappend outputs [$path pin]
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
      dict set found [get_full_name $pin] $pin
    }
  }
  # A band's clock pin is no register of the top: the band's own sign-off
  # holds its port registers.
  set by_clock {}
  dict for {name pin} $found {
    if {![is_register [sta::sta_to_db_inst [$pin instance]]]} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach clock [dict keys $times] {
      dict lappend by_clock $clock $pin
    }
  }
  return $by_clock
}

# Each register's offset from the mean arrival at all registers of its
# clock at a corner, in seconds, as {clock {pin offset ...} ...}, and a one-line
# summary of each clock on stdout.
proc port_register_offsets {by_clock corner {label ""}} {
  set offsets {}
  dict for {clock pins} $by_clock {
    lassign [::clock_arrival::measure $clock] - - means
    set mean [dict get $means $corner]
    set worst 0.0
    foreach pin $pins {
      set offset [expr {[clock_arrival $pin $corner] - $mean}]
      dict set offsets $clock [get_full_name $pin] $offset
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    puts [format "port registers %s %-8s %3d at %s: mean %.3f ns, worst offset %+.3f ns" \
      $label $clock [llength $pins] $corner [expr {1e9 * $mean}] [expr {1e9 * $worst}]]
  }
  return $offsets
}

# Leaf nets of a clock's tree: nets driven by a buffer of the tree that
# drive registers only, with the arrival at one of their registers.
proc clock_leaves {clock corner} {
  set root [[[ord::get_db_block] findBTerm $clock] getNet]
  set leaves {}
  foreach tap [clock_taps $root] {
    set net [$tap getNet]
    set sinks {}
    set only_registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {![is_register [$iterm getInst]]} {
        set only_registers 0
        break
      }
      lappend sinks $iterm
    }
    if {!$only_registers || [llength $sinks] == 0} {
      continue
    }
    set arrival [clock_arrival [get_pins [iterm_name [lindex $sinks 0]]] $corner]
    lappend leaves [list $net $tap [llength $sinks] $arrival]
  }
  return $leaves
}

# Moves one register's clock pin onto the leaf nearest to it whose arrival
# lies within window seconds of the target and which has room under the
# fanout limit of 8. Returns the old and the new net, or {} if none served.
proc move_to_leaf {clock_pin leaves target window reach} {
  set iterm [[sta::sta_to_db_inst [$clock_pin instance]] findITerm [get_property $clock_pin lib_pin_name]]
  set old [$iterm getNet]
  set best ""
  set best_distance $reach
  foreach leaf $leaves {
    lassign $leaf net tap - arrival
    if {$net eq $old || abs($arrival - $target) > $window} {
      continue
    }
    # The loads are counted on the net as it is now, since an earlier move
    # may have added one (R31: two registers moved onto one leaf of seven
    # gave it a fanout of 9).
    set sinks 0
    foreach sink [$net getITerms] {
      if {[$sink getIoType] eq "INPUT"} {
        incr sinks
      }
    }
    if {$sinks >= 8} {
      continue
    }
    set far [distance $iterm $tap]
    if {$far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  if {$best eq ""} {
    return {}
  }
  $iterm disconnect
  $iterm connect $best
  return [list $old $best $best_distance]
}
