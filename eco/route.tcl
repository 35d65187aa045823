# ============================================================================
# route.tcl    Detailed route of the changed nets, antennas, fill
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ---------------------------------------------------------------- route ---
set route_args [list -output_drc $build/${stage}_drc.rpt -verbose 1]
detailed_route {*}$route_args
write_db $build/${stage}_routed.odb

# ------------------------------------------------------------- antennas ---
# Long nets routed again can break the antenna rule again, and each round
# costs another router pass, so there are three rounds at most.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp
  global_connect
  detailed_route {*}$route_args
  incr round
}

# ----------------------------------------------------------------- fill ---
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# --------------------------------------------------------------- checks ---
set markers 0
if {[file exists $build/${stage}_drc.rpt]} {
  set report [open $build/${stage}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "router markers: $markers"
global_connect
check_placement -verbose
check_constraints
check_supplies 1

write_db $::env(STAGE_OUTPUT)
