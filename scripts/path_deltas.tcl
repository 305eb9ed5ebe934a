set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set check "path_deltas $mode [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]"
source scripts/flat_design.tcl
foreach name {ENDPOINTS OUTPUT DELAY} {
  if {![info exists ::env($name)]} { stop "$name is not given" }
}

# PATHS
# The worst path to each endpoint listed, with its clock paths, as one line of JSON each.
set in [open $::env(ENDPOINTS)]
set out [open $::env(OUTPUT) w]
set count 0
while {[gets $in name] >= 0} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { stop "no pin or port $name" }
  with_output_to_variable report {
    report_checks -to $pin -path_delay $::env(DELAY) -format json
  }
  if {![string match "*\"endpoint\"*" $report]} { stop "no path to $name" }
  puts $out [string map {"\n" " "} $report]
  incr count
}
close $in
close $out
if {$count == 0} { stop "no endpoint listed" }
puts "path_deltas: $count paths written to $::env(OUTPUT)"
puts "PASS $check"
