# ============================================================================
# chm_top.sdc    Channel matrix top constraints for func, capture and shift
# ============================================================================

# ---------------------------------------------------------------- mode ----
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func capture shift}} {
  error "chm_top.sdc: unknown mode $mode"
}

# --------------------------------------------------------------- clocks ---
if {$mode eq "func"} {
  set core_period 8.500
  set smp_period  48.876
  set apb_period  20.000
} else {
  set core_period 40.000
  set smp_period  40.000
  set apb_period  40.000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk  -period $smp_period  [get_ports smp_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]

set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------ test mode ---
# The mode pins select the functional, capture or shift configuration.
switch $mode {
  func {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# ------------------------------------------------------ drive and load ---
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set smp_outside  [at_mean_arrival smp_clk]
set apb_outside  [at_mean_arrival apb_clk]

# In the test modes every port gets a quarter of the 40 ns cycle.
set func        [expr {$mode eq "func"}]
set smp_budget  [expr {$func ? 22.0 : 10.0}]
set apb_budget  [expr {$func ?  9.0 : 10.0}]
set obs_budget  [expr {$func ?  4.7 : 10.0}]
set time_budget [expr {$func ?  3.4 : 10.0}]

# -------------------------------------------------------------- samples ---
set smp_inputs [get_ports {smp_data* smp_valid}]
set_input_delay {*}$smp_outside -max $smp_budget $smp_inputs
set_input_delay {*}$smp_outside -min 0.0                $smp_inputs

# ------------------------------------------------------------------ APB ---
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0               $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0.0               $apb_outputs

# ---------------------------------------------------------- observables ---
set_input_delay  {*}$core_outside -max $obs_budget [get_ports obs_tready]
set_input_delay  {*}$core_outside -min 0.0               [get_ports obs_tready]
set_output_delay {*}$core_outside -max $obs_budget [get_ports {obs_tvalid obs_tdata* obs_tlast}]
set_output_delay {*}$core_outside -min 0.0               [get_ports {obs_tvalid obs_tdata* obs_tlast}]

# ----------------------------------------------------------------- time ---
set_input_delay  {*}$core_outside -max $time_budget [get_ports epoch_in]
set_input_delay  {*}$core_outside -min 0.0               [get_ports epoch_in]
set_output_delay {*}$core_outside -max $time_budget [get_ports pps_out]
set_output_delay {*}$core_outside -min 0.0               [get_ports pps_out]

# --------------------------------------------------------------- resets ---
# In the test modes the reset synchronizers are bypassed and each reset
# port is a timed input of its own domain.
if {$mode ne "func"} {
  set_input_delay {*}$core_outside -max 10.0 [get_ports core_rst_n]
  set_input_delay {*}$core_outside -min 0.0  [get_ports core_rst_n]
  set_input_delay {*}$smp_outside  -max 10.0 [get_ports smp_rst_n]
  set_input_delay {*}$smp_outside  -min 0.0  [get_ports smp_rst_n]
  set_input_delay {*}$apb_outside  -max 10.0 [get_ports apb_rst_n]
  set_input_delay {*}$apb_outside  -min 0.0  [get_ports apb_rst_n]
}

# In functional operation each reset is asserted asynchronously and
# released through a synchronizer, so its path is bounded to one period of
# its own clock and not checked for hold.
if {$mode eq "func"} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports core_rst_n]
  set_max_delay $smp_period -ignore_clock_latency -from [get_ports smp_rst_n]
  set_false_path -hold -from [get_ports smp_rst_n]
  set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
  set_false_path -hold -from [get_ports apb_rst_n]
}

# ----------------------------------------------------------------- scan ---
# Band b shifts chains 16b to 16b+14 on core_clk and 16b+15 on smp_clk. The
# top's own chains 64 to 81 shift on core_clk, 82 on smp_clk and 83 on apb_clk.
# Each gets a quarter of its clock's period.
set core_scan {}
set smp_scan  {}
for {set band 0} {$band < 4} {incr band} {
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan [expr {16 * $band + $chain}]
  }
  lappend smp_scan [expr {16 * $band + 15}]
}
for {set chain 64} {$chain < 82} {incr chain} {
  lappend core_scan $chain
}
lappend smp_scan 82
set apb_scan {83}

foreach {bits outside period} [list $core_scan $core_outside $core_period $smp_scan $smp_outside $smp_period $apb_scan $apb_outside $apb_period] {
  set scan_in  {}
  set scan_out {}
  foreach bit $bits {
    lappend scan_in  [get_ports "scan_in\[$bit\]"]
    lappend scan_out [get_ports "scan_out\[$bit\]"]
  }
  set_input_delay  {*}$outside -max [expr {0.25 * $period}] $scan_in
  set_input_delay  {*}$outside -min 0.0 $scan_in
  set_output_delay {*}$outside -max [expr {0.25 * $period}] $scan_out
  set_output_delay {*}$outside -min 0.0 $scan_out
}
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------ crossings ---
# The three clocks are asynchronous. Every crossing passes through a
# synchronizer, a toggle handshake with held data or a Gray-coded pointer,
# so its delay is bounded to one core period to keep the bits of a word
# together, and hold is not checked between the unrelated edges.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Acknowledge and read data back to the APB side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Ring pointer from the sample side of each band.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
