# ============================================================================
# timing.tcl    Extraction and timing report of one database
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $::env(PROJECT_ROOT)/flow/tcl/parasitics.tcl
set ::clock_tree_built 1

# The SDC is read once the SPEF is in. Its port budgets count from the
# register nearest the mean clock arrival, and read before the extraction
# that register was chosen on unextracted clock nets: the signed-off top
# then read setup -0.531 ns on obs_tready where sign-off reads +0.046 ns
# (R32), and the band chose other registers than with its SPEF.
extract_corners $corners $::env(SPEF_PREFIX)
read_sdc $::env(SDC)
report_figures $::env(SPEF_PREFIX).rpt

# ------------------------------------------------------------ annotation ---
# Every net whose driver the extraction leaves without parasitics, or with
# a network that misses one of its pins, one a line. A routed net with a
# wire that the extractor reads in two pieces shows here.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
puts $report
set block [ord::get_db_block]
set partial {}
set missing {}
set section ""
foreach line [split $report \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $name - section]} {
    continue
  }
  if {$name eq ""} {
    continue
  }
  # In the partial section a driver line is followed by its loads that the
  # network misses, indented one step more.
  if {$section ne "" && [string match "  *" $line]} {
    lappend missing $name
    continue
  }
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash > 0 && $inst ne "NULL"} {
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  } elseif {[$block findBTerm $name] ne "NULL"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    error "annotation report line not understood: $line"
  }
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend partial [$net getName]
  }
}
set file [open $::env(SPEF_PREFIX)_partial.txt w]
foreach name [lsort -unique $partial] {
  puts $file $name
}
close $file
set file [open $::env(SPEF_PREFIX)_missing.txt w]
foreach name [lsort -unique $missing] {
  puts $file $name
}
close $file
puts "annotation: [llength [lsort -unique $partial]] loaded nets without a whole extracted network"

# -------------------------------------------------------------- port paths ---
# Worst setup slack at slow and hold slack at fast from each group of input
# ports and to each group of output ports, grouped by the name's first
# word. Scan and mode ports are left out, since the functional mode holds
# them.
proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set groups {}
foreach {direction ports} [list in [all_inputs -no_clocks] out [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {[string match scan_* $name] || $name eq "test_mode"} {
      continue
    }
    dict lappend groups "[lindex [split $name _] 0]_* $direction" $name
  }
}

# At the top the band pins are grouped in the same way, each group's paths
# taken through the pins of all four bands.
if {$level eq "chm_top"} {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == chm_band"]] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {[string match scan_* $name] || [string match *_clk $name] || $name eq "test_mode" || $direction ni {input output}} {
      continue
    }
    dict lappend groups "band [lindex [split $name _] 0]_* [expr {$direction eq "input" ? "in" : "out"}]" [get_full_name $pin]
  }
}

set file [open $::env(SPEF_PREFIX)_ports.rpt w]
puts $file [format "%-18s %6s %12s %12s" group pins "setup slow" "hold fast"]
dict for {group names} $groups {
  if {[string match "band *" $group]} {
    set ports [get_pins $names]
    set side -through
  } elseif {[string match "* in" $group]} {
    set ports [get_ports $names]
    set side -from
  } else {
    set ports [get_ports $names]
    set side -to
  }
  set setup [worst_slack [find_timing_paths $side $ports -path_delay max -corner slow -group_path_count 1]]
  set hold  [worst_slack [find_timing_paths $side $ports -path_delay min -corner fast -group_path_count 1]]
  if {$setup eq ""} {
    error "port group $group has no timed setup path"
  }
  set setup [format %12.3f $setup]
  # The functional mode declares hold false from the reset ports, whose
  # release is synchronized inside the level, so a group of reset ports
  # alone has recovery paths but no hold path. Any other group without one
  # stops the report.
  if {$hold ne ""} {
    set hold [format %12.3f $hold]
  } elseif {$side eq "-from" && [llength [lsearch -all -not -glob $names *_rst_n]] == 0} {
    set hold "false path"
  } else {
    error "port group $group has no timed hold path"
  }
  puts $file [format "%-18s %6d %12s %12s" $group [llength $names] $setup $hold]
}
close $file
puts [exec cat $::env(SPEF_PREFIX)_ports.rpt]

# --------------------------------------------------- slew and capacitance ---
set file [open $::env(SPEF_PREFIX)_electrical.rpt w]
puts $file [format "%-22s %9s %12s %12s" check violators "worst slack" "its limit"]
puts $file [format "%-22s %9d %12.4f %12.4f" "max slew (ns)" [sta::max_slew_violation_count] [sta::max_slew_check_slack] [sta::max_slew_check_limit]]
puts $file [format "%-22s %9d %12.4f %12.4f" "max capacitance (pF)" [sta::max_capacitance_violation_count] [sta::max_capacitance_check_slack] [sta::max_capacitance_check_limit]]
close $file
puts [exec cat $::env(SPEF_PREFIX)_electrical.rpt]

sta::redirect_file_begin $::env(SPEF_PREFIX)_violators.rpt
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
