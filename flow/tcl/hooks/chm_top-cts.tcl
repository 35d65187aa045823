# ============================================================================
# chm_top-cts.tcl    Top's own steps in the clock tree stage
# ============================================================================

# ----------------------------------------------------------- stray sinks ---
# The tree builder hangs a few registers straight on a branch net, up to
# 1.16 mm from its buffer, whose clock pins then saw up to 450 ps of slew
# at typical against 150 ps (R27). Each register more than 300 um from the
# driver of its clock net gets a buffer of its own beside it.
proc hook_tree {} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster sg13g2_buf_4]
  set strays {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] ne "INPUT" || [$master getType] ne "CORE" || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        continue
      }
      if {[distance $driver $iterm] > 300} {
        lappend strays $iterm
      }
    }
  }

  set index 0
  foreach iterm $strays {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $cell clkbuf_stray_$index]
    set stray_net [odb::dbNet_create $block clknet_stray_$index]
    $stray_net setSigType CLOCK
    [repeater_iterm $buffer INPUT] connect $net
    [repeater_iterm $buffer OUTPUT] connect $stray_net
    $iterm connect $stray_net
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "stray clock sinks: $index buffered"
  estimate_parasitics -placement
}
