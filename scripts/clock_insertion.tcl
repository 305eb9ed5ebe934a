set check [string trim "clock_insertion [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]"]
source scripts/flat_design.tcl

if {$clocks ne "propagated"} { stop "the insertion delay needs propagated clocks" }

# A pin's arrival is taken midway between its early and late arrival, which takes out the
# SDC's symmetric derates and leaves the tree's own delay.
proc nominal {pin} {
  set early [string trim [get_property $pin arrival_min_rise]]
  set late [string trim [get_property $pin arrival_max_rise]]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    return ""
  }
  expr {($early + $late) / 2}
}

# CLOCK PORTS
# Every figure counts from the port's own arrival, so that a latency set at the port is
# taken out. The SDC's driving cell still sets the slew into the first buffer.
foreach clock {clk_core clk_csr} {
  set port [get_ports -quiet $clock]
  if {[llength $port] != 1} { stop "no port $clock" }
  set arrival [nominal $port]
  if {$arrival eq ""} { stop "no arrival at the port $clock" }
  set origin($clock) $arrival
}

# SINKS
# Register clock pins on the rising edge of each clock, with the SRAMs' clock pins and the
# tiles' clock pins kept apart. Clock gates are no sinks, since their registers are counted.
set groups {}
proc add_sink {group pin clock} {
  set arrival [nominal $pin]
  if {$arrival eq ""} {
    fail "no $clock arrival at [plain_name $pin]"
    return
  }
  dict lappend ::groups $group [expr {$arrival - $::origin($clock)}]
}

set srams {}
foreach cell [get_cells -quiet *] {
  if {[string match fakeram7_* [get_property $cell ref_name]]} { lappend srams $cell }
}
if {[llength $srams] != 16} { stop "[llength $srams] SRAMs (fakeram7_*), not 16" }
foreach sram $srams {
  set pin [get_pins -quiet -of_objects $sram -filter "lib_pin_name == clk"]
  if {[llength $pin] != 1} { stop "no clock pin on [plain_name $sram]" }
  add_sink sram_clock_pins $pin clk_core
}

foreach tile $tiles {
  set pin [get_pins -quiet $tile/clk_core]
  if {[llength $pin] != 1} { stop "no pin $tile/clk_core" }
  add_sink tile_clock_pins $pin clk_core
}

foreach clock {clk_core clk_csr} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram7_* [get_property $cell ref_name]]} { continue }
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} { set gate 1 }
    }
    if {$gate} { continue }
    set name [plain_name $pin]
    if {$clock eq "clk_csr"} {
      add_sink csr_registers $pin clk_csr
      continue
    }
    set group top_registers
    foreach tile $tiles {
      if {[string match $tile/* $name]} { set group ${tile}_registers }
    }
    add_sink $group $pin clk_core
  }
}

# Registers clocked on a falling edge would be missed above, so they are counted and named.
foreach clock {clk_core clk_csr} {
  set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
  if {[llength $falling] > 0} {
    fail "[llength $falling] registers on the falling edge of $clock, such as [plain_name [lindex $falling 0]]"
  }
}

set order [list top_registers]
foreach tile $tiles { lappend order ${tile}_registers }
lappend order tile_clock_pins sram_clock_pins csr_registers
foreach group $order {
  if {![dict exists $groups $group]} { fail "no sink in $group" }
}

# The tiles' registers together, and the registers of both levels, whose spread is the skew
# across the hierarchy.
set all_tiles {}
foreach tile $tiles {
  if {[dict exists $groups ${tile}_registers]} {
    set all_tiles [concat $all_tiles [dict get $groups ${tile}_registers]]
  }
}
dict set groups tile_registers $all_tiles
set both $all_tiles
if {[dict exists $groups top_registers]} { set both [concat [dict get $groups top_registers] $both] }
dict set groups core_registers $both
set order [linsert $order 0 core_registers]
set order [linsert $order 2 tile_registers]

# SUMMARY
puts "\nClock insertion delay at $corner, ps from the clock port (midway between early and late)"
puts $inputs
puts [format "port arrival clk_core %.1f ps, clk_csr %.1f ps" $origin(clk_core) $origin(clk_csr)]
puts [format "%-18s %7s %9s %9s %9s" sinks count min mean max]
set count 0
foreach group $order {
  if {![dict exists $groups $group] || [llength [dict get $groups $group]] == 0} { continue }
  set values [lsort -real [dict get $groups $group]]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  puts [format "%-18s %7d %9.1f %9.1f %9.1f" $group [llength $values] [lindex $values 0] \
    [expr {$sum / [llength $values]}] [lindex $values end]]
  if {$group ni {core_registers tile_registers}} { incr count [llength $values] }
}

if {$failures > 0} {
  foreach message $fail_messages { puts "FAIL $check: $message" }
  exit 1
}
puts "PASS $check: $count sinks measured"
