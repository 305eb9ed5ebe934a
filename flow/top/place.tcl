source flow/setup.tcl
read_stage 3_pdn
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

# PINS
# A layout that replaces another one (REFERENCE_DEF) takes its pins exactly.
if {[info exists ::env(REFERENCE_DEF)]} {
  source flow/reference_def.tcl
  place_reference_pins $::env(REFERENCE_DEF)
} else {
  # Ports are grouped by interface: the streams in, the register port, scan, the register
  # port's clock and the resets on the west edge (south to north), the retire stream on the
  # east half of the south edge along the retire unit's region. West pins are on M6, above the
  # SRAMs' M4 obstructions that line that edge.
  set west_groups {scan_* s_kv_* {clk_csr rst_*} s_qd_* csr_*}
  set west_ports {}
  foreach patterns $west_groups {
    lappend west_ports [get_ports $patterns]
  }
  set west_count 0
  foreach ports $west_ports {
    incr west_count [llength $ports]
  }
  set least_span 4.0
  set shared_length [expr {$die_height - 4 - [llength $west_groups] * $least_span}]
  set start_y 2.0
  foreach ports $west_ports {
    set span [expr {$least_span + $shared_length * [llength $ports] / $west_count}]
    set_io_pin_constraint -pin_names $ports -region left:[format %.3f $start_y]-[format %.3f [expr {$start_y + $span}]]
    set start_y [expr {$start_y + $span}]
  }
  set retire_region [lindex [[$block findRegion retire] getBoundaries] 0]
  set retire_start [format %.3f [expr {[$retire_region xMin] / 1000.0}]]
  set retire_end [format %.3f [expr {[$retire_region xMax] / 1000.0}]]
  set_io_pin_constraint -pin_names [get_ports m_ret_*] -region bottom:$retire_start-$retire_end
  place_pins -hor_layers M6 -ver_layers M5

  # The core clock enters on the south edge right below the inner corner, the middle of the
  # tiles and the stall logic, so that the tree reaches both arms alike. The notch's own edges
  # would be nearer, but the router counts them as an obstruction beside any pin.
  set corner_x [expr {$die_width / 2}]
  set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
  set clock_x [lindex $m5_tracks [lsearch -bisect -integer $m5_tracks [expr {round($corner_x * 1000)}]]]
  place_pin -pin_name clk_core -layer M5 -location [list [expr {$clock_x / 1000.0}] 0.042] -pin_size {0.024 0.084}
}

# GLOBAL PLACEMENT AND SCAN CHAINS
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -density 0.60 -timing_driven
# Chains ordered by clock leaf (SCAN_ORDER=leaf) are stitched after the tree, in a stage of
# their own.
set scan_order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "location"}]
if {$scan_order eq "location"} {
  set scan_chains {clk_core {32 33 34 35} clk_csr {36}}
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
