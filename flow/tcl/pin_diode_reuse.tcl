# ============================================================================
# pin_diode_reuse.tcl    A pin's own diode back onto the pin's net
# ============================================================================
#
# A repair that puts a buffer in front of a band or SRAM input (a hold
# buffer, or a buffer at an SRAM channel's mouth) leaves the pin's diode on
# the buffer's input net, right beside the pin, and the pin itself on a new
# net without a diode. add_pin_diodes (pin_diodes.tcl) would put a new
# diode at the same point, where the old one stands, so legalization has to
# move it: after R44's first three routed rounds, route_fix added 450 such
# diodes, and its legalization moved cells up to 287.8 um, where a diode
# no longer serves its pin and lengthens its net. So each such pin first takes back the project's pin diode
# that stands within reach of its point and serves no other pin there. The
# buffer's input net then ends at a standard cell, whose gate the router's
# own antenna check sees.
# Needs util.tcl and pin_diodes.tcl.

set pin_diode_grid 25.0

proc pin_diode_cell {x y} {
  return [list [expr {int(floor($x / $::pin_diode_grid))}] [expr {int(floor($y / $::pin_diode_grid))}]]
}

# The project's pin diode on the pin's own net within reach of POINT, or "".
proc pin_own_diode {iterm point} {
  lassign $point x y
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne $::pin_diode_master} {
      continue
    }
    lassign [$inst getLocation] ix iy
    if {abs([dbu_to_um $ix] - $x) + abs([dbu_to_um $iy] - $y) <= $::pin_diode_reach} {
      return $inst
    }
  }
  return ""
}

# Moves stranded pin diodes onto the nets of the pins beside them, and
# returns every net whose pins changed, the diodes' old nets included.
proc reuse_pin_diodes {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::pin_diode_master || ![string match *_pin_diode_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend cells [pin_diode_cell [dbu_to_um $x] [dbu_to_um $y]] $inst
  }
  set served {}
  set missing {}
  foreach iterm [macro_input_pins] {
    set point [pin_diode_point $iterm]
    set own [pin_own_diode $iterm $point]
    if {$own ne ""} {
      dict set served [$own getName] 1
    } else {
      lappend missing [list $iterm $point]
    }
  }
  set changed {}
  set moved 0
  foreach entry $missing {
    lassign $entry iterm point
    lassign $point x y
    lassign [pin_diode_cell $x $y] cx cy
    set best ""
    set best_gap $::pin_diode_reach
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
        if {![dict exists $cells $key]} {
          continue
        }
        foreach inst [dict get $cells $key] {
          if {[dict exists $served [$inst getName]]} {
            continue
          }
          lassign [$inst getLocation] ix iy
          set gap [expr {abs([dbu_to_um $ix] - $x) + abs([dbu_to_um $iy] - $y)}]
          if {$gap <= $best_gap} {
            set best $inst
            set best_gap $gap
          }
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    set pin [$best findITerm A]
    set old [$pin getNet]
    if {$old ne "NULL"} {
      $pin disconnect
      lappend changed $old
    }
    $pin connect [$iterm getNet]
    lappend changed [$iterm getNet]
    dict set served [$best getName] 1
    incr moved
  }
  puts "pin diodes: [llength $missing] band and SRAM input pins without a diode beside them, $moved given back the diode that stands there"
  return $changed
}
