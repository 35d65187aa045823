# ============================================================================
# sram_outputs.tcl    A buffer beside each SRAM output near its load limit
# ============================================================================
#
# The code store's banks face each other across their channel, and each
# output runs along the bank's edge to a buffer at the channel's mouth,
# up to 390 um away. Each routed round routes those nets again, and the
# wire to the mouth then lands anywhere near the SRAMs' 64 fF limit: the
# bank 2 output A_DOUT[17] read 63.4 fF in R32's sign-off and 68.35 fF in
# R33's, and the kit update's 10% more capacitance put three outputs over
# it on R32's top. repair_design leaves such a net, whose driver is a
# macro pin, as it is. So every SRAM output whose load is above the given
# share of its limit gets a buffer beside the pin, just outside the SRAM's
# edge in the channel's rows, which then drives the old net, and the SRAM
# sees only a short stub. Needs sram_clock.tcl (iterm_xy) and util.tcl.

# The first point above (up) or below the pin that lies outside every hard
# placement blockage, the SRAM's own halo included, 2 um into the rows.
proc sram_channel_row {x y up} {
  set block [ord::get_db_block]
  set px [um_to_dbu $x]
  set py [um_to_dbu [expr {$up ? $y + 1.0 : $y - 1.0}]]
  set moved 1
  while {$moved} {
    set moved 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        continue
      }
      set box [$blockage getBBox]
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        set py [expr {$up ? [$box yMax] + [um_to_dbu 2.0] : [$box yMin] - [um_to_dbu 2.0]}]
        set moved 1
      }
    }
  }
  return [dbu_to_um $py]
}

proc buffer_sram_outputs {prefix share} {
  set block [ord::get_db_block]
  set_max_capacitance [expr {$share * 0.064}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  set_max_capacitance 100 [current_design]
  set pins {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line - name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $name
    }
  }
  set index 0
  foreach name $pins {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    set box [$inst getBBox]
    lassign [iterm_xy $iterm] x y
    set up [expr {abs($y - [dbu_to_um [$box yMax]]) < abs($y - [dbu_to_um [$box yMin]])}]
    set y [sram_channel_row $x $y $up]
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name ${prefix}_sram_out_$index -net_name ${prefix}_sram_out_net_$index
    puts [format "sram outputs: %s on %s buffered beside the pin at (%.1f, %.1f)" $name $net $x $y]
    incr index
  }
  puts "sram outputs: $index SRAM outputs above [expr {round(100 * $share)}]% of 64 fF buffered beside their pins"
  return $index
}
