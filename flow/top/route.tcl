source flow/setup.tcl
set ::clock_tree_built 1
read_stage [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : "5_cts"}]
source flow/top/modes.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
global_route -congestion_report_file $level_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# Detailed routing took 6 to 10 ps of hold from the global routes' figure, so hold is repaired
# here with 15 ps to spare.
set setup_margin 5
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 15}]
global_route -start_incremental
# Sign-off's extraction read one repair buffer's edge at 0.327 ns against the 0.32 limit
# where the routes' estimate saw it within, so slews and loads keep 10% in hand.
repair_design_with_scan_enable -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
# With ROUTE_HOLD_REPAIR=0 hold is left to the ECO stage's repair on the extracted wires. In B10
# the global routes put the clock tree about 15% later than the extracted wires, and unevenly by
# branch, so most of what hold repair mended here was not there once the wires were extracted.
if {![info exists ::env(ROUTE_HOLD_REPAIR)] || $::env(ROUTE_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $hold_margin
}
# Timing repair's own buffers can leave a slow edge behind (one at 0.323 ns), so the limits
# are checked once more last.
repair_design_with_scan_enable -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/congestion_repair.rpt
check_placement

# FILL
# Fillers go in before detailed routing, so that the router sees their supply pins and no
# decap lands beside a finished wire.
# Each threshold has its own implant, so every flavour's fillers are offered.
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

# DETAILED ROUTE
# Signal wires start on M2. M1 is left to the cells, whose pin shapes carry V0 cuts of the
# pin's exact width, and a router's jumper on M1 over such a cut breaks V0.M1.AUX.3.
detailed_route -output_drc $level_dir/reports/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer M7 -verbose 1

# ANTENNAS
# The kit's LEF has no antenna rules, so this only confirms that nothing is reported.
check_antennas -report_file $level_dir/reports/antenna.rpt

# The database is written ahead of extraction, which drops the router's patches.
write_db $level_dir/6_route.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
