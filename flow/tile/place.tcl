source flow/setup.tcl
read_stage 3_pdn
set block [ord::get_db_block]

# PINS
# Every pin is on M5 along the south edge, which faces the inner corner in both clusters.
# The groups run from the corner end (east in R0) to the far end, so the one-cycle paths
# (stall and p/ds) land nearest the corner.
set pin_groups {
  stall pds_* part_* ctl_* clk_core qd_* kv_* flush_* rst_core_n scan_*
}
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_ports [$bterm getName] }
}
set all_pins {}
set counts {}
foreach pattern $pin_groups {
  set names {}
  foreach name $signal_ports {
    if {[string match $pattern $name] && $name ni $all_pins} {
      lappend names $name
      lappend all_pins $name
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $pattern"
  }
  lappend counts $pattern $names
}
if {[llength $all_pins] != [llength $signal_ports]} {
  error "pins: [expr {[llength $signal_ports] - [llength $all_pins]}] signal ports belong to no group"
}
set die [$block getDieArea]
set edge_start [expr {[$die xMin] / 1000.0 + 2}]
set edge_length [expr {([$die xMax] - [$die xMin]) / 1000.0 - 4}]
set end_x [expr {$edge_start + $edge_length}]
# A group gets at least 2 um, so that a lone pin never falls wholly on a supply strap.
set least_span 2.0
set groups [expr {[llength $counts] / 2}]
set shared_length [expr {$edge_length - $groups * $least_span}]
foreach {pattern names} $counts {
  set span [expr {$least_span + $shared_length * [llength $names] / [llength $all_pins]}]
  set_io_pin_constraint -pin_names $names -region bottom:[format %.3f [expr {$end_x - $span}]]-[format %.3f $end_x]
  set end_x [expr {$end_x - $span}]
}
place_pins -hor_layers M4 -ver_layers M5

# A layout that replaces another one (REFERENCE_DEF) takes that one's pins exactly.
if {[info exists ::env(REFERENCE_DEF)]} {
  source flow/reference_def.tcl
  place_reference_pins $::env(REFERENCE_DEF)
}

# GLOBAL PLACEMENT AND SCAN CHAINS
set_routing_layers -signal M2-M5 -clock M4-M5
global_placement -density 0.65 -timing_driven
set scan_chains {clk_core {0 1 2 3}}
# Chains ordered by clock leaf (SCAN_ORDER=leaf) are stitched after the tree, in a stage of
# their own.
set scan_order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "location"}]
if {$scan_order eq "location"} {
  source flow/scan_stitch.tcl
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} { continue }
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
puts [format "slvt: %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

write_db $level_dir/4_place.odb
write_def $level_dir/4_place.def
write_verilog $level_dir/4_place.v
