# ============================================================================
# sram_inputs.tcl    A buffer beside each SRAM input near its slew limit
# ============================================================================
#
# The code store's address, data and enable inputs are driven across its
# channel, and on the top's routed ECO their slews read up to 1.27 ns
# against the SRAMs' 0.5952 ns, several behind sg13g2_buf_16 drivers: the
# wire's own resistance, not the driver, sets that slew, so a larger
# driver, or a buffer beside the driver, does not cure it. Each such pin
# gets a buffer of its own just outside the SRAM's edge in the channel's
# rows, which takes the long wire at its input, whose slew limit is the
# library's, and drives only a short stub to the pin. Needs sram_clock.tcl
# (iterm_xy), sram_outputs.tcl (sram_channel_row) and util.tcl.

# The SRAM input pins among the names, in the order given.
proc sram_input_pins {names} {
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $name
    }
  }
  return $pins
}

proc buffer_sram_inputs {prefix names} {
  set index 0
  foreach name $names {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    set box [$inst getBBox]
    lassign [iterm_xy $iterm] x y
    set up [expr {abs($y - [dbu_to_um [$box yMax]]) < abs($y - [dbu_to_um [$box yMin]])}]
    set y [sram_channel_row $x $y $up]
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -net $net -load_pins $pin -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name ${prefix}_sram_in_$index -net_name ${prefix}_sram_in_net_$index
    puts [format "sram inputs: %s on %s buffered beside the pin at (%.1f, %.1f)" $name $net $x $y]
    incr index
  }
  puts "sram inputs: $index SRAM inputs near their slew limit buffered beside their pins"
  return $index
}
