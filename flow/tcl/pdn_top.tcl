# ============================================================================
# pdn_top.tcl    Top grid continuing the band straps
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl

set block [ord::get_db_block]

# --------------------------------------------------------- connections ---
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------ core grid ---
# The TopMetal1 straps run in line with the bands' own, which are the
# bands' supply pins, so each top strap lies over a band strap of its net.
# The offset is read from the south-west band.
set pitch   75.60
set band    [$block findInst u_band0]
set core_x0 [dbu_to_um [[$block getCoreArea] xMin]]
set band_x0 [dbu_to_um [[$band getBBox] xMin]]
set offset  [format %.2f [expr {fmod($band_x0 + [band_strap_x $band VSS] + 2.0 - $core_x0, $pitch)}]]

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.00 -pitch $pitch -offset $offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------- SRAM grid ---
define_pdn_grid -macro -name sram_grid -cells {RM_IHPSG13_*} -voltage_domains CORE \
  -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.20 -pitch 25.20 -offset 6.30
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------ band straps ---
# pdngen stops the core grid at the bands and gives a macro grid there no
# shapes, because the bands' own straps hold the same lines. Each band strap
# is therefore joined to the core grid by a TopMetal1 strap drawn over it
# from the band's south edge to its north edge.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
foreach band [find_insts chm_band] {
  set box [$band getBBox]
  set left [$box xMin]
  set width [[$band getMaster] getWidth]
  set mirrored [expr {[$band getOrient] in {MY R180}}]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [lindex [$net getSWires] 0]
    foreach mpin [[[$band getMaster] findMTerm $name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $tm1} {
          continue
        }
        if {$mirrored} {
          set x0 [expr {$left + $width - [$shape xMax]}]
          set x1 [expr {$left + $width - [$shape xMin]}]
        } else {
          set x0 [expr {$left + [$shape xMin]}]
          set x1 [expr {$left + [$shape xMax]}]
        }
        odb::dbSBox_create $wire $tm1 $x0 [$box yMin] $x1 [$box yMax] STRIPE
      }
    }
  }
}

# ---------------------------------------------------------- SRAM Metal4 ---
# Each SRAM's Metal4 holds its supply pins and obstructions in upright
# stripes about 5.6 um apart, with gaps of 3.3 um between them, and the
# Metal5 straps of the SRAM grid reach those pins through Via4 arrays.
# Global route counts the tracks in the gaps as free, so the detailed
# route laid signal wires and vias there beside the supply pins: after the
# sixth iteration of R41's detailed route, 1,723 markers were left, nearly
# all over the loop-state SRAM and the code store, 831 of them on Metal4
# with VDD or VSS in most, and the route had not converged after 21
# iterations. A Metal4 obstruction over each SRAM keeps signal routes that
# cross it on Metal5 and TopMetal1. It is drawn after pdngen, so that the
# SRAM grid's Via4 arrays onto the pins are built as before. No pin access
# is lost: the SRAMs' pins lie at the pin edge on Metal2 and Metal3,
# inside the SRAM's own Metal3 obstruction over its whole area, so they
# are reached from outside the SRAM only.
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach sram [find_insts RM_IHPSG13_*] {
  set box [$sram getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "pdn: Metal4 obstructions over [llength [find_insts RM_IHPSG13_*]] SRAMs"

# ---------------------------------------------------------------- check ---
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
