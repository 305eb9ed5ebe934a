source flow/setup.tcl
source flow/top/views_clock.tcl
read_db $level_dir/6_final.odb
read_view_sdc $::env(SDC_FUNC) [file rootname $::env(OUTPUT)].sdc
read_spef $::env(SPEF)

# REGISTER INSERTION BY TRANSITION
# The top's timing view adds these figures to the arrival at each tile's clock pin, read at
# that pin's transition. The points reach past the transitions that the top's leaves give.
set slews {0 5 10 20 40 80 160 320}
set design $::env(DESIGN)
set output [open $::env(OUTPUT) w]
puts $output "# Register insertion delay of $design at $corner in ps, by the transition at its clock pin"
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  set pins [register_clock_pins [get_full_name $clock]]
  if {[llength $pins] == 0} { error "no register on [get_full_name $clock]" }
  set table [dict create slews $slews registers [llength $pins]]
  foreach slew $slews {
    set range [register_insertion [get_full_name $clock] $pins $slew]
    foreach edge {rise fall} {
      lassign [dict get $range $edge] early late
      dict lappend table ${edge}_min [format %.3f $early]
      dict lappend table ${edge}_max [format %.3f $late]
    }
  }
  puts $output [list dict set ::block_clock $design $port $table]
  puts "$design $port: [llength $pins] registers, rise [lindex [dict get $table rise_min] 0] to [lindex [dict get $table rise_max] 0] ps at 0 ps"
}
close $output
