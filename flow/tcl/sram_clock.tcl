# ============================================================================
# sram_clock.tcl    SRAM clock pins, their neighbours and early taps
# ============================================================================

set sram_clock_names {A_CLK B_CLK}

proc sram_clock_iterms {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $::sram_clock_names {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------ neighbours ---
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential]}]
}

proc repeater_iterm {inst io} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq $io} {
      return $iterm
    }
  }
  return NULL
}

# Registers that drive the net, or that it drives, through buffers only.
proc registers_behind {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return [list $inst]
  }
  if {[is_repeater $inst]} {
    set input [repeater_iterm $inst INPUT]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [registers_behind [$input getNet]]
    }
  }
  return {}
}

proc registers_ahead {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      set output [repeater_iterm $inst OUTPUT]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[registers_ahead [$output getNet]]
      }
    }
  }
  return $found
}

# Registers beside one SRAM port: those that its data, address and control
# pins reach through buffers. Port A pins start with A_, port B pins with B_.
proc sram_neighbours {clock_iterm} {
  set inst [$clock_iterm getInst]
  set port [string index [[$clock_iterm getMTerm] getName] 0]
  set found {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {![string match ${port}_* $name] || [string match *CLK* $name] || [string match *BIST* $name] || [string match *DLY* $name]} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend found {*}[registers_ahead $net]
    } else {
      lappend found {*}[registers_behind $net]
    }
  }
  return [lsort -unique $found]
}

proc register_clock_pins {insts} {
  set pins {}
  foreach inst $insts {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# ------------------------------------------------------------- arrivals ---
# Midway between early and late arrival of the rising clock edge, in
# seconds, as signoff measures it (the SDC loads ::clock_arrival).
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [dict get $corners $corner]
    }
  }
  error "no propagated clock arrival at [get_full_name $pin] ($corner)"
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# ----------------------------------------------------------------- taps ---
# Outputs of the buffers in a clock's tree, from its root net down through
# buffers only, so that no tap lies behind a clock gate or an inverter.
proc clock_taps {net} {
  set taps {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![is_repeater [$iterm getInst]]} {
        continue
      }
      set output [repeater_iterm [$iterm getInst] OUTPUT]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend taps $output
        lappend queue [$output getNet]
      }
    }
  }
  return $taps
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {from to} {
  lassign [iterm_xy $from] x0 y0
  lassign [iterm_xy $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# ---------------------------------------------------------------- mouths ---
# Where SRAMs are stacked with their pins on facing edges, a wire reaches a
# clock pin only along the channel in front of it, from the macro's left or
# right side: no vertical layer of the clock crosses a macro. The mouth is
# the point just outside the nearer side, level with the channel, and the
# route from a tap runs there first. Returns the mouth's x and y and the
# length of that route, in um.
proc sram_mouth {iterm tap} {
  set box [[$iterm getInst] getBBox]
  lassign [iterm_xy $iterm] px py
  lassign [iterm_xy $tap] tx ty
  set left   [expr {[dbu_to_um [$box xMin]] - 5.0}]
  set right  [expr {[dbu_to_um [$box xMax]] + 5.0}]
  set bottom [dbu_to_um [$box yMin]]
  set top    [dbu_to_um [$box yMax]]
  set my [expr {abs($py - $bottom) < abs($py - $top) ? $bottom - 5.0 : $top + 5.0}]
  set via_left  [expr {($px - $left) + abs($left - $tx) + abs($my - $ty)}]
  set via_right [expr {($right - $px) + abs($right - $tx) + abs($my - $ty)}]
  if {$via_left <= $via_right} {
    return [list $left $my $via_left]
  }
  return [list $right $my $via_right]
}
