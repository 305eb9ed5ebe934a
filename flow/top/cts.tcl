source flow/setup.tcl
# Where the chains are stitched after the tree, building the tree (CTS_STEPS=tree), stitching
# the chains (stitch) and repairing the stitched layout (repair) are stages of their own, each
# with the databases that STAGE_INPUT and STAGE_OUTPUT name.
set steps [expr {[info exists ::env(CTS_STEPS)] ? $::env(CTS_STEPS) : "tree repair"}]
if {"tree" ni $steps} {
  set ::clock_tree_built 1
}
read_stage [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : "4_place"}]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

if {"tree" in $steps} {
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
  # Each SRAM gets a buffer of its own beside its clock pin, fed from a net of the tree whose
  # arrival puts the pin about 50 ps ahead of the registers' median. A tap is followed from the
  # SRAM's old net through buffers and inverters, with the root's polarity. Hung straight on a
  # tree net, the pin's load had slowed that net's whole branch.
  proc buffer_like {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
  }
  proc inverting {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
  }
  proc tree_taps {root_net} {
    set taps {}
    set queue [list $root_net 0]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net parity]
      if {$parity == 0} { lappend taps $net }
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {![$sink isInputSignal] || ![buffer_like $inst]} { continue }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet] [expr {$parity ^ [inverting $inst]}]
          }
        }
      }
    }
    return $taps
  }
  proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  proc driver_pin {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  }

  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match */u_icg/* [get_full_name $pin]]} { continue }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set register_median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set sram_lead 50.0
  set sram_buffer_delay 45.0
  set tap_aim [expr {$register_median - $sram_lead - $sram_buffer_delay}]
  puts [format "sram taps: register median %.1f ps, taps aimed at %.1f ps" $register_median $tap_aim]

  # A tap costs its miss of the aim and 0.3 ps for each micron from the SRAM's pin, since a
  # long wire to the buffer has a slow edge. The aim is a late arrival at SS unless another
  # measure is named.
  proc late_arrival {tap} {
    return [get_property [driver_pin $tap] arrival_max_rise]
  }
  proc choose_tap {taps aim pin_x pin_y {arrival late_arrival}} {
    set best ""
    set best_cost 1e12
    foreach tap $taps {
      set miss [expr {abs([$arrival $tap] - $aim)}]
      lassign [pin_place [$tap getFirstOutput]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set cost [expr {$miss + 0.3 * $distance}]
      if {$cost < $best_cost} {
        set best $tap
        set best_cost $cost
      }
    }
    return $best
  }

  # The builder sized each tap's driver for its own branch alone. With an SRAM buffer and its
  # wire hung on, a BUFx2 tap slowed its whole branch by about 40 ps (107 ps of slew at SS), and
  # its registers missed the port budgets' 5% of the mean. A buffer below x6 that drives a tap
  # is swapped for the BUFx6f of its threshold voltage.
  proc strengthen_tap {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} { return }
    set stronger [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavour]
    if {$stronger eq "NULL"} { return }
    $inst swapMaster $stronger
    puts "sram tap driver: [$inst getName] $master to [$stronger getName]"
  }

  set sram_buffers {}
  foreach {pin net_name} $sram_clocks {
    set taps [lmap tap [tree_taps [$block findNet $net_name]] {
      expr {[driver_pin $tap] eq "" ? [continue] : $tap}
    }]
    lassign [pin_place $pin] pin_x pin_y
    set best [choose_tap $taps $tap_aim $pin_x $pin_y]
    if {$best eq ""} {
      error "cts: no tap on $net_name for [[$pin getInst] getName]"
    }
    $pin connect $best
    strengthen_tap $best
    set sram [[$pin getInst] getName]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $sram/clk] \
      -location [list $pin_x $pin_y] -buffer_name sram_clock -net_name sram_clock]
    lappend sram_buffers $sram [get_full_name $buffer] $taps
  }

  # The wire from the tap to the buffer adds a delay that the aim can't know, so each SRAM
  # moves once or twice to the tap that corrects its measured arrival.
  set sram_aim [expr {$register_median - $sram_lead}]
  foreach round {1 2} {
    estimate_parasitics -placement
    foreach {sram buffer taps} $sram_buffers {
      set error [expr {[get_property [get_pins $sram/clk] arrival_max_rise] - $sram_aim}]
      if {abs($error) < 15.0} { continue }
      set input [[$block findInst $buffer] findITerm A]
      set driver_arrival [get_property [driver_pin [$input getNet]] arrival_max_rise]
      lassign [pin_place [[$block findInst $sram] findITerm clk]] pin_x pin_y
      set tap [choose_tap $taps [expr {$driver_arrival - $error}] $pin_x $pin_y]
      $input disconnect
      $input connect $tap
      strengthen_tap $tap
    }
  }
  estimate_parasitics -placement
  foreach {sram buffer taps} $sram_buffers {
    set input [[$block findInst $buffer] findITerm A]
    puts [format "sram tap: %s on %s, clock pin at %.1f ps for an aim of %.1f ps" $sram \
      [[$input getNet] getName] [get_property [get_pins $sram/clk] arrival_max_rise] $sram_aim]
  }

  # LATE GATED BRANCHES
  # The tree builder left some clock gates' branches late: the stream input's held words at the
  # west edge landed 54 ps after the mean, past the port registers' 5% (sign-off clocks,
  # port_skew). A gate whose registers land more than 20 ps after the median moves to the tap
  # nearby, of the root's polarity, that corrects it by what was measured.
  proc branch_registers {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} { continue }
        set inst [$sink getInst]
        if {[buffer_like $inst]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
          }
        } elseif {[[$sink getMTerm] getSigType] eq "CLOCK" || [[$sink getMTerm] getName] eq "CLK"} {
          lappend pins [get_pins [$inst getName]/[[$sink getMTerm] getName]]
        }
      }
    }
    return $pins
  }
  set root_taps [lmap tap [tree_taps [$block findNet clk_core]] {
    expr {[driver_pin $tap] eq "" || [string match sram_clock* [$tap getName]] ? [continue] : $tap}
  }]
  set late_limit 20.0
  proc branch_lateness {pins median} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins] - $median}]
  }
  # Two rounds, since a move changes the loads of both taps. A move that doesn't bring the
  # branch nearer the median is taken back.
  foreach round {1 2} {
    estimate_parasitics -placement
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} { continue }
      set gclk [[$inst findITerm GCLK] getNet]
      set clock_in [$inst findITerm CLK]
      if {$gclk eq "NULL" || [$clock_in getNet] eq "NULL"} { continue }
      set pins [branch_registers $gclk]
      if {[llength $pins] == 0} { continue }
      set late [branch_lateness $pins $register_median]
      if {$late <= $late_limit} { continue }
      set old_net [$clock_in getNet]
      set driver_arrival [get_property [driver_pin $old_net] arrival_max_rise]
      lassign [pin_place $clock_in] pin_x pin_y
      set tap [choose_tap $root_taps [expr {$driver_arrival - $late}] $pin_x $pin_y]
      $clock_in disconnect
      $clock_in connect $tap
      estimate_parasitics -placement
      set now [branch_lateness $pins $register_median]
      if {abs($now) >= abs($late)} {
        $clock_in disconnect
        $clock_in connect $old_net
        estimate_parasitics -placement
        set tap $old_net
        set now $late
      }
      puts [format "late branch, round %d: %s, %d registers %.1f ps late, from %s to %s, now %.1f ps" $round \
        [$inst getName] [llength $pins] $late [$old_net getName] [$tap getName] $now]
    }
  }
  detailed_placement
}

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
source flow/top/modes.tcl
estimate_parasitics -placement
if {"tree" in $steps && [info exists ::env(SRAM_LEAD)]} {
  source flow/top/sram_lead.tcl
}

if {"stitch" in $steps} {
  # SCAN CHAINS BY CLOCK LEAF
  # The ECO'd top's chain lengths are kept to their parity, so that the chip's chain
  # descriptions still invert where they did.
  set scan_chains {clk_core {32 33 34 35} clk_csr {36}}
  set scan_reference_lengths {32 3457 33 3425 34 3425 35 3425 36 75}
  set scan_order leaf
  source flow/scan_stitch.tcl

  # Each link is a new load on a flop's output net, repaired like any other.
  estimate_parasitics -placement
  repair_design_with_scan_enable
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

if {"repair" in $steps} {
  # TIMING REPAIR
  # Setup is judged at SS and hold at both corners, in both modes. The SRAMs' inputs need 50 ps
  # of hold at every corner.
  set setup_margin 10
  set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
  repair_design_with_scan_enable
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach pin [get_pins -hierarchical */u_ram/clk] {
  puts [format "sram clock: %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}

write_db $level_dir/[expr {[info exists ::env(STAGE_OUTPUT)] ? $::env(STAGE_OUTPUT) : "5_cts"}].odb
