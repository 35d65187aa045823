# ============================================================================
# route_detail.tcl    Detailed route, antenna rounds and fill cells
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ---------------------------------------------------------------- route ---
set route_args [list -output_drc $::env(BUILD_DIR)/route_detail_drc.rpt -verbose 1]
detailed_route {*}$route_args

# The routed database is kept at once, so that a failed antenna round
# does not cost the route.
write_db $::env(STAGE_OUTPUT)

# ------------------------------------------------------------- antennas ---
# A diode added after routing needs another router pass, two rounds at
# most. The rows must still have room for the diodes, so fill comes after.
set round 0
while {[check_antennas] > 0 && $round < 2} {
  repair_antennas sg13g2_antennanp
  global_connect
  detailed_route {*}$route_args
  incr round
}

# ----------------------------------------------------------------- fill ---
# Plain fill cells only, since the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# --------------------------------------------------------------- checks ---
set markers 0
if {[file exists $::env(BUILD_DIR)/route_detail_drc.rpt]} {
  set report [open $::env(BUILD_DIR)/route_detail_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "router markers: $markers"
global_connect
check_placement -verbose
check_constraints
check_supplies 1

write_db $::env(STAGE_OUTPUT)
