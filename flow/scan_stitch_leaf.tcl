# Chains stitched after the clock tree keep the flops of each leaf net (a leaf buffer's or a
# clock gate's output) together, so that a scan link joins two leaves only where a chain passes
# from one leaf to the next. Sourced from scan_stitch.tcl, whose procedures it uses.

proc distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

# LEAVES
# Each flop is {instance x y}, at the centre of its cell.
set leaf_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  dict lappend leaf_flops [[$inst findITerm CLK] getNet] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets that a clock net drives through tree buffers, inverters and clock gates.
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend children [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      lappend children [[$inst findITerm Y] getNet]
    }
  }
  return [lsearch -all -inline -not -exact $children NULL]
}

# Flop count and the sums of their places under a clock net, as {net x_sum y_sum count}.
proc subtree_weight {net leaf_flops} {
  if {[info exists ::scan_weights($net)]} { return $::scan_weights($net) }
  set x 0
  set y 0
  set count 0
  if {[dict exists $leaf_flops $net]} {
    foreach flop [dict get $leaf_flops $net] {
      incr x [lindex $flop 1]
      incr y [lindex $flop 2]
      incr count
    }
  }
  foreach child [clock_children $net] {
    lassign [subtree_weight $child $leaf_flops] - child_x child_y child_count
    incr x $child_x
    incr y $child_y
    incr count $child_count
  }
  set ::scan_weights($net) [list $net $x $y $count]
  return $::scan_weights($net)
}

proc centre {net leaf_flops} {
  lassign [subtree_weight $net $leaf_flops] - x y count
  return [list $net [expr {$x / $count}] [expr {$y / $count}]]
}

# LEAF ORDER
# The leaves of a clock follow its tree depth first from the clock port, each branch's children
# nearest first. Consecutive leaves are then neighbours on the die and share most of their
# clock path, whose derates the reconvergence credit takes back, so a link between them meets
# hold much as a link inside a leaf does.
proc tree_leaves {net from leaf_flops} {
  set leaves {}
  if {[dict exists $leaf_flops $net]} {
    lappend leaves $net
  }
  set place $from
  set pending {}
  foreach child [clock_children $net] {
    if {[lindex [subtree_weight $child $leaf_flops] 3] > 0} { lappend pending [centre $child $leaf_flops] }
  }
  while {[llength $pending] > 0} {
    set nearest 0
    for {set i 1} {$i < [llength $pending]} {incr i} {
      if {[distance $place [lindex $pending $i]] < [distance $place [lindex $pending $nearest]]} { set nearest $i }
    }
    set child [lindex $pending $nearest 0]
    set pending [lreplace $pending $nearest $nearest]
    lappend leaves {*}[tree_leaves $child $place $leaf_flops]
    set place [centre [lindex $leaves end] $leaf_flops]
  }
  return $leaves
}

set dbu [$block getDbUnitsPerMicron]
puts "scan: [tcl::mathop::+ {*}[lmap {net flops} $leaf_flops {llength $flops}]] scan flops on [dict size $leaf_flops] clock leaves"

# CUTS
# A clock's leaves are cut into as many runs as it has chains, each cut within 2% of its share
# of the flops, so that the chains are balanced within 2% and a flop. Where the reference
# lengths are given, the runs must have the reference's parities, and each chain takes a run of
# its own parity. A long stretch of even leaves can leave no such cut, so the runs may start
# further along the order and wrap round to its start: the first rotation that has a cut within
# the balance is taken, and its most balanced cut. The result is the rotation and a list of
# {chain first_leaf last_leaf} runs in the rotated order.
proc cut_chains {sizes chains reference_lengths} {
  set count [llength $sizes]
  set total [tcl::mathop::+ {*}$sizes]
  set share [expr {double($total) / [llength $chains]}]
  set window [expr {max($share / 50, [tcl::mathfunc::max {*}$sizes])}]
  set wanted [lsort [lmap chain $chains {
    expr {[dict exists $reference_lengths $chain] ? [dict get $reference_lengths $chain] % 2 : "-"}
  }]]
  set best ""
  for {set rotation 0} {$rotation < $count} {incr rotation} {
    set before [list 0]
    foreach size [concat [lrange $sizes $rotation end] [lrange $sizes 0 $rotation-1]] {
      lappend before [expr {[lindex $before end] + $size}]
    }
    set options {{0}}
    for {set k 1} {$k < [llength $chains]} {incr k} {
      set candidates {}
      for {set end 1} {$end < $count} {incr end} {
        if {abs([lindex $before $end] - $k * $share) <= $window} { lappend candidates $end }
      }
      set options [concat {*}[lmap option $options {lmap end $candidates {
        expr {$end > [lindex $option end] ? [list {*}$option $end] : [continue]}
      }}]]
    }
    foreach option $options {
      lappend option $count
      set lengths [lmap first [lrange $option 0 end-1] last [lrange $option 1 end] {
        expr {[lindex $before $last] - [lindex $before $first]}
      }]
      set parities [lmap length $lengths chain $chains {
        expr {[dict exists $reference_lengths $chain] ? $length % 2 : "-"}
      }]
      set longest [tcl::mathfunc::max {*}$lengths]
      set spread [expr {$longest - [tcl::mathfunc::min {*}$lengths]}]
      set cost [list [expr {$wanted ne [lsort $parities]}] [expr {$spread > 1 + $longest / 50}] \
        [expr {$rotation > 0}] $spread]
      if {$best eq "" || [cost_below $cost $best_cost]} {
        set best [list $rotation $option $lengths]
        set best_cost $cost
      }
    }
    if {$best ne "" && [lrange $best_cost 0 1] eq {0 0}} { break }
  }
  if {$best eq ""} {
    error "scan: no cut of $count leaves into [llength $chains] chains"
  }
  lassign $best rotation option lengths
  set free [lmap first [lrange $option 0 end-1] last [lrange $option 1 end] length $lengths {
    list $first [expr {$last - 1}] $length
  }]
  set runs {}
  foreach chain $chains {
    set pick 0
    if {[dict exists $reference_lengths $chain]} {
      set parity [expr {[dict get $reference_lengths $chain] % 2}]
      for {set i 0} {$i < [llength $free]} {incr i} {
        if {[lindex $free $i 2] % 2 == $parity} {
          set pick $i
          break
        }
      }
    }
    lappend runs [list $chain {*}[lrange [lindex $free $pick] 0 1]]
    set free [lreplace $free $pick $pick]
  }
  return [list $rotation $runs]
}

proc cost_below {a b} {
  foreach x $a y $b {
    if {$x != $y} { return [expr {$x < $y}] }
  }
  return 0
}

# PATH THROUGH A LEAF
# From the flop nearest to the last one, the nearest flop next, and then parts of the path
# reversed while that shortens it.
proc leaf_path {flops from} {
  set path {}
  set last $from
  while {[llength $flops] > 0} {
    set nearest 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      if {[distance $last [lindex $flops $i]] < [distance $last [lindex $flops $nearest]]} { set nearest $i }
    }
    set last [lindex $flops $nearest]
    lappend path $last
    set flops [lreplace $flops $nearest $nearest]
  }
  set count [llength $path]
  set shortened 1
  while {$shortened} {
    set shortened 0
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set gain [expr {[distance [lindex $path $i-1] [lindex $path $i]] - [distance [lindex $path $i-1] [lindex $path $j]]}]
        if {$j < $count - 1} {
          incr gain [expr {[distance [lindex $path $j] [lindex $path $j+1]] - [distance [lindex $path $i] [lindex $path $j+1]]}]
        }
        if {$gain > 0} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set shortened 1
        }
      }
    }
  }
  return $path
}

# ENDS
# The tree's stage buffered only the ports that switched then. The first flop takes the net
# behind any buffers of the scan input, and the last flop drives the scan output, or the
# buffer ahead of it, in place of the tie cell.
proc chain_start {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {[llength [$net getITerms]] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} { break }
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

proc chain_end {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  set driver [$old getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set behind [[$input getNet] getFirstOutput]
    if {$behind eq "NULL" || ![string match BUF* [[[$behind getInst] getMaster] getName]]} {
      set old [$input getNet]
      $input disconnect
      $input connect $net
      drop_unloaded $old
      return
    }
    set driver $behind
  }
  $bterm disconnect
  $bterm connect $net
  drop_unloaded $old
}

proc pin_place {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list "" [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# STITCH
if {![info exists scan_reference_lengths]} {
  set scan_reference_lengths {}
}
set new_nets 0
set link_length 0
set boundary_length 0
set reached {}
dict for {clock chains} $scan_chains {
  set leaves [tree_leaves [[$block findBTerm $clock] getNet] [pin_place $clock] $leaf_flops]
  if {[llength $leaves] == 0} {
    error "scan: no scan flops on $clock"
  }
  lappend reached {*}$leaves
  lassign [cut_chains [lmap net $leaves {llength [dict get $leaf_flops $net]}] $chains $scan_reference_lengths] rotation runs
  if {$rotation > 0} {
    puts "scan: $clock's tree order is taken from its leaf $rotation on, and from its first leaf after its last"
    set leaves [concat [lrange $leaves $rotation end] [lrange $leaves 0 $rotation-1]]
  }
  foreach run $runs {
    lassign $run chain first last_leaf
    set previous [chain_start "scan_in\[$chain\]"]
    set last [pin_place "scan_in\[$chain\]"]
    set length 0
    foreach net [lrange $leaves $first $last_leaf] {
      set path [leaf_path [dict get $leaf_flops $net] $last]
      incr boundary_length [distance $last [lindex $path 0]]
      foreach flop $path {
        incr link_length [distance $last $flop]
        set last $flop
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_link_[incr new_nets]"]
          [$inst findITerm QN] connect $previous
        }
        incr length
      }
    }
    chain_end "scan_out\[$chain\]" $previous
    puts "scan: chain $chain on $clock, $length flops"
    set note ""
    if {[dict exists $scan_reference_lengths $chain]} {
      set reference [dict get $scan_reference_lengths $chain]
      set note [expr {($length - $reference) % 2 ? ", parity changed from" : ", parity kept from"}]
      append note " $reference flops"
    }
    puts "scan: chain $chain takes leaves $first to $last_leaf of $clock's tree order$note"
  }
}
foreach net $reached {
  dict unset leaf_flops $net
}
if {[dict size $leaf_flops] > 0} {
  error "scan: [llength [concat {*}[dict values $leaf_flops]]] scan flops on [dict size $leaf_flops] leaves reach no chain's clock"
}
puts [format "scan: links of %.0f um from the scan inputs to the last flops, %.0f um of them into a leaf" \
  [expr {double($link_length) / $dbu}] [expr {double($boundary_length) / $dbu}]]
