# ============================================================================
# target_report.tcl    Verdict lines shared by the own target checks
# ============================================================================
#
# Sourced with root, level and check_name set. A miss that stands in
# signoff/pending as CHECK_NAME.LEVEL.TARGET is reported as open. A row
# whose target is met fails, so that it is removed. A result given as
# "figure" is printed for information and judges nothing.

set misses 0
set pending {}
if {[file exists $root/signoff/pending]} {
  set file [open $root/signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp "^$check_name\\.$level\\.(\\S+)" $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

proc result {ok target detail} {
  global misses pending
  set key [string map {" " _ "-" _} $target]
  set listed [expr {$key in $pending}]
  if {$ok eq "figure"} {
    set verdict INFO
  } elseif {$ok && $listed} {
    set verdict FAIL
    append detail " (met, but still listed in signoff/pending)"
  } elseif {$ok} {
    set verdict PASS
  } elseif {$listed} {
    set verdict OPEN
  } else {
    set verdict FAIL
  }
  puts [format "%-5s %-22s %s" $verdict $target $detail]
  if {$verdict eq "FAIL"} {
    incr misses
  }
}
