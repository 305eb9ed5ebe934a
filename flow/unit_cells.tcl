# CELLS BY UNIT
set units {}
foreach inst [[ord::get_db_block] getInsts] {
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "($::env(DESIGN))"}]
  dict incr units $unit
}
foreach unit [lsort [dict keys $units]] {
  puts [format "cells: %-16s %6d" $unit [dict get $units $unit]]
}
