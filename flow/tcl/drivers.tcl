# ============================================================================
# drivers.tcl    Drivers over or near a slew or capacitance limit, sized up
# ============================================================================
#
# The design repair judges each net by its Steiner estimate, so a driver
# whose routed wire detours past the SRAMs or to a band pin keeps the
# extracted load that breaks its limit: on the top's first ECO tries, six
# slew and seven capacitance violations were left after a second design
# repair, all on two-pin or short nets driven by drive-1 and drive-2 cells
# (a buf_2 at 0.65 pF against 0.60 into a band pin, an o21ai_1 at 2.73 ns
# of slew into a register 330 um away). Each driver left over a limit,
# or driving a load pin left over one, is therefore sized up to the next
# drive of its function, or, where the kit has none, given a buf_8 beside
# it that drives its wire.
#
# Sign-off reads the kit's nominal extraction rules at the slow corner with
# every capacitance times 1.12, and the flow's extraction is nominal. So
# a net at 90% of its limit in the flow can break it in sign-off: R34's top
# passed every capacitance check in the flow and failed sign-off on an
# inv_1 at 301.4 fF against 300 (264 fF nominal). near_limit_pins finds
# every driver above a share of its own limit, and every load pin above
# that share of its slew limit, for strengthen_drivers to act on.
#
# strengthen_drivers returns the number of drivers sized up and buffered;
# the caller repairs setup and hold behind them. Needs util.tcl and
# load.tcl's platform and corner_files.

# Each cell's capacitance limit at slow, from its Liberty (the output pins
# of a cell share one value), and the library's default slew limit.
proc liberty_limits {} {
  global platform corner_files
  set path $platform/lib/[lindex $corner_files(slow) 0].lib
  set file [open $path]
  set capacitance {}
  set slew ""
  set cell ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line - cell]} {
      continue
    }
    if {$slew eq "" && [regexp {default_max_transition\s*:\s*([0-9.]+)} $line - value]} {
      set slew $value
    }
    if {$cell ne "" && ![dict exists $capacitance $cell] && [regexp {max_capacitance\s*:\s*([0-9.]+)} $line - value]} {
      dict set capacitance $cell $value
    }
  }
  close $file
  if {[dict size $capacitance] == 0 || $slew eq ""} {
    error "drivers: no capacitance or slew limits read from $path"
  }
  return [list $capacitance $slew]
}

# The violators of one check under a design-wide limit, as name and value.
proc violators_under {check limit} {
  set_$check $limit [current_design]
  sta::redirect_string_begin
  report_check_types -[string map {max_transition max_slew} $check] -violators
  set report [sta::redirect_string_end]
  set_$check 100 [current_design]
  set found {}
  foreach {- name value} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $report] {
    lappend found $name $value
  }
  return $found
}

# Pins above share of their own limit: drivers by their cell's capacitance
# limit, and load pins by their slew limit, which is 0.5952 ns on the
# SRAMs' inputs (their delay selects, tied off, allow 1 ns) and the
# library's default on the cells. The band's view sets a slew limit on a
# few of its pins only, so a band pin counts only when it breaks it, as
# does any pin that breaks its own limit.
proc near_limit_pins {share} {
  lassign [liberty_limits] limits default_slew
  set pins {}
  set lowest [tcl::mathfunc::min {*}[dict values $limits]]
  foreach {name value} [violators_under max_capacitance [expr {$share * $lowest}]] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $limits $cell] && $value > $share * [dict get $limits $cell]} {
      lappend pins $name
    }
  }
  foreach {name value} [violators_under max_transition [expr {$share * 0.5952}]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
      if {[get_property $pin direction] eq "input" && ![string match *_DLY [get_property $pin lib_pin_name]]} {
        lappend pins $name
      }
    } elseif {[dict exists $limits $cell] && $value > $share * $default_slew} {
      lappend pins $name
    }
  }
  foreach check {max_capacitance max_transition} {
    foreach {name value} [violators_under $check 100] {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# The next drive of a cell's function that the session may use.
proc next_drive {master avoided} {
  if {![regexp {^(.*)_(\d+)$} $master - base drive]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger <= $drive} {
      continue
    }
    set name ${base}_$larger
    if {[[ord::get_db] findMaster $name] ne "NULL" && $name ni $avoided} {
      return $name
    }
  }
  return ""
}

# The pins are driver or load pins; each one's net driver is sized up.
# Drivers of clock nets and macro outputs are left alone.
proc strengthen_drivers {prefix avoided names} {
  puts "drivers: [llength $names] pins over or near their limits"
  set drivers {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "drivers: $name is no pin"
    }
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      error "drivers: the net of $name has no driving pin"
    }
    set cell [get_cells -of_objects $driver]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "chm_band"} {
      puts "drivers: $name is driven by a macro, left to the repair"
      continue
    }
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "drivers: $name is on a clock net, left to the tree"
      continue
    }
    dict set drivers [get_full_name $driver] [get_full_name $net]
  }
  set resized 0
  set buffered 0
  dict for {driver net} $drivers {
    set inst [sta::sta_to_db_inst [[get_pins $driver] instance]]
    set master [[$inst getMaster] getName]
    set larger [next_drive $master $avoided]
    if {$larger ne ""} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
      puts "drivers: $driver sized up from $master to $larger"
      incr resized
    } else {
      lassign [$inst getLocation] x y
      insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list [dbu_to_um $x] [dbu_to_um $y]] \
        -buffer_name ${prefix}_drive_$buffered -net_name ${prefix}_drive_net_$buffered
      puts "drivers: $driver ($master) given a buf_8 beside it on $net"
      incr buffered
    }
  }
  return [list $resized $buffered]
}
