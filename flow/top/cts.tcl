source flow/setup.tcl
read_stage 4_place
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUFFERS
buffer_ports -inputs -outputs
detailed_placement

# SRAM CLOCK PINS
# The SRAMs leave the tree while it is built, since the builder would balance them with the
# tiles' clock pins. They join it afterwards one level ahead of the register leaves.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} { continue }
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [[$pin getNet] getName]
  $pin disconnect
}

# CLOCK TREE
# The tiles' clock pins are balanced with their insertion delay from the tile's timing view,
# so that the tiles' registers meet the top's.
set max_skew 40
clock_tree_synthesis -max_skew $max_skew -sink_clustering_size 24 -apply_ndr half

# SRAM TAPS
# From the SRAM's old net, the tree is followed through buffers and inverters. A net that
# feeds a leaf buffer, with the root's polarity, is a tap about one buffer ahead of the
# registers; the tap nearest the SRAM's clock pin takes it.
proc buffer_like {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}
proc inverting {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
  }
  return $sinks
}
proc leaf_buffer {inst} {
  set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$out getNet]
  if {$net eq "NULL"} { return 0 }
  foreach sink [net_sinks $net] {
    if {![buffer_like [$sink getInst]]} { return 1 }
  }
  return 0
}
proc tree_taps {root_net} {
  set taps {}
  set queue [list $root_net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net parity]
    set feeds_leaf 0
    foreach sink [net_sinks $net] {
      set inst [$sink getInst]
      if {![buffer_like $inst]} { continue }
      if {[leaf_buffer $inst]} { set feeds_leaf 1 }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet] [expr {$parity ^ [inverting $inst]}]
        }
      }
    }
    if {$feeds_leaf && $parity == 0} { lappend taps $net }
  }
  return $taps
}
proc tap_distance {net pin} {
  lassign [$pin getAvgXY] found x y
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 1e12 }
  lassign [$driver getAvgXY] found dx dy
  return [expr {abs($dx - $x) + abs($dy - $y)}]
}
foreach {pin net_name} $sram_clocks {
  set taps [tree_taps [$block findNet $net_name]]
  if {[llength $taps] == 0} {
    error "cts: no tap on $net_name for [[$pin getInst] getName]"
  }
  set best [lindex $taps 0]
  foreach tap $taps {
    if {[tap_distance $tap $pin] < [tap_distance $best $pin]} { set best $tap }
  }
  $pin connect $best
  puts [format "sram tap: %s on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
    [expr {[tap_distance $best $pin] / 1000.0}]]
}

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
source flow/top/modes.tcl
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Setup is judged at SS and hold at both corners, in both modes. The SRAMs' inputs need 50 ps
# of hold at every corner.
set setup_margin 10
set hold_margin 10
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}

write_db $level_dir/5_cts.odb
