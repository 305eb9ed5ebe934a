set check [string trim "clock_skew [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]"]
source scripts/flat_design.tcl

set target [expr {[info exists ::env(SKEW_TARGET_PS)] ? $::env(SKEW_TARGET_PS) : 100}]
if {![string is double -strict $target]} { stop "SKEW_TARGET_PS is $target, not a number" }
if {$clocks ne "propagated"} { stop "clock skew needs propagated clocks" }

# SINKS
# Every register on the rising core clock at both levels, and the SRAM clock pins. Clock
# gates are no sinks, since their delay is counted at the registers behind them.
set groups {}
proc add_sink {group pin} {
  set arrival [midway_arrival $pin rise]
  if {$arrival ne ""} { dict lappend ::groups $group [list $arrival $pin] }
}

foreach cell [get_cells -quiet *] {
  if {[string match fakeram7_* [get_property $cell ref_name]]} { lappend srams $cell }
}
if {![info exists srams]} { stop "no SRAM (fakeram7_*) in the design" }
foreach sram $srams {
  set pin [get_pins -quiet -of_objects $sram -filter "lib_pin_name == clk"]
  if {[llength $pin] != 1} { stop "no clock pin on [plain_name $sram]" }
  add_sink sram $pin
}

foreach pin [register_clock_pins clk_core] {
  set name [plain_name $pin]
  set group top
  foreach tile $tiles {
    if {[string match $tile/* $name]} { set group $tile }
  }
  add_sink $group $pin
}

foreach group [concat top $tiles] {
  if {![dict exists $groups $group]} { fail "no register of $group on clk_core" }
}

# SPREAD
# The arrival of a sink is taken midway between its early and late arrival, so the spread
# is that of the tree itself, without the derates.
proc extremes {sinks} {
  set sorted [lsort -real -index 0 $sinks]
  list [lindex $sorted 0] [lindex $sorted end]
}

report_clock_skew
report_clock_skew -hold
set all {}
set registers {}
set rows {}
foreach group [concat top $tiles sram] {
  if {![dict exists $groups $group]} { continue }
  set sinks [dict get $groups $group]
  lassign [extremes $sinks] earliest latest
  set sum 0.0
  foreach sink $sinks { set sum [expr {$sum + [lindex $sink 0]}] }
  set entry ""
  if {$group in $tiles} {
    set pin [get_pins $group/clk_core]
    set entry [format %.1f [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]]
  }
  lappend rows [list $group [llength $sinks] [lindex $earliest 0] [lindex $latest 0] [expr {$sum / [llength $sinks]}] $entry]
  lappend all $earliest $latest
  if {$group ne "sram"} { lappend registers $earliest $latest }
}
if {[llength $registers] == 0} { stop "no register on clk_core" }
lassign [extremes $all] earliest latest
lassign [extremes $registers] register_earliest register_latest
set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set register_spread [expr {[lindex $register_latest 0] - [lindex $register_earliest 0]}]

# The extremes are read back from the arrival report, to hold the figures to the timer's own
# report.
foreach sink [list $earliest $latest] {
  lassign $sink arrival pin
  with_output_to_variable text { report_arrival -digits 3 $pin }
  puts $text
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "arrival report at [plain_name $pin] not understood"
  } elseif {abs(($early + $late) / 2 - $arrival) > 0.01} {
    fail "arrival report at [plain_name $pin] gives [expr {($early + $late) / 2}] ps, not $arrival ps"
  }
}

# SUMMARY
puts "\nClock skew of clk_core at $corner, arrival in ps, target $target ps"
puts $inputs
puts [format "%-8s %7s %9s %9s %9s %9s" sinks count earliest latest mean "tile pin"]
foreach row $rows {
  puts [format "%-8s %7d %9.1f %9.1f %9.1f %9s" {*}$row]
}
puts [format "earliest %9.1f  %s" [lindex $register_earliest 0] [plain_name [lindex $register_earliest 1]]]
puts [format "latest   %9.1f  %s" [lindex $register_latest 0] [plain_name [lindex $register_latest 1]]]
puts [format "spread   %9.1f  registers of both levels (with the SRAM clock pins %.1f)" $register_spread $spread]

# The target holds between registers. The SRAMs' clock pins are meant to lead the registers
# by about 50 ps, so they are shown but not judged.
if {$register_spread > $target} {
  fail [format "register spread %.1f ps is above %s ps" $register_spread $target]
}

if {$failures > 0} {
  foreach message $fail_messages { puts "FAIL $check: $message" }
  exit 1
}
set count 0
foreach row $rows { incr count [lindex $row 1] }
puts [format "PASS %s: register spread %.1f ps over %d sinks, within %s ps" $check $register_spread $count $target]
