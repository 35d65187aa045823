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
# The lists come from the extraction of the routed database in a session
# of its own (eco/timing.tcl): the nets, and the load pins that each net's
# network misses. In run E1 one net's wire read back in two pieces, so
# sign-off found a nor2b_2 input without parasitics, and the router gave
# the same wire when the net alone was routed again. Each missing load
# therefore gets a buffer of its own beside it, which changes the net's
# branches.
proc read_list {path} {
  set file [open $path]
  set names [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] {}]
  close $file
  return $names
}
set names [read_list $::env(MEND_NETS)]
set pins [read_list $::env(MEND_PINS)]
puts "mend: [llength $names] nets, [llength $pins] load pins"
if {[llength $names] == 0} {
  write_db $::env(STAGE_OUTPUT)
  exit
}
if {[llength $pins] == 0} {
  error "nets listed without the load pins that their networks miss"
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# -------------------------------------------------------------- buffers ---
remove_fillers
set index 0
foreach name $pins {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  set net [get_full_name [get_nets -of_objects $pin]]
  insert_buffer -net $net -load_pins $pin -buffer_cell sg13g2_buf_2 \
    -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name ${stage}_buffer_$index -net_name ${stage}_net_$index
  puts "mend: $name on $net buffered"
  incr index
}
global_connect
detailed_placement
check_placement -verbose

# --------------------------------------------------------- touched nets ---
set touched {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  dict set touched $name $net
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "mend: [$net getName] routed again"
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
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies 1

write_db $::env(STAGE_OUTPUT)
