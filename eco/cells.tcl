# ============================================================================
# cells.tcl    The cells that the kit-update ECO may not use
# ============================================================================
#
# The updated Liberty marks the banned cells dont_use, and they are named
# again, with the cells that the flow never uses, so that no repair can
# pick one from another view. Returns the list.
proc eco_dont_use {} {
  set file [open $::env(ECO_KIT)/dont_use.txt]
  set banned [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] {}]
  close $file
  set avoided [concat {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} $banned]
  set_dont_use $avoided
  return $avoided
}

