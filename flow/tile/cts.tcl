source flow/setup.tcl
# Where the chains are stitched after the tree, building the tree (CTS_STEPS=tree) and
# repairing the stitched layout (CTS_STEPS=repair) are stages of their own, each with the
# databases that STAGE_INPUT and STAGE_OUTPUT name.
set steps [expr {[info exists ::env(CTS_STEPS)] ? $::env(CTS_STEPS) : "tree repair"}]
if {"tree" ni $steps} {
  set ::clock_tree_built 1
}
read_stage [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : "4_place"}]
set block [ord::get_db_block]
set_routing_layers -signal M2-M5 -clock M4-M5

if {"tree" in $steps} {
  # PORT BUFFERS
  # Every port that switches gets a buffer of its own, so that no port meets logic directly.
  # The scan enable is constant in both modes and is left as it is.
  buffer_ports -inputs -outputs
  detailed_placement

  # CLOCK TREE
  # Skew is bounded, since the tree builder would otherwise spend it on the data paths and the
  # port registers must stay near the mean arrival that the port budgets count from.
  set max_skew 30
  clock_tree_synthesis -max_skew $max_skew -sink_clustering_size 24 -apply_ndr half
}

# PORT BUDGETS ON THE TREE
# The constraints are read again now that the tree is built, so that port delays count from
# the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
source flow/tile/modes.tcl
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# A tree built for a later stitch is kept as it stands.
if {"repair" ni $steps} {
  write_db $level_dir/$::env(STAGE_OUTPUT).odb
  exit
}

# TIMING REPAIR
# Setup is judged at SS and hold at both corners, in both modes. The hold margin covers what
# the top's flat timing reads worse than the tile alone.
set setup_margin 10
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 12}]
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $level_dir/[expr {[info exists ::env(STAGE_OUTPUT)] ? $::env(STAGE_OUTPUT) : "5_cts"}].odb
