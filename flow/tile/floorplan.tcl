source flow/setup.tcl

read_verilog $level_dir/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

source flow/unit_cells.tcl

# SCAN FLOPS
set scan_exclude {}
source flow/scan_swap.tcl

# OUTLINE
# The core is sized from the scan netlist's cell area at 58% utilization, 0.64 high for each
# unit of width so that the long side runs along the arm.
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set utilization 0.58
set aspect 0.64
set site_width 0.054
set row_height 0.270
set core_width [expr {sqrt($cell_area / $utilization / $aspect)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_width * $aspect / $row_height))}]
if {$rows % 2} { incr rows }
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$sites * $site_width + 2 * $margin_x}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# A layout that replaces another one (REFERENCE_DEF) keeps its die and core, whatever its own
# cell area.
if {[info exists ::env(REFERENCE_DEF)]} {
  source flow/reference_def.tcl
  lassign [reference_outline $::env(REFERENCE_DEF)] die_area core_area
  lassign [lrange $die_area 2 3] die_width die_height
}
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
puts [format "outline: %.3f x %.3f um, cell area %.1f um2" $die_width $die_height $cell_area]

source $platform/openRoad/make_tracks.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

write_db $level_dir/2_floorplan.odb
