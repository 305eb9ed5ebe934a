source flow/setup.tcl
set ::clock_tree_built 1
read_stage $::env(STAGE_INPUT)
source $::env(MODES_SCRIPT)
set block [ord::get_db_block]

# PARASITICS
# Placed stages are estimated, routed ones extracted, as the flow's own reports do.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# TIMING BY SCENE
puts "Stage $::env(STAGE_INPUT) of [$block getName], [expr {$routed ? "extracted" : "estimated from placement"}]"
puts [format "%-10s %10s %10s %10s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene [sta::scenes] {
  set values {}
  foreach delay {max min} {
    lappend values [expr {[sta::worst_slack_scene $scene $delay] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $delay] * 1e12}]
  }
  lassign $values setup setup_total hold hold_total
  puts [format "%-10s %10.2f %10.2f %10.2f %10.2f" [$scene name] $setup $setup_total $hold $hold_total]
}

# REGISTER CLOCK ARRIVALS
# The spread of the scan flops' clock arrivals, early at the fastest loaded corner and late at
# the slowest.
set early {}
set late {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  lappend early [get_property $pin arrival_min_rise]
  lappend late [get_property $pin arrival_max_rise]
}
puts [format "registers: %d, early arrival %.1f to %.1f ps (spread %.1f), late arrival %.1f to %.1f ps (spread %.1f)" \
  [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
  [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}] \
  [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
  [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]

# CELLS
set cells 0
set area 0.0
set slvt 0
set hold_buffers 0
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getType] ne "CORE_SPACER"} { set used [expr {$used + $cell_area}] }
  if {[$master getType] ne "CORE"} { continue }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} { incr hold_buffers }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "cells: %d standard cells of %.1f um2, utilization %.1f%% with taps, SLVT %.1f%%, hold buffers %d" \
  $cells $area [expr {100 * $used / $core_area}] [expr {100.0 * $slvt / $cells}] $hold_buffers]
