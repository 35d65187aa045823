# ============================================================================
# place_detail.tcl    Legalization with design and timing repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
read_sdc $::env(SDC)

# ----------------------------------------------------------- test ports ---
# The functional constraints hold scan_en and test_mode at 0. The flow
# leaves them free, so that port buffering and repair reach their nets (one
# scan_en drives every scan flop) and shift paths are timed and repaired.
# Sign-off's modes hold them by case analysis again. Both ports are timed
# on core_clk, and their paths into the other clocks' registers are left
# out: the ports are static in functional and capture operation, and in
# shift mode every clock is the 40 ns test clock, which sign-off times.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach clock [all_clocks] {
  if {[get_name $clock] ne "core_clk"} {
    set_false_path -from [get_ports {scan_en test_mode}] -to $clock
  }
}

set block [ord::get_db_block]

# ---------------------------------------------------------- SRAM clocks ---
# Every SRAM is to be clocked 0.5 ns ahead of its neighbouring registers.
# Until the tree is built that skew is an ideal latency on the SRAM clock
# pins, so repair sees the read and hold windows the tree will give.
set sram_early 0.5
foreach inst [find_insts RM_IHPSG13_*] {
  foreach pin {A_CLK B_CLK} {
    if {[$inst findITerm $pin] ne "NULL"} {
      set_clock_latency -[format %.3f $sram_early] [get_pins "[$inst getName]/$pin"]
    }
  }
}

# ------------------------------------------------------------ dont use ---
# Delay cells and the drive-1 buffer and inverter are kept out of repair,
# since the kit update bans them.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_buf_1 sg13g2_inv_1}

# --------------------------------------------------------------- repair ---
# Buffers that repair_design drops on long nets over a band must travel to
# the nearest free row, up to the band's width away.
set displacement {1000 1000}
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) 1
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# ------------------------------------------------------------ rebuffer ---
# The fanout trees of repair_design ignore timing. The timing-driven step
# of an incremental global placement strips every buffer and buffers each
# net again for its slack, and keeps the result. Incremental placement
# needs unplaced cells, so the new buffers are unplaced first. The step is
# due at once (100% overflow) and placement stops right after it, at any
# overflow under 90%, since spreading a converged placement again cost
# over 1 ns of setup. repair_design then restores the slew and capacitance
# margins, which the rebuffering does not keep.
foreach inst [$block getInsts] {
  if {![info exists placed([$inst getName])]} {
    $inst setPlacementStatus NONE
  }
}
global_placement -incremental -density 0.62 -pad_left 1 -pad_right 1 -overflow 0.9 \
  -timing_driven -timing_driven_net_reweight_overflow 100 -keep_resize_below_overflow 1
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement -max_displacement $displacement

# --------------------------------------------------------- setup repair ---
# Rebuffering is capped at 5% of the instances, far above the hundred or
# so buffers a repair of the band takes, so that a runaway repair stops.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_buffer_percent 5
detailed_placement -max_displacement $displacement

# ------------------------------------------------------ rebuffer chains ---
# repair_timing can string dozens of rebuffer cells, each driving only the
# next, within a few microns (45 cells and 5 ns on one path of this band).
# Such a run of three or more is cut back to its first cell, which still
# isolates the branch. The cells are removed by name, because
# remove_buffers without names strips every buffer.
array set next {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
    set next([$inst getName]) [[lindex $loads 0] getName]
  }
}
set followers {}
foreach {name load} [array get next] {
  lappend followers $load
}
set chained {}
foreach name [lsort [array names next]] {
  if {$name in $followers} {
    continue
  }
  set run [list $name]
  while {[info exists next([lindex $run end])]} {
    lappend run $next([lindex $run end])
  }
  lassign [[$block findInst [lindex $run 0]] getLocation] x0 y0
  lassign [[$block findInst [lindex $run end]] getLocation] x1 y1
  puts [format "place_detail: rebuffer chain of %d from %s, %.0f um end to end" [llength $run] [lindex $run 0] [dbu_to_um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
  if {[llength $run] >= 3} {
    lappend chained {*}[lrange $run 1 end]
  }
}
set chained [lsort -unique $chained]
puts "place_detail: [llength $chained] rebuffer cells taken out of chains"
if {[llength $chained] > 0} {
  report_worst_slack -max
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -repair_tns 100
  detailed_placement -max_displacement $displacement
}
optimize_mirroring
run_hook placed

# --------------------------------------------------------------- checks ---
global_connect
check_placement -verbose
check_constraints
check_macros
check_supplies 1

# -------------------------------------------------------------- reports ---
estimate_parasitics -placement
report_figures $::env(BUILD_DIR)/place_detail.rpt

write_db $::env(STAGE_OUTPUT)
