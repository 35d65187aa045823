# ============================================================================
# band_inputs.tcl    Band input pins whose slew hides part of their slack
# ============================================================================
#
# The band's timing view holds each input's setup and hold as a scalar,
# taken at the slew that the band's SDC gives its inputs (an sg13g2_buf_4
# driving the pin), and it sets no slew limit on most of its inputs. The
# top's timing therefore does not see what a slow edge at a band pin costs
# inside the band, and the top's repair leaves drive-1 cells on long wires
# to the bands: on the top's ECO after two repair rounds, a nand4_1 drove
# u_band3 code_rsp_data[58] at 1.67 ns of slew, where the top read setup
# +0.156 ns and flat timing across the ECO levels read -0.327 ns (run R35).
#
# What the view hides is the first band cell's extra delay. For the
# sg13g2_buf_2 behind that pin, the slow Liberty gives 0.24 ns more delay
# (rise and fall alike, at 47 fF) for an input slew of 1.263 ns than for
# 0.097 ns; the second cell sees a slower edge too. A pin is therefore
# counted as hiding up to hidden_per_ns = 0.3 ns per ns of slew above
# 0.1 ns, and it is acted on where its setup slack at the top is below
# that plus the repair's setup margin of 0.1 ns. Pins below 0.3 ns of slew
# (at most 0.06 ns hidden) are left to the setup margin.
#
# On R35's top with the kit's rules no band pin meets the rule, as flat
# timing passed there (+0.043 ns); on the ECO top after two rounds, 13 do.
# Needs drivers.tcl (strengthen_drivers).

set band_input_hidden_per_ns 0.3
set band_input_assumed_slew  0.1
set band_input_least_slew    0.3
set band_input_margin        0.1

# The band input pins, other than clock pins, whose slew at slow may hide
# more than their setup slack less the margin, as name, slew and slack.
proc band_input_pins {} {
  global band_input_hidden_per_ns band_input_assumed_slew band_input_least_slew band_input_margin
  set found {}
  foreach inst [get_cells -quiet -filter "ref_name == chm_band"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      # A pin driven straight from a port has no driver here to size.
      if {[get_pins -quiet -of_objects $net -filter "direction == output"] eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slew] || ![string is double -strict $slack]} {
        continue
      }
      if {$slew <= $band_input_least_slew} {
        continue
      }
      set hidden [expr {$band_input_hidden_per_ns * ($slew - $band_input_assumed_slew)}]
      if {$slack < $hidden + $band_input_margin} {
        lappend found [get_full_name $pin] $slew $slack
      }
    }
  }
  return $found
}

# Up to three passes: each sizes up the driver of every pin found, or gives
# it a buf_8 beside it where its function has no larger drive, and the pins
# are found again on the new drives. Returns the pins left.
proc relieve_band_inputs {prefix avoided} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set found [band_input_pins]
    if {[llength $found] == 0} {
      break
    }
    set names {}
    foreach {name slew slack} $found {
      puts [format "band inputs: pass %d, %s slew %.3f ns, setup slack %+.3f ns" $pass $name $slew $slack]
      lappend names $name
    }
    lassign [strengthen_drivers ${prefix}_band$pass $avoided $names] resized buffered
    puts "band inputs: pass $pass, [llength $names] pins, $resized drivers sized up and $buffered given a buffer"
  }
  set left [band_input_pins]
  foreach {name slew slack} $left {
    puts [format "band inputs: left %s slew %.3f ns, setup slack %+.3f ns" $name $slew $slack]
  }
  puts "band inputs: [expr {[llength $left] / 3}] pins left over the rule"
  return $left
}
