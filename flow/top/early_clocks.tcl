# EARLY CLOCK BRANCHES
# The tree builder places each tile's clock pin by the insertion delay in the tile's view, which
# left the registers of the four tiles at the inner corner about 35 ps ahead of the top's and
# set the skew across the hierarchy. On the extracted wires, every tile and every clock gate
# whose earliest register lands more than EARLY_CLOCK_LIMIT before the median of the top's
# registers gets buffers ahead of its clock pin until it is within the limit. Arrivals are taken
# midway between early and late at SS, as the skew across the hierarchy counts them, and a
# tile's earliest register lies EARLY_CLOCK_TILE behind its clock pin.
set early_limit $::env(EARLY_CLOCK_LIMIT)
set tile_earliest $::env(EARLY_CLOCK_TILE)

proc ss_arrival {pin} {
  with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  return [expr {($early + $late) / 2.0}]
}

# Clock gate of each register of the top, found back through the buffers of the tree.
proc clock_gate {net} {
  if {[dict exists $::net_gates $net]} { return [dict get $::net_gates $net] }
  set gate ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $inst
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set gate [clock_gate [$input getNet]] }
    }
  }
  dict set ::net_gates $net $gate
  return $gate
}
set net_gates [dict create]
set arrivals {}
set gate_pins [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || $master eq "atb_tile" || [string match fakeram7_* $master]} { continue }
  set arrival [ss_arrival $pin]
  if {$arrival eq ""} { continue }
  lappend arrivals $arrival
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set gate [clock_gate [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
  if {$gate ne ""} { dict lappend gate_pins $gate $pin }
}
set arrivals [lsort -real $arrivals]
set floor [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - $early_limit}]
puts [format "early clocks: top register median %.1f ps, earliest allowed %.1f ps" \
  [expr {$floor + $early_limit}] $floor]

proc earliest_register {inst} {
  if {[[$inst getMaster] getName] eq "atb_tile"} {
    return [expr {[ss_arrival [get_pins [$inst getName]/clk_core]] + $::tile_earliest}]
  }
  set earliest 1e9
  foreach pin [dict get $::gate_pins $inst] { set earliest [expr {min($earliest, [ss_arrival $pin])}] }
  return $earliest
}

# A buffer's delay comes from the timer after each insertion, and at most three go ahead of a pin.
set added 0
foreach inst [concat [dict keys $gate_pins] [lmap tile [$block getInsts] {
  expr {[[$tile getMaster] getName] eq "atb_tile" ? $tile : [continue]}
}]] {
  set before [earliest_register $inst]
  set now $before
  set count 0
  set clock_pin [expr {[[$inst getMaster] getName] eq "atb_tile" ? "clk_core" : "CLK"}]
  while {$now < $floor - 2.0 && $count < 3} {
    lassign [[$inst findITerm $clock_pin] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$inst getName]/$clock_pin] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name early_clock -net_name early_clock
    incr count
    set now [earliest_register $inst]
  }
  if {$count > 0} {
    incr added $count
    puts [format "early clock: %s, earliest register %.1f ps, %d buffers ahead of its clock pin, now %.1f ps" \
      [$inst getName] $before $count $now]
  }
}
puts "early clocks: $added buffers"
