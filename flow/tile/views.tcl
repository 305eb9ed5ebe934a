source flow/setup.tcl
read_db $level_dir/6_final.odb

# The clock port's driving cell would be counted into every arc of the model, so the
# view is timed from a copy of the SDC without set_driving_cell.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_out [open $level_dir/views.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $level_dir/views.sdc
set_propagated_clock [all_clocks]
read_spef $level_dir/6_final.spef

# One corner is loaded in each session, so that every view gets its own clock-to-output.
set view [string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$::env(DESIGN).lef
  write_verilog $level_dir/$::env(DESIGN).v
}
write_timing_model -library_name $::env(DESIGN)_$view $level_dir/$::env(DESIGN)_$view.lib
report_clock_min_period
