# ============================================================================
# route_fix.tcl    Last violations of the routed top, fixed by a scripted ECO
# ============================================================================
#
# After the top's three routed rounds, sign-off of R30 found setup -0.211
# ns on two endpoints, hold -0.140 ns at fast on three port paths, one net
# that extracts in pieces and two port registers clocked more than 0.5 ns
# after the mean. This stage reads the routed database with its extracted
# parasitics, fixes each class at its cause, and routes only the nets that
# it changed, with the unchanged cells locked.

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $::env(PROJECT_ROOT)/flow/tcl/sram_clock.tcl
source $::env(PROJECT_ROOT)/flow/tcl/routing.tcl
source $::env(PROJECT_ROOT)/flow/tcl/port_registers.tcl
source $::env(PROJECT_ROOT)/flow/tcl/pin_diodes.tcl
source $::env(PROJECT_ROOT)/flow/tcl/pin_diode_reuse.tcl
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_buf_1 sg13g2_inv_1}

# ----------------------------------------------------------- extraction ---
# Extraction drops the router's patches from the database, so it runs in a
# session of its own and only its SPEF is read here.
exec env SPEF_PREFIX=$build/$stage openroad -no_init -exit -threads [thread_count] \
  $::env(PROJECT_ROOT)/flow/tcl/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/${stage}_$corner.spef
}

# ---------------------------------------------------------- constraints ---
# The SDC is read once the SPEF is in. Its port budgets count from the
# register nearest the mean clock arrival, and the earlier rounds chose
# that register before their SPEF was read: at fast they counted the input
# ports from 1.736 ns where sign-off counts from 1.344, and repaired hold
# on scan_in[68] to +0.25 ns where sign-off read -0.140 ns (R30).
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "port budgets of [lindex [split $key ,] 0] count from [get_full_name $pin]"
}

# Flat timing counts the port budgets from the mean over the bands'
# registers too, which lies 0.15 ns earlier at fast (1.191 against 1.344
# ns, R30). Each input's hold is repaired here against a -min delay
# lowered by that much and a margin, so that both readings pass. The
# session's own constraint is changed, not the SDC. Without -add_delay the
# new -min took the -max off every input in this session.
set port_hold_margin 0.2
set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[string match *_rst_n $name] || $name in {test_mode scan_en}} {
    continue
  }
  set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
  if {$path eq "" || [get_property $path startpoint_clock] eq ""} {
    continue
  }
  dict lappend inputs [get_full_name [get_property $path startpoint_clock]] $port
}
dict for {clock ports} $inputs {
  set pin ""
  foreach {key chosen} [array get ::clock_arrival::chosen] {
    if {[lindex [split $key ,] 0] eq $clock} {
      set pin $chosen
    }
  }
  if {$pin eq ""} {
    error "no reference register chosen for $clock"
  }
  set_input_delay -clock $clock -reference_pin $pin -min -$port_hold_margin -add_delay $ports
  puts "route_fix: [llength $ports] inputs of $clock held [expr {1000 * $port_hold_margin}] ps more"
}

est::set_parasitics_src placement
routing_setup
puts "route_fix: extracted routes"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------- annotation ---
# Loaded nets whose extracted network misses a pin, with the pins missed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} [string trim $line] - section]} {
    continue
  }
  if {$section ne "" && [string match "  *" $line] && [string trim $line] ne ""} {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin ne "" && [get_property $pin direction] eq "input"} {
      lappend missing $pin
    }
  }
}
puts "route_fix: [llength $missing] load pins missing from their nets' extracted networks"

# -------------------------------------------------------------- changes ---
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [cell_states]
remove_fillers
global_route -start_incremental
set rerouted {}

# Port registers clocked more than 0.4 ns from the mean at slow move onto
# a leaf of the tree nearby whose arrival lies 0.05 to 0.25 ns after the
# mean, so that they come within the 0.5 ns limit and keep some of their
# lateness for the setup paths into them (R30: epoch_sample[7] +0.583 ns,
# epoch_offset[6] +0.525 ns, smp_data_q[8] +0.493 ns).
set by_clock [port_register_pins]
set offsets [port_register_offsets $by_clock slow before]
port_register_offsets $by_clock fast before
dict for {clock pins} $offsets {
  lassign [::clock_arrival::measure $clock] - - means
  set mean [dict get $means slow]
  set leaves {}
  dict for {name offset} $pins {
    if {abs($offset) <= 0.4e-9} {
      continue
    }
    if {$leaves eq ""} {
      set leaves [clock_leaves $clock slow]
    }
    set moved [move_to_leaf [get_pins $name] $leaves [expr {$mean + 0.15e-9}] 0.1e-9 300.0]
    if {$moved eq ""} {
      puts [format "route_fix: %s %+.3f ns, no leaf within reach" $name [expr {1e9 * $offset}]]
      continue
    }
    lassign $moved old new far
    dict set rerouted [$old getName] $old
    dict set rerouted [$new getName] $new
    puts [format "route_fix: %s %+.3f ns, moved from %s to %s (driver %.0f um away)" \
      $name [expr {1e9 * $offset}] [$old getName] [$new getName] $far]
  }
}
port_register_offsets $by_clock slow moved
port_register_offsets $by_clock fast moved

# A net whose wire extracts in pieces gets a buffer beside each load that
# its network misses, which changes the net's branches (the router gave
# the same wire when the net alone was routed again, run E1).
set index 0
foreach pin $missing {
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  set net [get_full_name [get_nets -of_objects $pin]]
  insert_buffer -net $net -load_pins $pin -buffer_cell sg13g2_buf_2 \
    -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name ${stage}_mend_$index -net_name ${stage}_mend_net_$index
  puts "route_fix: [get_full_name $pin] on $net buffered"
  incr index
}

# ---------------------------------------------------------------- repair ---
# New and changed nets are timed by their Steiner estimates here. A first
# run of this stage repaired setup to +0.07 ns with a margin of 0.05 ns,
# and its routes then read -0.004 ns, so the setup margin is 0.12 ns.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.12
repair_timing -hold -hold_margin 0.05
puts "route_fix: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------- reset release in test modes ---
# In the capture and shift modes the reset synchronizers are bypassed, and
# each reset port reaches its domain's reset pins directly, with a -min of
# 0 against the port reference (chm_top.sdc, resets). The functional mode
# declares no hold from the resets, so the repair above cannot see these
# paths, and flat timing read removal -0.023 ns at fast on five of them in
# both test modes (R32), from the same earlier reference as the inputs.
# The session is turned to the test modes' reset constraints: test_mode at
# 1, the resets' hold exception taken off, and each reset port given the
# -min of 0 lowered by the port margin. scan_en stays at 0, since the reset
# paths pass no scan mux (capture and shift read the same five endpoints
# in R32). Hold is then repaired again, which repairs removal too.
set resets {core_rst_n core_clk smp_rst_n smp_clk apb_rst_n apb_clk}
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
dict for {name clock} $resets {
  set pin ""
  foreach {key chosen} [array get ::clock_arrival::chosen] {
    if {[lindex [split $key ,] 0] eq $clock} {
      set pin $chosen
    }
  }
  if {$pin eq ""} {
    error "no reference register chosen for $clock"
  }
  unset_path_exceptions -hold -from [get_ports $name]
  set_input_delay -clock $clock -reference_pin $pin -min -$port_hold_margin [get_ports $name]
}
proc reset_removal {label} {
  set paths [find_timing_paths -from [get_ports {core_rst_n smp_rst_n apb_rst_n}] \
    -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.05]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set worst [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
  puts "route_fix: $label, test modes: [llength $paths] reset pins below +0.050 ns removal at fast, worst $worst ns"
}
reset_removal "before reset repair"
repair_timing -hold -hold_margin 0.05
reset_removal "after reset repair"
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------ pin diodes ---
# The repairs above can leave a band or SRAM input on a new net without its
# diode. Each such pin first takes back the diode that stands beside it on
# the net of the buffer put in front of it (pin_diode_reuse.tcl); a pin
# with none there gets a new one (pin_diodes.tcl). The new diodes are
# legalized, and every net whose pins changed is routed again with the
# round's other changes.
foreach net [reuse_pin_diodes] {
  dict set rerouted [$net getName] $net
}
add_pin_diodes $stage

# ---------------------------------------------------------- legalization ---
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "route_fix: [llength $locked] unchanged cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------- touched nets ---
# Every net on a new, resized or moved cell, every net whose pins changed,
# and the nets of the ports and macro pins, whose off-grid routes read back
# as diagonal wires (DRT-1010), are routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set rerouted [$net getName] $net
  }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_fix: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build/congestion_${stage}.rpt

# ---------------------------------------------------------------- route ---
set route_args [list -output_drc $build/${stage}_drc.rpt -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp
  global_connect
  detailed_route {*}$route_args
  incr round
}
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
