# Chains are stitched by location after a first global placement. Each clock domain's scan
# flops are cut into as many vertical strips as it has chains, and every chain snakes through
# its strip in bands of eight rows.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {8 * $row_height}]

proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc snake_order {band a b} {
  set band_a [expr {int([lindex $a 2] / $band)}]
  set band_b [expr {int([lindex $b 2] / $band)}]
  if {$band_a != $band_b} { return [expr {$band_a - $band_b}] }
  set direction [expr {$band_a % 2 ? -1 : 1}]
  return [expr {$direction * ([lindex $a 1] - [lindex $b 1])}]
}

proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} { return }
    set next "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} { set next [$input getNet] }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Chains stitched after the clock tree follow its leaves instead (scan_order leaf).
if {[info exists scan_order] && $scan_order eq "leaf"} {
  source flow/scan_stitch_leaf.tcl
  return
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $inst $x $y]
}

dict for {clock chains} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "scan: no scan flops on $clock"
  }
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set per_chain [expr {([llength $flops] + [llength $chains] - 1) / [llength $chains]}]
  set strip 0
  foreach chain $chains {
    set members [lrange $flops [expr {$strip * $per_chain}] [expr {($strip + 1) * $per_chain - 1}]]
    incr strip
    set previous [$block findNet "scan_in\[$chain\]"]
    foreach entry [lsort -command [list snake_order $band] $members] {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    $port connect $previous
    drop_unloaded $old_net
    puts "scan: chain $chain on $clock, [llength $members] flops"
  }
  dict unset domains $clock
}
dict for {clock flops} $domains {
  error "scan: [llength $flops] scan flops on '$clock' belong to no chain"
}
