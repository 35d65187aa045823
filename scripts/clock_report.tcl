# ============================================================================
# clock_report.tcl    Insertion delay, port skew, SRAM advance, band balance
# ============================================================================
#
# usage: LEVEL=chm_band DB=build/chm_band/cts.odb openroad -no_init -exit scripts/clock_report.tcl
# Fails on a clock without a tree, on an SRAM advance outside 0.45 to 1.2 ns
# at slow (Malinau-CHM Specification, Section 5.2), and on a clock budget of
# Section 8 missed at slow: the band's insertion delay over 1.75 ns, the
# top's core_clk mean over 3.2 ns, a band clock pin more than 0.1 ns out of
# balance. The top needs BAND_VIEWS.

set root [file normalize [file dirname [info script]]/..]
set ::env(PROJECT_ROOT) $root
set ::env(STAGE_INPUT) [file normalize $::env(DB)]
set ::env(BUILD_DIR) $root/build/$::env(LEVEL)
source $root/flow/tcl/load.tcl
source $root/flow/tcl/util.tcl
source $root/flow/tcl/sram_clock.tcl
source $root/flow/tcl/parasitics.tcl

set least_advance 0.45e-9
set most_advance  1.2e-9
set most_insertion 1.75e-9
set most_top_mean  3.2e-9

set ::clock_tree_built 1
read_sdc $root/flow/sdc/$level.sdc
if {[is_routed]} {
  file mkdir $root/build/$level/clock_report
  extract_corners $corners $root/build/$level/clock_report/parasitics
} else {
  estimate_parasitics -placement
}

proc ns {seconds} {
  return [format %.3f [expr {1e9 * $seconds}]]
}

# ------------------------------------------------------------ registers ---
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [$block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
  set taps [clock_taps [$port getNet]]
  if {[llength $taps] < 2} {
    error "$name has no clock tree ([llength $taps] buffers below its port)"
  }
  set pins {}
  foreach pin [sta::all_registers -clock_pins -clock $clock] {
    if {[get_property [$pin instance] ref_name] ni $macros} {
      lappend pins $pin
    }
  }
  dict set clocks $name $pins
}

# Registers on the functional ports' paths, through the port buffers. The
# test and reset ports reach every register and are left out.
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $clocks $name]} {
    continue
  }
  if {[string match *rst_n $name] || [string match scan_* $name] || $name eq "test_mode"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend port_registers {*}[registers_ahead $net]
  } else {
    lappend port_registers {*}[registers_behind $net]
  }
}
set port_pins [register_clock_pins [lsort -unique $port_registers]]

# ------------------------------------------------------------ insertion ---
set failed 0
puts ""
puts [format "%-10s %-6s %10s %10s %10s %8s %12s %12s" clock corner "mean (ns)" "min (ns)" "max (ns)" "ports" "port spread" "from mean"]
foreach corner $corners {
  dict for {name pins} $clocks {
    set times {}
    foreach pin $pins {
      lappend times [clock_arrival $pin $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set port_times {}
    foreach pin $port_pins {
      if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $name] >= 0} {
        lappend port_times [clock_arrival $pin $corner]
      }
    }
    set spread 0.0
    set away 0.0
    if {[llength $port_times] > 0} {
      set spread [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]
      foreach time $port_times {
        set away [expr {max($away, abs($time - $mean))}]
      }
    }
    set most {}
    if {$level eq "chm_band"} {
      set most $most_insertion
    } elseif {$name eq "core_clk"} {
      set most $most_top_mean
    }
    set mark ""
    if {$corner eq "slow" && $most ne "" && $mean > $most} {
      set mark "  over [ns $most]"
      set failed 1
    }
    puts [format "%-10s %-6s %10s %10s %10s %8d %12s %12s%s" $name $corner [ns $mean] \
      [ns [tcl::mathfunc::min {*}$times]] [ns [tcl::mathfunc::max {*}$times]] [llength $port_times] [ns $spread] [ns $away] $mark]
  }
}

# ----------------------------------------------------------------- SRAMs ---
puts ""
puts [format "%-34s %-6s %12s %10s %13s %8s" "SRAM clock pin" corner "beside (ns)" "pin (ns)" "advance (ns)" registers]
foreach corner $corners {
  foreach iterm [sram_clock_iterms] {
    if {[$iterm getNet] eq "NULL"} {
      puts "[iterm_name $iterm] is not connected"
      set failed 1
      continue
    }
    set neighbours [register_clock_pins [sram_neighbours $iterm]]
    if {[llength $neighbours] == 0} {
      puts "[iterm_name $iterm] has no register beside it"
      set failed 1
      continue
    }
    set beside [mean_arrival $neighbours $corner]
    set pin [clock_arrival [get_pins [iterm_name $iterm]] $corner]
    set advance [expr {$beside - $pin}]
    set mark ""
    if {$corner eq "slow" && $advance < $least_advance} {
      set mark "  under [ns $least_advance]"
      set failed 1
    } elseif {$corner eq "slow" && $advance > $most_advance} {
      set mark "  over [ns $most_advance]"
      set failed 1
    }
    puts [format "%-34s %-6s %12s %10s %13s %8d%s" [iterm_name $iterm] $corner [ns $beside] [ns $pin] [ns $advance] [llength $neighbours] $mark]
  }
}
puts ""

# ----------------------------------------------------------- band pins ---
# At the top, each band clock pin leads the top's mean arrival by the
# band's own insertion delay, so that both levels' registers see one edge.
set band_failed 0
if {$level eq "chm_top"} {
  source $root/flow/tcl/band_macros.tcl
  puts [format "%-22s %-6s %10s %15s %10s %12s" "band clock pin" corner "pin (ns)" "insertion (ns)" "top (ns)" "balance (ns)"]
  foreach corner $corners {
    foreach inst [band_insts] {
      foreach name $band_clock_names {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] eq "NULL"} {
          puts "[iterm_name $iterm] is not connected"
          set band_failed 1
          continue
        }
        set pin [clock_arrival [get_pins [iterm_name $iterm]] $corner]
        set insertion [band_insertion $name $corner]
        set mean [top_mean $name $corner]
        set balance [expr {$pin + $insertion - $mean}]
        set mark ""
        if {$corner eq "slow" && abs($balance) > $band_balance_limit} {
          set mark "  over [ns $band_balance_limit]"
          set band_failed 1
        }
        if {$corner eq "slow" && $insertion > $most_insertion} {
          append mark "  insertion over [ns $most_insertion]"
          set band_failed 1
        }
        puts [format "%-22s %-6s %10s %15s %10s %12s%s" [iterm_name $iterm] $corner [ns $pin] [ns $insertion] [ns $mean] [format %+.3f [expr {1e9 * $balance}]] $mark]
      }
    }
  }
  puts ""
}

if {$failed} {
  error "clock report: SRAM clock advance or clock latency not met"
}
if {$band_failed} {
  error "clock report: band clock balance or insertion not met"
}
if {$level eq "chm_top"} {
  puts "clock report: every clock has a tree, every SRAM its advance and every band pin its balance"
} else {
  puts "clock report: every clock has a tree and every SRAM its advance"
}
