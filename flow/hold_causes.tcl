source flow/setup.tcl
set ::clock_tree_built 1
read_stage $::env(STAGE_INPUT)
source $::env(MODES_SCRIPT)
estimate_parasitics -placement

# HOLD ENDS BEFORE REPAIR
# Every end that the repair would pad, with less than the hold margin at a fast scene, is traced
# to its launch and capture: the leaf nets on both clock pins, the clock arrivals with the
# reconvergence credit, and the data path between them. The cause is the input port's
# reference where the path starts at a port, the skew where the capture clock's lead over the
# launch alone takes the end under the margin, and otherwise the short data path. Times in ps.
set margin $::env(HOLD_MARGIN)
set scenes [expr {[info exists ::env(HOLD_SCENES)] ? $::env(HOLD_SCENES) : "FF shift_FF"}]

proc clock_leaf {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { return "(port)" }
  set clock_pin [[$iterm getInst] findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return "(none)" }
  return [[$clock_pin getNet] getName]
}

proc end_kind {pe} {
  set name [get_full_name [$pe pin]]
  if {[string first / $name] < 0} { return "output port" }
  set pin [lindex [split $name /] end]
  set master [[[sta::sta_to_db_pin [$pe pin]] getInst] getMaster]
  if {[string match ICG* [$master getName]]} { return "clock-gate $pin" }
  if {[$master isSequential]} { return "flop $pin" }
  return "gate $pin"
}

set listing [open $::env(HOLD_LISTING) w]
puts $listing [join {scene end kind start launch_leaf capture_leaf launch_ps capture_ps crpr_ps skew_ps data_ps slack_ps cause} \t]
set summary {}
foreach scene $scenes {
  set ends [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  foreach pe $ends {
    set start_path [[$pe path] start_path]
    set start [get_full_name [$start_path pin]]
    set launch [expr {[$start_path arrival] * 1e12}]
    # A register's launch is its clock pin's arrival, the pin after the output in the path.
    set pins [[$pe path] pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins [$start_path pin]] + 1}]]
    if {$clock_pin ne ""} {
      set launch [get_property $clock_pin arrival_min_rise]
    }
    set capture [expr {[$pe target_clk_arrival] * 1e12}]
    set crpr [expr {[$pe crpr] * 1e12}]
    set skew [expr {$capture + $crpr - $launch}]
    set data [expr {[$pe data_arrival_time] * 1e12 - $launch}]
    set slack [expr {[$pe slack] * 1e12}]
    set launch_leaf [clock_leaf [$start_path pin]]
    set capture_leaf [expr {[$pe is_output_delay] ? "(port)" : [clock_leaf [$pe pin]]}]
    if {$launch_leaf eq "(port)"} {
      set cause "input port"
    } elseif {$launch_leaf ne $capture_leaf && $slack + max($skew, 0) >= $margin} {
      set cause "skew"
    } else {
      set cause "short path"
    }
    set kind [end_kind $pe]
    set status [expr {$slack < 0 ? "below 0" : "in margin"}]
    dict lappend summary [list $scene $kind $cause $status] [list $skew $slack]
    puts $listing [join [list $scene [get_full_name [$pe pin]] $kind $start $launch_leaf $capture_leaf \
      [format %.2f $launch] [format %.2f $capture] [format %.2f $crpr] [format %.2f $skew] \
      [format %.2f $data] [format %.2f $slack] $cause] \t]
  }
}
close $listing

puts "Hold ends under the margin of $margin ps before repair, by end pin and cause"
puts [format "%-9s %-18s %-11s %-10s %6s %10s %10s %10s" scene "end pin" cause status ends "worst" "mean skew" "max skew"]
foreach key [lsort [dict keys $summary]] {
  set entries [dict get $summary $key]
  set skews [lmap entry $entries {lindex $entry 0}]
  set slacks [lmap entry $entries {lindex $entry 1}]
  puts [format "%-9s %-18s %-11s %-10s %6d %10.2f %10.2f %10.2f" {*}$key [llength $entries] \
    [tcl::mathfunc::min {*}$slacks] [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [tcl::mathfunc::max {*}$skews]]
}
puts "Listing in $::env(HOLD_LISTING)"
