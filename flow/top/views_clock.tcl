# CONSTRAINTS OF A VIEW SESSION
# A driving cell on the clock port would put its own delay into every clock figure and arc of
# the view, so the session reads a copy of the SDC without set_driving_cell.
proc read_view_sdc {source copy} {
  set input [open $source]
  set output [open $copy w]
  foreach line [split [read $input] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $output $line }
  }
  close $input
  close $output
  set ::clock_tree_built 1
  read_sdc $copy
  set_propagated_clock [all_clocks]
}

# REGISTER CLOCK PINS
# The rising-edge registers of a clock, without clock gates and macros. SRAM clock pins are
# tapped ahead of the register leaves, and a hardened block is counted by its own registers.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { continue }
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} { set gate 1 }
    }
    if {!$gate} { lappend pins $pin }
  }
  return $pins
}

# Clock pins of hardened blocks on a clock, each with the table of its own registers, which
# ::block_clock holds by master and pin.
proc block_clock_pins {clock} {
  set blocks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {![$master isBlock] || ![dict exists $::block_clock [$master getName]]} { continue }
    set name [get_property $pin lib_pin_name]
    if {![dict exists $::block_clock [$master getName] $name]} {
      error "no register table for pin $name of [$master getName]"
    }
    lappend blocks $pin [dict get $::block_clock [$master getName] $name]
  }
  return $blocks
}

# A pin's insertion delay is taken midway between its early and late arrival, which takes
# out the SDC's symmetric derates, as the integration notes measure it.
proc nominal_arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    error "no $edge arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc nominal_slew {pin edge} {
  expr {([get_property $pin slew_min_$edge] + [get_property $pin slew_max_$edge]) / 2.0}
}

# Earliest and latest register insertion delay of a clock, for an edge at its port with the
# given transition. Each edge counts from its own time at the port, so that the falling edge
# leaves out half the period. A hardened block adds its own registers' table, read at the
# transition at its clock pin.
proc register_insertion {clock pins slew {blocks {}}} {
  set port [get_property [get_clocks $clock] sources]
  set_input_transition $slew $port
  set range {}
  foreach edge {rise fall} {
    set origin [nominal_arrival $port $edge]
    set values {}
    foreach pin $pins {
      lappend values [expr {[nominal_arrival $pin $edge] - $origin}]
    }
    foreach {pin table} $blocks {
      set arrival [expr {[nominal_arrival $pin $edge] - $origin}]
      set transition [nominal_slew $pin $edge]
      foreach bound {min max} {
        set inside [interpolate [dict get $table slews] [dict get $table ${edge}_$bound] $transition]
        lappend values [expr {$arrival + $inside}]
      }
    }
    set values [lsort -real $values]
    dict set range $edge [list [lindex $values 0] [lindex $values end]]
  }
  return $range
}

# Linear between the table's points, and held at its ends.
proc interpolate {points values x} {
  if {$x <= [lindex $points 0]} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $points]} {incr i} {
    set x1 [lindex $points $i]
    if {$x <= $x1 || $i == [llength $points] - 1} {
      set x0 [lindex $points [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      if {$x >= $x1} { return $y1 }
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}
