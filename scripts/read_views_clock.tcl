set check "views_read clock $::env(CORNER)"
source scripts/flat_design.tcl

# REGISTERS
# Every rising-edge register of both levels, without clock gates and SRAMs, each counted from
# its clock's own port.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name $clock] [get_property $clock sources]
}

proc middle {object edge} {
  set arrival [midway_arrival $object $edge]
  if {$arrival eq ""} { stop "clock tree paths not measured" }
  return $arrival
}

# Earliest and latest arrival, midway between early and late, from the port's own edge.
proc insertion {clock port pins} {
  set words {}
  foreach edge {rise fall} {
    set origin [middle $port $edge]
    set values [lsort -real [lmap pin $pins { expr {[middle $pin $edge] - $origin} }]]
    lappend words $edge [format %.2f [lindex $values 0]] [format %.2f [lindex $values end]]
  }
  return $words
}

set sinks {}
foreach {clock port} $clock_ports {
  dict set sinks $clock [register_clock_pins $clock]
  puts "REGISTERS $clock [llength [dict get $sinks $clock]]"
}

# AT THE PIN
# An edge of each transition at the clock port itself, as the view's table is read.
foreach slew $::env(SLEWS) {
  foreach {clock port} $clock_ports {
    set_input_transition $slew $port
  }
  foreach {clock port} $clock_ports {
    puts "CLOCK [get_full_name $port] $slew [insertion $clock $port [dict get $sinks $clock]]"
  }
}

# WITH THE CONSTRAINTS' DRIVER
# The same registers with the driving cell of the constraints on the clock ports, which
# puts that cell's own delay in front of the pin.
foreach {clock port} $clock_ports {
  set_driving_cell {*}$::env(DRIVER) $port
}
foreach {clock port} $clock_ports {
  set transition [expr {([get_property $port slew_min_rise] + [get_property $port slew_max_rise]) / 2.0}]
  puts [format "DRIVEN %s %.2f %s" [get_full_name $port] $transition [insertion $clock $port [dict get $sinks $clock]]]
}

if {$failures > 0} {
  foreach message $fail_messages { puts "FAIL $check: $message" }
  exit 1
}
puts "DONE"
