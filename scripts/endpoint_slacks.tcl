set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set check "endpoint_slacks $mode [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]"
source scripts/flat_design.tcl
if {![info exists ::env(OUTPUT)]} { stop "OUTPUT is not given" }

# ENDPOINTS
# The worst path to every endpoint, setup and hold, with its start, one line each.
set out [open $::env(OUTPUT) w]
set count 0
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -sort_by_slack] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { continue }
    puts $out [format "%s %s %.2f %s" $delay [plain_name [get_property $path endpoint]] \
      [expr {$slack}] [plain_name [get_property $path startpoint]]]
    incr count
  }
}
close $out
if {$count == 0} { stop "no timed endpoint" }

# The worst paths from the pin named in FROM, such as a new wire's driver, to the pins of TO
if {[info exists ::env(FROM)]} {
  set to {}
  if {[info exists ::env(TO)]} {
    set to [get_pins -quiet $::env(TO)]
    if {$to eq ""} { stop "no pin $::env(TO)" }
    set to [list -to $to]
  }
  foreach name $::env(FROM) {
    set pins [get_pins -quiet $name]
    if {$pins eq ""} { stop "no pin $name" }
    foreach delay {max min} {
      set path [lindex [find_timing_paths -from $pins {*}$to -path_delay $delay -group_path_count 1] 0]
      if {$path eq ""} { stop "no path from $name" }
      puts [format "from %s: %s slack %.2f ps at %s" [plain_name $pins] $delay [get_property $path slack] \
        [plain_name [get_property $path endpoint]]]
    }
  }
}
puts "endpoint_slacks: $count endpoints written to $::env(OUTPUT)"
puts "PASS $check"
