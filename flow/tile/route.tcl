source flow/setup.tcl
set ::clock_tree_built 1
read_stage [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : "5_cts"}]
source flow/tile/modes.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M5 -clock M4-M5

# GLOBAL ROUTE
global_route -congestion_report_file $level_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
set setup_margin 5
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
  -top_routing_layer M5 -verbose 1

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
