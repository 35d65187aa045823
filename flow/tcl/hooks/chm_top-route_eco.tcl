# ============================================================================
# chm_top-route_eco.tcl    Top's own steps in the first routed repair
# ============================================================================

# ------------------------------------------------------------- late bands ---
# On the extracted routes the band smp_clk pins came 0.07 to 0.14 ns later
# against the top's registers than the tree had estimated, and band 3's
# stayed 0.19 ns late (R27), which no padding can mend. While a band pin of
# a clock is more than half the balance limit late, the top's own tree of
# that clock is held back by one more buffer at its root, since later
# rounds still move the pins by some 0.03 ns. The band clock step that
# follows pads the pins that are then early.
proc hook_extracted {} {
  uplevel #0 [list source $::env(PROJECT_ROOT)/flow/tcl/band_macros.tcl]
  set block [ord::get_db_block]
  foreach clock $::band_clock_names {
    set iterms [lmap inst [band_insts] {$inst findITerm $clock}]
    set count 0
    while {[$block findInst ${clock}_held_$count] ne "NULL"} {
      incr count
    }
    # A clock whose band pins were not late at the tree has no held-back
    # buffer (core_clk in R38). Its first one then goes on the root net,
    # ahead of every load but the band branches.
    set last ""
    set net ""
    if {$count > 0} {
      set last [$block findInst ${clock}_held_[expr {$count - 1}]]
      set net [[repeater_iterm $last OUTPUT] getNet]
    }
    for {set added 0} {$added < 4} {incr added} {
      set late [tcl::mathfunc::max {*}[band_balances $iterms slow]]
      if {$late <= $::band_balance_limit / 2} {
        break
      }
      set name ${::stage}_${clock}_held_$added
      if {$last eq ""} {
        # The root net is the one on which band branch buffers share
        # their input with the top's own tree.
        set root ""
        foreach inst [$block getInsts] {
          if {![string match band_${clock}_* [$inst getName]]} continue
          set candidate [[repeater_iterm $inst INPUT] getNet]
          foreach iterm [$candidate getITerms] {
            if {[$iterm getIoType] eq "INPUT" && ![string match band_${clock}_* [[$iterm getInst] getName]]} {
              set root $candidate
              set start $inst
            }
          }
          if {$root ne ""} break
        }
        if {$root eq ""} {
          error "$clock has neither a held-back buffer nor a root net shared by its band branches"
        }
        set keep {}
        foreach iterm [$root getITerms] {
          if {[string match band_${clock}_* [[$iterm getInst] getName]]} {
            lappend keep [$iterm getInst]
          }
        }
        set last [hold_back $name $root $keep [inst_point $start]]
        set net [[repeater_iterm $last OUTPUT] getNet]
        puts [format "%s band pins up to %+.3f ns late, top tree held back by a first buffer at the root" $clock [expr {1e9 * $late}]]
        continue
      }
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 -location [inst_point $last] \
        -buffer_name $name -net_name ${name}_net
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          set last [$iterm getInst]
        }
      }
      set net [[repeater_iterm $last OUTPUT] getNet]
      $net setSigType CLOCK
      puts [format "%s band pins up to %+.3f ns late, top tree held back by one more buffer" $clock [expr {1e9 * $late}]]
    }
    puts [format "%s band balance at slow after %d held back: %s ns" $clock $added \
      [join [lmap balance [band_balances $iterms slow] {format %+.3f [expr {1e9 * $balance}]}] " "]]
  }
}
