# ============================================================================
# handoff.tcl    Netlist and one mode's constraints of a finished level
# ============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl

set out  $::env(HANDOFF_DIR)
set mode $::env(SIGNOFF_MODE)

# The constraints name the register nearest the mean clock arrival as each
# port's reference pin, so the routed parasitics are read before them.
foreach corner $corners {
  read_spef -corner $corner $out/${level}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $out/${level}_$mode.sdc

foreach clock [sta::all_clocks] {
  foreach corner $corners {
    puts [format "handoff: %s %-4s %-8s mean arrival %.3f ns" $mode $corner [get_name $clock] [mean_clock_arrival [get_name $clock] $corner]]
  }
}

if {$mode eq "func"} {
  write_verilog $out/$level.v
}
