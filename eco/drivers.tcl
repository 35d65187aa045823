# ============================================================================
# drivers.tcl    ECO cell choice: the banned cells, and drivers sized up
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
# strengthen_drivers returns the number of drivers sized up and buffered;
# the caller repairs setup and hold behind them. Needs util.tcl.

# The updated Liberty marks the banned cells dont_use, and they are named
# again, with the cells that the flow never uses, so that no repair can
# pick one from another view. Returns the list.
proc eco_dont_use {} {
  set file [open $::env(ECO_KIT)/dont_use.txt]
  set banned [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] {}]
  close $file
  set avoided [concat {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} $banned]
  set_dont_use $avoided
  return $avoided
}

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
proc strengthen_drivers {prefix avoided} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  puts $report
  set drivers {}
  foreach {- name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco: violator $name is no pin"
    }
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      error "eco: the net of $name has no driving pin"
    }
    set cell [get_cells -of_objects $driver]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "chm_band"} {
      puts "eco: $name is driven by a macro, left to the repair"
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
      puts "eco: $driver sized up from $master to $larger"
      incr resized
    } else {
      lassign [$inst getLocation] x y
      insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list [dbu_to_um $x] [dbu_to_um $y]] \
        -buffer_name ${prefix}_drive_$buffered -net_name ${prefix}_drive_net_$buffered
      puts "eco: $driver ($master) given a buf_8 beside it on $net"
      incr buffered
    }
  }
  return [list $resized $buffered]
}
