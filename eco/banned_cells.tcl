# ============================================================================
# banned_cells.tcl    Instances of cells banned by the kit update
# ============================================================================

set level $::env(LEVEL)
set kit   $::env(ECO_KIT)

set file [open $kit/dont_use.txt]
set banned [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] {}]
close $file
if {[llength $banned] == 0} {
  error "$kit/dont_use.txt lists no cell"
}

read_db $::env(DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(DB) holds [$block getName], not $level"
}

# ---------------------------------------------------------------- count ---
set counts {}
foreach cell $banned {
  dict set counts $cell 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $counts $master]} {
    dict incr counts $master
  }
}

set total 0
puts [format "%-10s %-24s %8s" level cell instances]
dict for {cell count} $counts {
  puts [format "%-10s %-24s %8d" $level $cell $count]
  incr total $count
}
puts [format "%-10s %-24s %8d" $level total $total]

if {$total > 0} {
  error "banned cells: $total instances in $level"
}
puts "banned cells: none in $level"
