# ============================================================================
# parasitics.tcl    Extraction of the routed layout for each corner
# ============================================================================

# One extraction with the kit's rules, then capacitance scaled as signoff
# does for IHP: +12% at slow, -12% at fast. Each corner's SPEF is written
# beside the prefix given and read back for that corner.
array set capacitance_spread {slow 1.12 typ 1.00 fast 0.88}

proc extract_corners {corners prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  set file [open $prefix.spef]
  set text [read $file]
  close $file
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "$prefix.spef has no *C_UNIT 1 PF line to scale"
  }
  foreach corner $corners {
    set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $::capacitance_spread($corner) PF"] $text]
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  file delete $prefix.spef
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
