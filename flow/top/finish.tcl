source flow/setup.tcl
set ::clock_tree_built 1
read_stage 6_eco
source flow/top/modes.tcl
set block [ord::get_db_block]

# CHECKS
check_placement
check_antennas

# DATABASE, DEF AND NETLIST
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/6_final.spef
read_spef $level_dir/6_final.spef

# REPORTS
report_design_area
report_clock_skew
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
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
