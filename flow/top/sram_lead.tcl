# SRAM CLOCK LEAD AT FF
# Hold into the SRAMs binds at FF, where the tree's delays are about half those at SS, and it
# is set by the registers that launch into each SRAM, not by the median of all registers. Each
# SRAM's buffer therefore moves to the tap whose arrival at FF gives the SRAM's worst input,
# in either mode, the hold that repair keeps, as far as the setup left into the SRAM at SS
# allows. The lead at SS grows with the tree's delay, so a change at FF is scaled by the ratio
# of the pin's arrivals to find what it costs at SS.
set sram_hold_aim $::env(SRAM_LEAD)
set sram_setup_keep 40.0

proc scene_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clk_core arrival at [get_full_name $pin] in $scene"
  }
  return $late
}
proc fast_arrival {tap} {
  return $::tap_arrival($tap)
}

# Worst hold over both modes and corners and worst setup at SS, on the SRAM's inputs.
proc sram_slacks {sram} {
  set hold 1e6
  set setup 1e6
  foreach mode {shift func} {
    set_mode $mode
    foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "clk"} { continue }
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $hold} { set hold $slack }
      set slack [get_property $pin slack_max]
      if {$mode eq "func" && [string is double -strict $slack] && $slack < $setup} { set setup $slack }
    }
  }
  return [list $hold $setup]
}

proc report_sram_leads {round} {
  foreach {sram buffer taps} $::sram_buffers {
    lassign [sram_slacks $sram] hold setup
    set clock [get_pins $sram/clk]
    set tap [[[[ord::get_db_block] findInst $buffer] findITerm A] getNet]
    puts [format "sram lead, round %s: %s on %s, clock pin at %.1f ps (SS) and %.1f ps (FF), hold %.1f ps, setup %.1f ps" \
      $round $sram [$tap getName] [get_property $clock arrival_max_rise] [scene_arrival $clock FF] $hold $setup]
  }
}

report_sram_leads 0

# An SRAM moves later only where its setup is short of what is kept, and a move smaller than
# a few picoseconds is left out, since a tap's own load moves it as much. The other SRAMs'
# buffers are no taps. Each round also keeps every SRAM's best tap so far, by its hold up to
# the aim less any setup short of what is kept, because the taps' loads move each other's
# arrivals and a move can overshoot. At the end each SRAM goes back to its best tap.
set all_taps {}
foreach {sram buffer taps} $sram_buffers {
  set candidates($sram) [lmap tap $taps {expr {[string match *sram_clock* [$tap getName]] ? [continue] : $tap}}]
  lappend all_taps {*}$candidates($sram)
}
set all_taps [lsort -unique $all_taps]
foreach round {1 2 3 4 5} {
  array unset ::tap_arrival
  foreach tap $all_taps {
    set ::tap_arrival($tap) [scene_arrival [driver_pin $tap] FF]
  }
  set moves 0
  foreach {sram buffer taps} $sram_buffers {
    lassign [sram_slacks $sram] hold setup
    set input [[$block findInst $buffer] findITerm A]
    set quality [expr {min($hold, $sram_hold_aim) - max($sram_setup_keep - $setup, 0.0)}]
    if {![info exists best_tap($sram)] || $quality > [lindex $best_tap($sram) 0]} {
      set best_tap($sram) [list $quality [$input getNet]]
    }
    set clock [get_pins $sram/clk]
    set scale [expr {[get_property $clock arrival_max_rise] / [scene_arrival $clock FF]}]
    set shift [expr {min(max($sram_hold_aim - $hold, 0.0), ($setup - $sram_setup_keep) / $scale)}]
    if {abs($shift) < 4.0} { continue }
    lassign [pin_place [[$block findInst $sram] findITerm clk]] pin_x pin_y
    set tap [choose_tap $candidates($sram) [expr {[scene_arrival [driver_pin [$input getNet]] FF] - $shift}] $pin_x $pin_y fast_arrival]
    if {$tap eq [$input getNet]} { continue }
    $input disconnect
    $input connect $tap
    incr moves
  }
  estimate_parasitics -placement
  report_sram_leads $round
  if {$moves == 0} { break }
}
foreach {sram buffer taps} $sram_buffers {
  lassign [sram_slacks $sram] hold setup
  set input [[$block findInst $buffer] findITerm A]
  set quality [expr {min($hold, $sram_hold_aim) - max($sram_setup_keep - $setup, 0.0)}]
  if {$quality < [lindex $best_tap($sram) 0]} {
    $input disconnect
    $input connect [lindex $best_tap($sram) 1]
  }
}
estimate_parasitics -placement
report_sram_leads last
