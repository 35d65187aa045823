# ============================================================================
# route_last.tcl    One more route_fix round, with the SRAM outputs buffered
# ============================================================================
#
# Each route_fix round routes the nets of the ports and macro pins again,
# so what it leaves is judged only on the next extraction. After R33's
# second round, sign-off read setup -0.044 ns (u_time_base.time_count[2]
# to epoch_due, through a gate whose output wire had grown to 66.7 fF) and
# 68.35 fF on the code store's output A_DOUT[17] against 64. This round
# runs route_fix.tcl unchanged on those routes, so that its repair reads
# the extracted path, and puts a buffer beside every SRAM output above 85%
# of its limit just before the round's design repair, which leaves such
# nets alone (sram_outputs.tcl). The step enters through an execution
# trace on repair_design, so that the rounds before keep their script.
#
# That round alone still read -0.054 ns on the same path (R33b): eleven
# hold buffers that the scan input of u_time_base.epoch_offset[1] needs
# stood ahead of the epoch compare too, and each repair round resized a
# gate there and timed it by its Steiner estimate. So before the repair,
# on the extracted routes, each load pin below 0.2 ns of setup that a hold
# buffer drives is moved up its chain as far as its hold slack at fast
# keeps 0.1 ns (hold_bypass.tcl), within 60 um of the new driver, and the
# nets it left and joined are routed again with the round's other nets.
#
# With that, R34's round met setup, but sign-off, which reads 1.12 times
# the flow's nominal capacitance at slow, found an inv_1 at 301.4 fF
# against 300, whose net the flow read at 264 fF. The round's design
# repair leaves such nets on their extracted values as they are (79
# capacitance violations found at its margin, none repaired), so after
# the SRAM outputs each driver above 85% of its capacitance limit, or
# driving a pin above 85% of its slew limit, is sized up or given a buf_8
# (drivers.tcl).

source $::env(PROJECT_ROOT)/flow/tcl/util.tcl
source $::env(PROJECT_ROOT)/flow/tcl/sram_clock.tcl
source $::env(PROJECT_ROOT)/flow/tcl/sram_outputs.tcl
source $::env(PROJECT_ROOT)/flow/tcl/hold_bypass.tcl
source $::env(PROJECT_ROOT)/flow/tcl/drivers.tcl

set ::sram_outputs_done 0
proc route_last_sram_outputs {args} {
  if {$::sram_outputs_done} {
    return
  }
  set ::sram_outputs_done 1
  set ::rerouted [dict merge $::rerouted [bypass_hold_chains 0.2 0.1 60.0]]
  set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
  buffer_sram_outputs $stage 0.85
  strengthen_drivers $stage {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1 sg13g2_inv_1} [near_limit_pins 0.85]
}
trace add execution repair_design enter route_last_sram_outputs

source $::env(PROJECT_ROOT)/flow/tcl/route_fix.tcl

if {!$::sram_outputs_done} {
  error "route_last: the round ran no design repair, so the SRAM outputs were not looked at"
}
