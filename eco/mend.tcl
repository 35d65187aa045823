# ============================================================================
# mend.tcl    Nets that extract in pieces routed again
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $::env(PROJECT_ROOT)/flow/tcl/routing.tcl
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ------------------------------------------------------------- the list ---
# The list comes from the extraction of the routed database in a session
# of its own (eco/timing.tcl). In run E1 one rerouted net's wire read back
# in two pieces, so sign-off found its nor2b input without parasitics.
set file [open $::env(MEND_NETS)]
set names [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] {}]
close $file
puts "mend: [llength $names] nets to route again"
if {[llength $names] == 0} {
  write_db $::env(STAGE_OUTPUT)
  exit
}

foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "mend: $name"
}

# ---------------------------------------------------------------- route ---
routing_setup
global_route -congestion_report_file $build/congestion_${stage}.rpt -verbose
set route_args [list -output_drc $build/${stage}_drc.rpt -verbose 1]
detailed_route {*}$route_args

set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp
  global_connect
  detailed_route {*}$route_args
  incr round
}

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
check_supplies 1

write_db $::env(STAGE_OUTPUT)
