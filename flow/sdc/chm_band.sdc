# ============================================================================
# chm_band.sdc    Band partition constraints for func, capture and shift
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
  error "chm_band.sdc: unknown mode $mode"
}

# --------------------------------------------------------------- clocks ---
if {$mode eq "func"} {
  set core_period 8.500
  set smp_period  48.876
} else {
  set core_period 40.000
  set smp_period  40.000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk  -period $smp_period  [get_ports smp_clk]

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
# The band's timing views are written without the driving cell, which
# write_timing_model would otherwise count into every arc.
if {![info exists ::env(CHM_WRITE_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# --------------------------------------------------- core_clk interface ---
# Every band port is registered inside the band and the top's route gets
# the rest of the cycle. Input: top register clock-to-output 0.6 ns plus
# 2.0 ns of buffered route (1.7 mm at most, spine column to the far end
# of the band edge) gives 2.6 ns. Output: the same 2.0 ns route plus 0.6 ns
# of top register setup and margin gives 2.6 ns. In the test modes every
# port gets a quarter of the 40 ns cycle.
set core_inputs [get_ports {core_rst_n ctl_req_valid ctl_req_write ctl_req_addr* ctl_req_wdata* code_phase* code_rsp_data* epoch_valid epoch_sample*}]
set core_outputs [get_ports {ctl_req_ready ctl_rsp_valid ctl_rsp_data* evt_* code_req_valid code_req_addr* epoch_word*}]
if {$mode eq "func"} {
  set core_budget 2.6
} else {
  set core_budget 10.0
}
set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max $core_budget $core_inputs
set_input_delay  {*}$core_outside -min 0.0          $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0          $core_outputs

# ---------------------------------------------------- smp_clk interface ---
# The top registers the samples and its synchronized reset. Clock-to-output
# 0.6 ns plus 3.4 ns of route (3.4 mm at most, from the west edge across the
# spine to the far band) gives 4.0 ns.
set smp_inputs [get_ports {smp_rst_n smp_data* smp_valid}]
if {$mode eq "func"} {
  set smp_budget 4.0
} else {
  set smp_budget 10.0
}
set smp_outside [at_mean_arrival smp_clk]
set_input_delay {*}$smp_outside -max $smp_budget $smp_inputs
set_input_delay {*}$smp_outside -min 0.0         $smp_inputs

# ----------------------------------------------------------------- scan ---
# Chains 0 to 14 shift on core_clk and chain 15 on smp_clk, a quarter of the
# clock's period in each mode.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max [expr {0.25 * $core_period}] [concat $core_scan_in [get_ports {test_mode scan_en}]]
set_input_delay  {*}$core_outside -min 0.0 [concat $core_scan_in [get_ports {test_mode scan_en}]]
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay  {*}$smp_outside -max [expr {0.25 * $smp_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$smp_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$smp_outside -max [expr {0.25 * $smp_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$smp_outside -min 0.0 [get_ports {scan_out[15]}]

# ------------------------------------------------------------ crossings ---
# The sample and core clocks are asynchronous. The ring's Gray pointer and
# the sample side's reset cross into the core domain through synchronizers,
# so the delay is bounded to one core period to keep the pointer's bits
# together, and hold is not checked between the unrelated edges. Nothing
# crosses the other way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
