source flow/setup.tcl
set ::clock_tree_built 1
read_stage 6_route
source flow/top/modes.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# LIMITS ON EXTRACTED WIRES
# Global routes' estimates left a slow edge that extraction shows (0.323 ns against 0.32), so
# slews and loads are repaired once more on the routed wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_check_types -max_slew -max_capacitance -violators
if {[info exists ::env(EARLY_CLOCK_LIMIT)]} {
  source flow/top/early_clocks.tcl
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
if {[info exists ::env(PORT_REFERENCE)]} {
  source flow/top/port_reference.tcl
}
if {[info exists ::env(PORT_REGISTERS)]} {
  source flow/top/port_registers.tcl
}
remove_fillers
global_route -start_incremental
repair_design_with_scan_enable -slew_margin 10 -cap_margin 10

# WEAK DRIVERS ON LONG WIRES
# Sign-off's extraction read 398 ps of slew at SS, over the 320 ps limit, on 108 um of routed
# wire behind an INVx1 that the routed top read at 70 ps. Where WIRE_LIMIT is given, every
# x1 driver of a longer routed wire is swapped for its x3 or x2 twin of the same threshold.
if {[info exists ::env(WIRE_LIMIT)]} {
  set swapped 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$wire getLength] <= $::env(WIRE_LIMIT) * 1000} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^([A-Z0-9]+)x1(_ASAP7_75t_[A-Z]+)$} $master -> cell flavour]} { continue }
      foreach size {3 2} {
        set twin [[ord::get_db] findMaster ${cell}x$size$flavour]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          puts "wire: [$inst getName] $master to [$twin getName], [format %.1f [expr {[$wire getLength] / 1000.0}]] um on [$net getName]"
          incr swapped
          break
        }
      }
    }
  }
  puts "wire: $swapped drivers of wires over $::env(WIRE_LIMIT) um swapped"
}

# HOLD ON EXTRACTED WIRES
# Where the earlier stages keep only a small hold margin (HOLD_MARGIN given), the few paths that
# routing took further are repaired here, with the margin that sign-off's own extraction needs.
if {[info exists ::env(HOLD_MARGIN)]} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement

# Nets of every cell that was added, resized or moved are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
# A net whose wire the port-register step took away is routed again as well.
if {[info exists ::env(PORT_REGISTERS)]} {
  foreach name $port_register_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
}
puts "eco: [dict size $touched] nets routed again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

detailed_route -output_drc $level_dir/reports/eco_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer M7 -verbose 1

# PORT REGISTERS ON THE ROUTED WIRES
# The first port-register pass timed the buffers it put in without their wires. On the routed
# and extracted wires a second pass swaps thresholds only, which keeps every outline, pin and
# wire; hold is then repaired again with the same margin, and what that adds is placed and
# routed as above.
if {[info exists ::env(PORT_REGISTERS)]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  proc routed_key {inst} {
    return [list [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation]]
  }
  set routed_before [dict create]
  foreach inst [$block getInsts] { dict set routed_before [$inst getName] [routed_key $inst] }
  set port_register_pass routed
  source flow/top/port_registers.tcl
  remove_fillers
  global_route -start_incremental
  if {[info exists ::env(HOLD_MARGIN)]} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_before $name] && [dict get $routed_before $name] eq [routed_key $inst]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  puts "eco: [dict size $touched] nets routed again after the routed pass"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
  global_connect
  check_placement
  detailed_route -output_drc $level_dir/reports/eco_drc_routed.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1
}
if {[info exists ::env(PORT_REGISTERS)]} {
  # The port-register step takes wires away; every net of two pins or more must have one again.
  set unwired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[incr unwired] <= 10} { puts "eco: [$net getName] has no wire" }
  }
  puts "eco: $unwired nets of two pins or more have no wire"
  if {$unwired > 0} { error "eco: $unwired nets have no wire after routing" }
}
write_db $level_dir/6_eco.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[info exists ::env(PORT_REGISTERS)]} {
  pr_measure [dict keys $pr_iterm]
  pr_report final
}
