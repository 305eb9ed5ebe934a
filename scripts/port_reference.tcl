# PORT REFERENCE OF A ROUTED TOP
# The mean clock arrival of the top's registers, from which the constraints count the port
# budgets, with the earliest and the latest register, for each clock at one corner. The level's
# database is timed with the parasitics given (SPEF), the functional constraints and their
# driver on the clock ports, the corner's views of the tile and the SRAMs. Registers are taken
# as the constraints' port reference takes them: rising-edge registers of the top, without
# clock gates, tiles and SRAMs, each midway between its early and late arrival.
source flow/setup.tcl
read_db $level_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set output [open $::env(OUTPUT) w]
foreach clock {clk_core clk_csr} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq "atb_tile" || [string match fakeram7_* $master]} { continue }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
      error "port reference: no arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  if {[llength $arrivals] == 0} { error "port reference: no register of $clock" }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $output [format "%s\t%s\t%d\t%.2f\t%.2f\t%.2f" $corner $clock [llength $arrivals] $mean \
    [lindex $arrivals 0] [lindex $arrivals end]]
  puts [format "port reference %s %s: %d registers, mean %.2f ps, %.2f to %.2f ps" $corner $clock \
    [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end]]
}
close $output
