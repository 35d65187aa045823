# ============================================================================
# scan_chains.tcl    Chain table and shift netlist for the flush
# ============================================================================
#
# usage: LEVEL=chm_band DB=build/chm_band/place_detail.odb OUT=build/scan_flush/chm_band \
#          openroad -no_init -exit scripts/scan_chains.tcl

set root  [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set out   $::env(OUT)

if {![file exists $::env(DB)]} {
  error "scan_chains: $::env(DB) does not exist"
}
set ::env(PROJECT_ROOT) $root
set ::env(BUILD_DIR)    $root/build/$level
set ::env(STAGE_INPUT)  $::env(DB)
if {![info exists ::env(BAND_VIEWS)]} {
  set ::env(BAND_VIEWS) $root/build/chm_band/views
}
source $root/flow/tcl/load.tcl
source $root/flow/tcl/util.tcl
source $root/flow/tcl/chains.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------- shift mode ---
# The pins that the shift mode holds by case analysis are held so in the
# testbench. A shift mode that leaves either pin free is an error.
set ::env(SIGNOFF_MODE) shift
read_sdc $root/flow/sdc/$level.sdc
set held {}
foreach port {test_mode scan_en} {
  set value [sta::pin_case_logic_value [sta::find_pin $port]]
  if {$value ni {0 1}} {
    error "scan_chains: the shift mode holds no value on $port"
  }
  lappend held $port $value
}

# ---------------------------------------------------------------- trace ---
# A chain runs from scan_in through SCD and Q, across buffers and
# inverters, to scan_out. At the top it may pass through a band's own
# scan_in and scan_out pins.
proc follow {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst 0]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      lappend found [list block $inst $bit]
    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]] && $pin eq "A"} {
      foreach output {X Y} {
        set next [$inst findITerm $output]
        if {$next ne "NULL" && [$next getNet] ne "NULL"} {
          lappend found {*}[follow [$next getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      foreach output {X Y} {
        set next [$inst findITerm $output]
        if {$next ne "NULL" && [reaches_port [$next getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Chains of a band by its clock pin, from the flow's own chain plan.
set band_clock {}
foreach key [array names chain_ports chm_band,*] {
  foreach bit $chain_ports($key) {
    dict set band_clock $bit [lindex [split $key ,] 1]
  }
}
set clock_index {core_clk 0 smp_clk 1 apb_clk 2}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set table [open $out/chains.txt w]
set faults {}
set chained 0
set longest 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set clocks {}
  set blocks {}
  set visited {}
  set port "scan_out\[$bit\]"
  while {$net ne "NULL"} {
    set loads [follow $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      lappend faults "chain $bit forks"
      break
    }
    lassign [lindex $loads 0] kind inst pin
    if {$inst in $visited && $kind eq "flop"} {
      lappend faults "chain $bit loops"
      break
    }
    lappend visited $inst
    if {$kind eq "flop"} {
      incr flops
      set clock [clock_source [$inst findITerm CLK]]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set net [[$inst findITerm Q] getNet]
    } else {
      set clock [clock_source [$inst findITerm [dict get $band_clock $pin]]]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      lappend blocks "[$inst getName]/scan_in\[$pin\]"
      # Band b takes the top's bits 16b to 16b+15 in order.
      if {![regexp {^u_band(\d+)$} [$inst getName] -> band] || $bit != 16 * $band + $pin} {
        lappend faults "chain $bit passes [$inst getName] chain $pin"
      }
      set net [[$inst findITerm "scan_out\[$pin\]"] getNet]
    }
  }
  incr chained $flops
  set longest [expr {max($longest, $flops)}]
  if {$flops == 0 && [llength $blocks] == 0} {
    lappend faults "chain $bit is empty"
  } elseif {![reaches_port $net $port]} {
    lappend faults "chain $bit does not reach $port"
  }
  if {[llength $clocks] != 1 || ![dict exists $clock_index [lindex $clocks 0]]} {
    lappend faults "chain $bit is clocked from {$clocks}"
    set domain -1
  } else {
    set domain [dict get $clock_index [lindex $clocks 0]]
  }
  puts $table [format "%d %d %d %d %s" $bit $domain $flops [llength $blocks] [join $blocks ,]]
}
close $table
if {$chained != $scan_flops} {
  lappend faults "[expr {$scan_flops - $chained}] of $scan_flops scan flops are in no chain"
}

set file [open $out/held.txt w]
puts $file $held
close $file
puts [format "scan_chains: %d scan flops, %d chained, longest chain %d, shift mode holds %s" \
  $scan_flops $chained $longest $held]
foreach fault $faults {
  puts "scan_chains: FAULT $fault"
}

# --------------------------------------------------------------- defect ---
# DEFECT=BIT takes the middle flop of chain BIT out of the netlist's chain
# (its successor's SCD is fed from its predecessor), after the table above
# has been written from the database as it is. The flush must then fail.
if {[info exists ::env(DEFECT)] && $::env(DEFECT) ne ""} {
  set net [[$block findBTerm "scan_in\[$::env(DEFECT)\]"] getNet]
  set members {}
  while {1} {
    set loads [follow $net]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} {
      break
    }
    set inst [lindex $loads 0 1]
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {[llength $members] < 3} {
    error "scan_chains: chain $::env(DEFECT) is too short for the defect"
  }
  set middle [expr {[llength $members] / 2}]
  set before [[[lindex $members [expr {$middle - 1}]] findITerm Q] getNet]
  set after [[lindex $members [expr {$middle + 1}]] findITerm SCD]
  $after disconnect
  $after connect $before
  puts "scan_chains: DEFECT [[lindex $members $middle] getName] bypassed in chain $::env(DEFECT)"
}

write_verilog $out/netlist.v
if {[llength $faults] > 0} {
  exit 1
}
