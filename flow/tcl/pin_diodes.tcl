# ============================================================================
# pin_diodes.tcl    A diode beside each macro input pin at the top
# ============================================================================
#
# Neither the band's abstract nor the SRAMs' LEFs give their input pins an
# antenna gate area, so check_antennas and repair_antennas at the top see
# no gate on a net that ends at such a pin. In the GDS the rule measures
# the gates inside the macro against the top's wire, and a driver or diode
# protects only the metal that joins it. So every band input and every
# SRAM input gets an sg13g2_antennanp of its own just outside the macro's
# edge beside the pin, in the first rows outside its hard blockages, where
# the router joins it to the pin on the lowest layers.
#
# Each repair round that routes the macro nets again calls add_pin_diodes
# once more: a pin whose net has no diode near that point, because a new
# buffer took the diode onto another net, gets a new one. The caller
# legalizes, connects the supplies and routes the new diodes' nets.
# Needs util.tcl.

set pin_diode_master sg13g2_antennanp
# A diode within this distance of a pin's point counts as its own (um,
# Manhattan). Legalization spreads the diodes of a dense pin row by up to
# 16 um (a trial on the band's SRAMs).
set pin_diode_reach 25.0

# The input pins of the bands and SRAMs that a signal net drives. Clock
# pins are left out: the clock tree drives them from a buffer beside the
# pin (band_macros.tcl, sram_clock.tcl).
proc macro_input_pins {} {
  set pins {}
  foreach inst [sort_by_name [[ord::get_db_block] getInsts]] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] ne "chm_band" && ![string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {core_clk smp_clk A_CLK B_CLK}} {
        continue
      }
      lappend pins $iterm
    }
  }
  return $pins
}

# The centre of a macro pin's shape, in um.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A point moved out of BOX by STEP past its side in direction DX, DY.
proc step_past {px py dx dy box step} {
  switch -- "$dx,$dy" {
    -1,0 { set px [expr {[$box xMin] - $step}] }
    1,0  { set px [expr {[$box xMax] + $step}] }
    0,-1 { set py [expr {[$box yMin] - $step}] }
    0,1  { set py [expr {[$box yMax] + $step}] }
  }
  return [list $px $py]
}

# The point beside a macro pin: straight out through the macro's nearest
# edge, past every hard placement blockage there (an SRAM's halo), 1.5 um
# into the rows.
proc pin_diode_point {iterm} {
  set block [ord::get_db_block]
  lassign [pin_center $iterm] x y
  set box [[$iterm getInst] getBBox]
  set edges [list \
    [expr {abs($x - [dbu_to_um [$box xMin]])}] -1 0 \
    [expr {abs($x - [dbu_to_um [$box xMax]])}]  1 0 \
    [expr {abs($y - [dbu_to_um [$box yMin]])}]  0 -1 \
    [expr {abs($y - [dbu_to_um [$box yMax]])}]  0  1]
  set nearest [lindex [lsort -real -index 0 [lmap {gap dx dy} $edges {list $gap $dx $dy}]] 0]
  lassign $nearest - dx dy
  set step [um_to_dbu 1.5]
  lassign [step_past [um_to_dbu $x] [um_to_dbu $y] $dx $dy $box $step] px py
  set moved 1
  while {$moved} {
    set moved 0
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {[$blockage isSoft] || $px < [$b xMin] || $px > [$b xMax] || $py < [$b yMin] || $py > [$b yMax]} {
        continue
      }
      lassign [step_past $px $py $dx $dy $b $step] px py
      set moved 1
    }
  }
  return [list [dbu_to_um $px] [dbu_to_um $py]]
}

proc pin_has_diode {iterm point} {
  lassign $point x y
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne $::pin_diode_master} {
      continue
    }
    lassign [$inst getLocation] ix iy
    if {abs([dbu_to_um $ix] - $x) + abs([dbu_to_um $iy] - $y) <= $::pin_diode_reach} {
      return 1
    }
  }
  return 0
}

# Adds the missing diodes, named PREFIX_pin_diode_N, and returns the new
# instances. Fails if a pin cannot be given one.
proc add_pin_diodes {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::pin_diode_master]
  if {$master eq "NULL"} {
    error "pin diodes: no master $::pin_diode_master"
  }
  set pins [macro_input_pins]
  if {[llength $pins] == 0} {
    error "pin diodes: no band or SRAM input pin found"
  }
  set added {}
  set kept 0
  foreach iterm $pins {
    set point [pin_diode_point $iterm]
    if {[pin_has_diode $iterm $point]} {
      incr kept
      continue
    }
    set name ${prefix}_pin_diode_[llength $added]
    if {[$block findInst $name] ne "NULL"} {
      error "pin diodes: $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect [$iterm getNet]
    lassign $point x y
    $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
  puts "pin diodes: [llength $pins] band and SRAM input pins, $kept with a diode beside them, [llength $added] diodes added"
  return $added
}
