# PORT REFERENCE
# The port budgets count from the mean clock arrival of the top's registers, and the chip's
# tree delivers its own registers at the block's ports to that time after the edge reaches the
# clock pin. A new tree that lands the top's registers earlier or later than the 1.1 top moves
# every port path of the chip by as much. On the extracted wires, buffers go ahead of each
# clock's root buffer until the mean at SS comes within half a buffer of the 1.1 figure.
# PORT_REFERENCE gives for each clock its name, the 1.1 mean at SS in ps and the buffer cell,
# whose delay sets how near the mean can come. The mean is taken as the constraints'
# port reference takes it: over the top's registers, without clock gates, tiles and SRAMs,
# midway between early and late, with the constraints' driver on the clock port. A tree
# delayed at its root keeps every register's arrival relative to the others, so the timing
# inside the block and the skew across the hierarchy stay as they are.
set port_reference $::env(PORT_REFERENCE)

proc reference_arrival {clock pin} {
  with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  return [expr {($early + $late) / 2.0}]
}

proc reference_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq "atb_tile" || [string match fakeram7_* $master]} { continue }
    set arrival [reference_arrival $clock $pin]
    if {$arrival eq ""} { continue }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} { error "port reference: no register of $clock has an arrival at SS" }
  return [expr {$sum / $count}]
}

foreach {clock target cell} $port_reference {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} { error "port reference: no port $clock" }
  set roots [$port getNet]
  set loads [$roots getITerms]
  if {[llength $loads] != 1} { error "port reference: $clock drives [llength $loads] pins, not one root buffer" }
  set root [[lindex $loads 0] getInst]
  set first [reference_mean $clock]
  set mean $first
  set step 0.0
  set count 0
  # At most four buffers; the last is added only if it takes the mean nearer the target.
  while {$count < 4 && $target - $mean > $step / 2.0} {
    lassign [[$root findITerm A] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$root getName]/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name port_reference -net_name port_reference
    incr count
    set now [reference_mean $clock]
    set step [expr {$now - $mean}]
    set mean $now
    if {$step <= 0.0} { error "port reference: a buffer ahead of [$root getName] moved $clock by $step ps" }
  }
  puts [format "port reference: %s, mean register arrival at SS %.1f ps, 1.1 %.1f ps, %d x %s ahead of %s, now %.1f ps" \
    $clock $first $target $count $cell [$root getName] $mean]
}
