# ============================================================================
# flat_timing.tcl    Top and four bands timed flat in OpenSTA
# ============================================================================
#
# usage: MODE=func CORNER=slow TOP_NETLIST=... BAND_NETLIST=... TOP_SPEF=... \
#          BAND_SPEF=... CROSSING_SPEF=... REPORT=... [ESTIMATED=1] sta -no_init -exit scripts/flat_timing.tcl

set root   [file normalize [file dirname [info script]]/..]
set mode   $::env(MODE)
set corner $::env(CORNER)
set estimated [expr {[info exists ::env(ESTIMATED)] && $::env(ESTIMATED)}]

foreach name {TOP_NETLIST BAND_NETLIST TOP_SPEF BAND_SPEF CROSSING_SPEF} {
  if {![file exists $::env($name)]} {
    puts "flat_timing: ERROR $name $::env($name) does not exist"
    exit 1
  }
}

# ------------------------------------------------------------ libraries ---
# The band is read as its netlist, never as its Liberty view, so that its
# paths are timed through.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
array set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign $corner_files($corner) cells memories
read_liberty $platform/$cells.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_$memories.lib
}

# -------------------------------------------------------------- netlist ---
read_verilog $::env(BAND_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design chm_top

set bands {}
foreach instance [get_cells u_band*] {
  lappend bands [get_full_name $instance]
}
if {[lsort $bands] ne {u_band0 u_band1 u_band2 u_band3}} {
  puts "flat_timing: ERROR expected u_band0 to u_band3 at the top, found {$bands}"
  exit 1
}

# ----------------------------------------------------------- parasitics ---
# Each band's SPEF is read under its instance path, then the top's. A net
# that crosses a band's edge is then two networks, and OpenSTA times its
# driver with the one on the driver's own net: a band output lost the
# top's route (0.019 pF for 0.298, R30). The stitched networks of those
# nets (scripts/stitch_spef.py) are read last and replace both halves.
foreach band $bands {
  read_spef -path $band $::env(BAND_SPEF)
}
read_spef $::env(TOP_SPEF)
read_spef $::env(CROSSING_SPEF)

# A driver without parasitics fails the run unless it drives nothing (tie
# cells and SRAM outputs left open).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "flat_timing: ERROR parasitic annotation report not understood"
  exit 1
}
set loaded 0
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially*" $line]} {
    break
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  # A driver on no net (an open tie or SRAM output) gives NULL here.
  set net [lsearch -all -inline -not -exact $net NULL]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
  }
}

# ---------------------------------------------------------- constraints ---
# With the tree built, the SDC's port budgets count from the propagated
# mean arrival at the registers, as in sign-off. Left unset, they counted
# from an ideal clock, and every input read 2.6 ns of false hold miss.
set ::SIGNOFF_MODE $mode
if {!$estimated} {
  set ::clock_tree_built 1
}
read_sdc $root/flow/sdc/chm_top.sdc
if {$estimated} {
  # SRAM clock pins are early by the advance that the placement stages
  # assume ahead of the clock tree.
  set sram_clocks {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin {A_CLK B_CLK} {
      lappend sram_clocks {*}[get_pins -quiet [get_full_name $cell]/$pin]
    }
  }
  set_clock_latency -0.5 $sram_clocks
  set clocks "ideal, [llength $sram_clocks] SRAM clock pins 0.5 ns early"
} else {
  set_propagated_clock [all_clocks]
  set clocks "propagated"
}

# -------------------------------------------------------------- figures ---
set setup_wns [expr {1e9 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
set hold_wns  [expr {1e9 * [sta::worst_slack_cmd min]}]
set hold_tns  [expr {1e9 * [sta::total_negative_slack_cmd min]}]

sta::redirect_file_begin $::env(REPORT)
puts "mode $mode, corner $corner, clocks $clocks, parasitics [expr {$estimated ? {ESTIMATED from placement} : {extracted}}]"
puts "unannotated drivers $unannotated, of them loaded $loaded, partly annotated $partial"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

puts [format "flat_timing: %-8s %-5s %9.3f %9.3f %9.3f %9.3f %7d %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $loaded $clocks]
