# PORT REGISTERS
# The chip's port timing runs through the registers that the top's ports reach in one stage,
# and the chip was closed on the 1.1 views, whose arcs carry each of these registers' clock
# arrival. Port reference brings the mean of the new tree back to 1.1's; this step brings each
# port register back near its own 1.1 arrival. PORT_REGISTERS names a table of the 1.1
# arrivals (corner, clock, side, register, ps; made by make port-registers-table on the ECO'd
# top's hand-off parasitics), read at each loaded corner. On the extracted wires, arrivals are
# taken midway between early and late, as the table's are.
#
# Three kinds of change are tried, each only on the clock cells whose fan-out holds port
# registers, no tile or SRAM and at most PORT_REGISTER_FANOUT clock pins:
# - a clock cell (buffer or gate) of another threshold voltage or a neighbouring size, which
#   moves its whole fan-out, more at SS than at FF; each is timed in place and undone;
# - a buffer of PORT_REGISTER_BUFFERS ahead of a clock cell's input, which delays that cell's
#   fan-out. A buffer put in and taken out again leaves the net above it without its routed
#   wire, so each buffer is timed once, ahead of the costliest cell, and its delay is taken for
#   every other cell; each buffer kept is timed again where it stands;
# - taking out a buffer of the tree that drives one clock cell alone, which brings that cell's
#   fan-out earlier by the buffer's delay.
# After routing, a second pass tries only the first kind, between the thresholds of a cell's
# own size (port_register_pass routed), and the ECO routes again what hold repair then adds.
# The change that most lowers the squared excess of the registers' shifts over
# PORT_REGISTER_GOAL (in ps, at every loaded corner) is kept, the registers are timed again,
# and so on until no change lowers it by PORT_REGISTER_GAIN. The goal lies inside the own
# check's 10 ps by what the correction misses and TT may add. Every net whose wire the step
# took away is routed again by the ECO (port_register_nets).
# Timing inside the block moves with the registers; hold is repaired after this step and the
# sign-off run times the rest.
set pr_goal [expr {double($::env(PORT_REGISTER_GOAL))}]
set pr_gain_floor [expr {double($::env(PORT_REGISTER_GAIN))}]
set pr_fanout_limit $::env(PORT_REGISTER_FANOUT)
set pr_buffers $::env(PORT_REGISTER_BUFFERS)
set pr_scenes $corners
set pr_max_moves 120
# On the routed wires (port_register_pass routed) only the other thresholds of a cell's own size
# are tried: they have the same outline and pins, so no wire moves, and buffers put in after
# routing would be timed without their wires.
set pr_routed [expr {[info exists ::port_register_pass] && $::port_register_pass eq "routed"}]

proc pr_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\((clk_core|clk_csr) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "port registers: no arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Targets.
set pr_target [dict create]
set pr_clock [dict create]
set stream [open $::env(PORT_REGISTERS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
  set fields [split $line "\t"]
  lassign $fields scene clock side name arrival
  if {[llength $fields] != 5 || ![string is double -strict $arrival]} {
    error "port registers: line does not parse: $line"
  }
  if {[lsearch -exact $pr_scenes $scene] < 0} { continue }
  dict set pr_target $name $scene $arrival
  dict set pr_clock $name $clock
}
close $stream
if {[dict size $pr_target] == 0} { error "port registers: no register in $::env(PORT_REGISTERS)" }

# Sign-off's extraction reads some branches of the tree later than the flow's (up to 14 ps at
# SS on B10's first port-register build), so each register's reading on the flow's extraction
# takes the correction measured on a routed B10 (PORT_REGISTER_CORRECTION: corner, clock,
# register, sign-off's arrival less the flow's in ps; made by make port-registers-correction).
set pr_correction [dict create]
set stream [open $::env(PORT_REGISTER_CORRECTION)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
  set fields [split $line "\t"]
  lassign $fields scene clock name correction
  if {[llength $fields] != 4 || ![string is double -strict $correction]} {
    error "port registers: correction line does not parse: $line"
  }
  if {[lsearch -exact $pr_scenes $scene] < 0} { continue }
  dict set pr_correction $name $scene $correction
}
close $stream
dict for {name scenes} $pr_target {
  foreach scene $pr_scenes {
    if {![dict exists $pr_correction $name $scene]} { error "port registers: no correction for $name at $scene" }
  }
}

# Clock pin of each port register, in the timer and in the database.
proc pr_clock_iterm {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
  }
  foreach name {CLK CK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}
set pr_pin [dict create]
set pr_iterm [dict create]
dict for {name scenes} $pr_target {
  if {[dict size $scenes] != [llength $pr_scenes]} { error "port registers: $name lacks a corner in the table" }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "port registers: no instance $name" }
  set iterm [pr_clock_iterm $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "port registers: no clock pin on $name" }
  dict set pr_iterm $name $iterm
  dict set pr_pin $name [get_pins "$name/[[$iterm getMTerm] getName]"]
}

# The clock cell driving a net, and the input pin of a clock cell.
proc pr_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "NULL" }
  return [$driver getInst]
}
proc pr_is_clock_cell {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|ICG)} [[$inst getMaster] getName]]
}
proc pr_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

# Fan-out of each clock cell: its clock pins below, and whether a tile or an SRAM is among them.
set pr_below [dict create]
proc pr_fanout {inst} {
  set name [$inst getName]
  if {[dict exists $::pr_below $name]} { return [dict get $::pr_below $name] }
  set pins 0
  set macro 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} { continue }
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {$master eq "atb_tile" || [string match fakeram7_* $master]} {
        set macro 1
      } elseif {[pr_is_clock_cell $cell] && [pr_input $cell] ne "NULL" && [[pr_input $cell] getName] eq [$load getName]} {
        lassign [pr_fanout $cell] below below_macro
        incr pins $below
        if {$below_macro} { set macro 1 }
        if {[string match ICG* $master]} { incr pins }
      } else {
        incr pins
      }
    }
  }
  dict set ::pr_below $name [list $pins $macro]
  return [list $pins $macro]
}

# Chain of clock cells above each port register, and the port registers below each cell.
proc pr_chains {} {
  set ::pr_regs_below [dict create]
  set ::pr_eligible [dict create]
  dict for {name iterm} $::pr_iterm {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set inst [pr_driver $net]
      if {$inst eq "NULL" || ![pr_is_clock_cell $inst]} { break }
      dict lappend ::pr_regs_below [$inst getName] $name
      lassign [pr_fanout $inst] pins macro
      if {!$macro && $pins <= $::pr_fanout_limit} { dict set ::pr_eligible [$inst getName] $inst }
      set input [pr_input $inst]
      if {$input eq "NULL"} { break }
      set net [$input getNet]
    }
  }
}

# Shifts against the 1.1 arrivals.
set pr_shift [dict create]
proc pr_measure {names} {
  foreach name $names {
    set pin [dict get $::pr_pin $name]
    foreach scene $::pr_scenes {
      dict set ::pr_shift $name $scene [expr {[pr_arrival $pin $scene] - [dict get $::pr_target $name $scene] \
        + [dict get $::pr_correction $name $scene]}]
    }
  }
}
proc pr_excess {value} {
  set over [expr {abs($value) - $::pr_goal}]
  return [expr {$over > 0 ? $over * $over : 0.0}]
}
proc pr_cost {names {delta {}}} {
  set cost 0.0
  foreach name $names {
    foreach scene $::pr_scenes {
      set value [dict get $::pr_shift $name $scene]
      if {$delta ne {}} { set value [expr {$value + [dict get $delta $scene]}] }
      set cost [expr {$cost + [pr_excess $value]}]
    }
  }
  return $cost
}
proc pr_report {label} {
  foreach scene $::pr_scenes {
    set low 1e9
    set high -1e9
    set beyond 0
    dict for {name shifts} $::pr_shift {
      set value [dict get $shifts $scene]
      if {$value < $low} { set low $value }
      if {$value > $high} { set high $value }
      if {abs($value) > 10.0} { incr beyond }
    }
    puts [format "port registers %s: %s shift %.1f to %.1f ps, %d of %d beyond 10 ps, cost %.0f" \
      $label $scene $low $high $beyond [dict size $::pr_shift] [pr_cost [dict keys $::pr_shift]]]
  }
}

# Alternatives for a clock cell: the other thresholds of its size and of the sizes next to it.
proc pr_family {master} {
  if {![regexp {^([A-Z]+)x([0-9a-zA-Z]+)_ASAP7_75t_(R|L|SL)$} $master -> kind size vt]} { return {} }
  return [list $kind $size $vt]
}
set pr_sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set family [pr_family [$master getName]]
    if {$family eq {}} { continue }
    lassign $family kind size vt
    if {[lsearch -exact {BUF ICG} $kind] < 0} { continue }
    if {$kind eq "BUF" && [string match "*p*" $size]} { continue }
    if {$kind eq "ICG" && ![regexp {^[0-9]+$} $size]} { continue }
    if {![dict exists $pr_sizes $kind] || [lsearch -exact [dict get $pr_sizes $kind] $size] < 0} {
      dict lappend pr_sizes $kind $size
    }
  }
}
proc pr_size_key {size} {
  regexp {^([0-9]+)(.*)$} $size -> number rest
  return [expr {$number * 10 + ($rest ne "" ? 1 : 0)}]
}
dict for {kind sizes} $pr_sizes {
  dict set pr_sizes $kind [lsort -command {apply {{a b} {expr {[pr_size_key $a] - [pr_size_key $b]}}}} $sizes]
}
proc pr_alternatives {master} {
  set family [pr_family $master]
  if {$family eq {}} { return {} }
  lassign $family kind size vt
  if {![dict exists $::pr_sizes $kind]} { return {} }
  set sizes [dict get $::pr_sizes $kind]
  set at [lsearch -exact $sizes $size]
  if {$at < 0} { return {} }
  set result {}
  set indices [list [expr {$at - 1}] $at [expr {$at + 1}]]
  if {$::pr_routed} { set indices [list $at] }
  foreach index $indices {
    if {$index < 0 || $index >= [llength $sizes]} { continue }
    foreach other {R L SL} {
      set name "${kind}x[lindex $sizes $index]_ASAP7_75t_$other"
      if {$name ne $master && [[ord::get_db] findMaster $name] ne "NULL"} { lappend result $name }
    }
  }
  return $result
}

# Timing of a change: the shift at one register below it, at every loaded corner.
proc pr_probe {name} {
  set pin [dict get $::pr_pin $name]
  set result [dict create]
  foreach scene $::pr_scenes { dict set result $scene [pr_arrival $pin $scene] }
  return $result
}
proc pr_delta {before after} {
  set result [dict create]
  foreach scene $::pr_scenes {
    dict set result $scene [expr {[dict get $after $scene] - [dict get $before $scene]}]
  }
  return $result
}
proc pr_try_swap {cell master probe} {
  set old [[[$::block findInst $cell] getMaster] getName]
  set before [pr_probe $probe]
  replace_cell $cell $master
  set after [pr_probe $probe]
  replace_cell $cell $old
  return [pr_delta $before $after]
}
proc pr_location {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sx / $count / 1000.0}] [expr {$sy / $count / 1000.0}]]
}
set port_register_nets {}
proc pr_insert {iterms cell} {
  foreach iterm $iterms { lappend ::port_register_nets [[$iterm getNet] getName] }
  set pins {}
  foreach iterm $iterms { lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
  return [insert_buffer -buffer_cell $cell -load_pins $pins -location [pr_location $iterms] \
    -buffer_name port_register -net_name port_register]
}
proc pr_name {inst} {
  if {[catch {get_full_name $inst} name]} { set name [$inst getName] }
  return $name
}
proc pr_try_insert {iterms cell probe} {
  set before [pr_probe $probe]
  set inst [pr_insert $iterms $cell]
  set after [pr_probe $probe]
  remove_buffers [pr_name $inst]
  return [pr_delta $before $after]
}

# Candidates: {kind key registers delta detail}. Swaps are timed once for each cell and master,
# and again after the cell changed.
set pr_timed [dict create]
set pr_ahead [dict create]
proc pr_timed_change {key script} {
  if {![dict exists $::pr_timed $key]} { dict set ::pr_timed $key [uplevel 1 $script] }
  return [dict get $::pr_timed $key]
}
# The cost that a change takes off: the registers that several of its parts move take the sum.
proc pr_gain {parts} {
  set moved [dict create]
  foreach part $parts {
    lassign $part names delta
    foreach name $names {
      foreach scene $::pr_scenes {
        set sum [dict get $delta $scene]
        if {[dict exists $moved $name $scene]} { set sum [expr {$sum + [dict get $moved $name $scene]}] }
        dict set moved $name $scene $sum
      }
    }
  }
  set gain 0.0
  dict for {name deltas} $moved {
    foreach scene $::pr_scenes {
      set value [dict get $::pr_shift $name $scene]
      set gain [expr {$gain + [pr_excess $value] - [pr_excess [expr {$value + [dict get $deltas $scene]}]]}]
    }
  }
  return $gain
}

# Candidates: {actions parts}; an action is {swap cell master}, {ahead cell buffer} or
# {remove cell {}}, a part
# {registers shift}. A clock gate that a port reaches is moved by what lies above it and moves
# the registers below it, so it is also offered a change above it (a buffer ahead of it or a
# swap of its driver) together with a swap of itself, which takes that change back below it.
proc pr_swaps {cell inst} {
  set below [dict get $::pr_regs_below $cell]
  set result {}
  if {[llength $below] == 0} { return $result }
  set probe [lindex $below 0]
  set master [[$inst getMaster] getName]
  foreach other [pr_alternatives $master] {
    set delta [pr_timed_change [list swap $cell $master $other] { pr_try_swap $cell $other $probe }]
    lappend result [list [list [list swap $cell $other]] [list [list $below $delta]]]
  }
  return $result
}
proc pr_aheads {cell inst names} {
  set result {}
  foreach buffer $::pr_buffers {
    if {![dict exists $::pr_ahead $buffer]} {
      # Timed once, ahead of the first cell that needs it.
      dict set ::pr_ahead $buffer [pr_try_insert [list [pr_input $inst]] $buffer [lindex $names 0]]
      puts "port registers: $buffer ahead of $cell timed at [dict get $::pr_ahead $buffer]"
    }
    lappend result [list [list [list ahead $cell $buffer]] [list [list $names [dict get $::pr_ahead $buffer]]]]
  }
  return $result
}
# A buffer of the tree that drives one clock cell alone can be taken out; its fan-out then
# comes earlier by the buffer's own delay, read from its pins (a buffer taken out is not put
# back, so this is not timed in place).
proc pr_removals {cell inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} { return {} }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return {} }
  set loads {}
  foreach iterm [[$output getNet] getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
  if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] != 0} { return {} }
  set input [$inst findITerm A]
  if {[$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]] != 0} { return {} }
  set delta [dict create]
  foreach scene $::pr_scenes {
    dict set delta $scene [expr {[pr_arrival [get_pins $cell/A] $scene] - [pr_arrival [get_pins $cell/Y] $scene]}]
  }
  return [list [list [list [list remove $cell {}]] [list [list [dict get $::pr_regs_below $cell] $delta]]]]
}

proc pr_candidates {} {
  set result {}
  dict for {cell inst} $::pr_eligible {
    set below [dict get $::pr_regs_below $cell]
    set names $below
    set gate [dict exists $::pr_target $cell]
    if {$gate} { lappend names $cell }
    if {[pr_cost $names] == 0} { continue }
    set swaps [pr_swaps $cell $inst]
    set aheads {}
    if {!$::pr_routed} {
      set aheads [pr_aheads $cell $inst $names]
      lappend result {*}$aheads {*}[pr_removals $cell $inst]
    }
    lappend result {*}$swaps
    if {!$gate || [llength $swaps] == 0} { continue }
    set above $aheads
    set driver [pr_driver [[pr_input $inst] getNet]]
    if {$driver ne "NULL" && [dict exists $::pr_eligible [$driver getName]]} {
      lappend above {*}[pr_swaps [$driver getName] $driver]
      if {!$::pr_routed} { lappend above {*}[pr_removals [$driver getName] $driver] }
    }
    foreach first $above {
      foreach second $swaps {
        lappend result [list [concat [lindex $first 0] [lindex $second 0]] [concat [lindex $first 1] [lindex $second 1]]]
      }
    }
  }
  return $result
}

pr_chains
pr_measure [dict keys $pr_iterm]
set pr_label [expr {$pr_routed ? "routed" : "placed"}]
pr_report "$pr_label, before"
set moves 0
while {$moves < $pr_max_moves} {
  set best {}
  set best_gain $pr_gain_floor
  foreach candidate [pr_candidates] {
    set gain [pr_gain [lindex $candidate 1]]
    if {$gain > $best_gain} {
      set best $candidate
      set best_gain $gain
    }
  }
  if {$best eq {}} { break }
  lassign $best actions parts
  set count 0
  foreach part $parts { incr count [llength [lindex $part 0]] }
  foreach action $actions {
    lassign $action kind cell detail
    set inst [$block findInst $cell]
    switch $kind {
      swap {
        set old [[$inst getMaster] getName]
        replace_cell $cell $detail
        puts "port registers: $cell $old to $detail"
      }
      ahead {
        set probe [lindex [dict get $pr_regs_below $cell] 0]
        if {[dict exists $pr_target $cell]} { set probe $cell }
        set probe_before [pr_probe $probe]
        set buffer [pr_insert [list [pr_input $inst]] $detail]
        dict set pr_ahead $detail [pr_delta $probe_before [pr_probe $probe]]
        puts "port registers: $detail [pr_name $buffer] ahead of $cell, [dict get $pr_ahead $detail]"
      }
      remove {
        set net [[[$inst findITerm A] getNet] getName]
        remove_buffers $cell
        lappend port_register_nets $net
        puts "port registers: $cell taken out"
      }
    }
    # Timed changes of a changed cell are timed again; the others keep their figures.
    foreach timed [dict keys $pr_timed] {
      if {[lindex $timed 1] eq $cell} { dict unset pr_timed $timed }
    }
  }
  puts [format "port registers: change %d moved %d registers, gain %.0f" [incr moves] $count $best_gain]
  # The change also moves its neighbours a little: every register is timed again, and the new
  # cells join the chains.
  set pr_below [dict create]
  pr_chains
  pr_measure [dict keys $pr_iterm]
}
pr_report "$pr_label, after"
puts "port registers: $moves changes ($pr_label)"
