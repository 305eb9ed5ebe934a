set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)

# TARGETS
set targets {
  tile {
    design atb_tile utilization 58 aspect {0.60 0.70}
    pins {* {bottom M5}}
    chains {clk_core {0 1 2 3}}
  }
  top {
    design sanya_atb utilization 52 channel 10
    pins {s_kv_* {left M6} s_qd_* {left M6} csr_* {left M6} scan_* {left M6}
          clk_core {bottom M5} clk_csr {left M6} rst_* {left M6} m_ret_* {bottom_east M5}}
    chains {clk_core {32 33 34 35} clk_csr {36}}
    tiles {u_tile0 R0 u_tile1 R0 u_tile2 R0 u_tile3 R0
           u_tile4 R180 u_tile5 R180 u_tile6 R180 u_tile7 R180}
    tile_chains 32
  }
}
set target [dict get $targets $level]
set design [dict get $target design]

set passed 0
set failed 0
proc result {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(MACRO_LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc points {polygon} {
  set vector [$polygon getPoints]
  set result {}
  for {set i 0} {$i < [$vector size] - 1} {incr i} {
    set point [$vector get $i]
    lappend result [expr {[$point getX] / double($::dbu)}] [expr {[$point getY] / double($::dbu)}]
  }
  return $result
}
proc shoelace {coordinates} {
  set area 0.0
  set count [expr {[llength $coordinates] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set area [expr {$area + [lindex $coordinates [expr {2 * $i}]] * [lindex $coordinates [expr {2 * $j + 1}]] \
      - [lindex $coordinates [expr {2 * $j}]] * [lindex $coordinates [expr {2 * $i + 1}]]}]
  }
  return [expr {abs($area) / 2}]
}

# Whether a point lies inside the die polygon (ray casting).
proc inside_die {x y} {
  set inside 0
  set coordinates $::die_points
  set count [expr {[llength $coordinates] / 2}]
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    lassign [lrange $coordinates [expr {2 * $i}] [expr {2 * $i + 1}]] xi yi
    lassign [lrange $coordinates [expr {2 * $j}] [expr {2 * $j + 1}]] xj yj
    if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / ($yj - $yi) + $xi} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

set die_points [points [$block getDieAreaPolygon]]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# UTILIZATION
# The core is the die polygon less the margin to the first row on every side. For a
# rectilinear outline that is A - P*m + (convex - concave corners)*m^2.
set margin 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set margin [expr {min($margin, ([$box xMin] - [$die xMin]) / double($dbu), ([$box yMin] - [$die yMin]) / double($dbu))}]
}
set corner_count [expr {[llength $die_points] / 2}]
set perimeter 0.0
for {set i 0} {$i < $corner_count} {incr i} {
  set j [expr {($i + 1) % $corner_count}]
  set perimeter [expr {$perimeter + abs([lindex $die_points [expr {2 * $j}]] - [lindex $die_points [expr {2 * $i}]]) \
    + abs([lindex $die_points [expr {2 * $j + 1}]] - [lindex $die_points [expr {2 * $i + 1}]])}]
}
set concave [expr {($corner_count - 4) / 2}]
set convex [expr {$corner_count - $concave}]
set core_area [expr {[shoelace $die_points] - $perimeter * $margin + ($convex - $concave) * $margin * $margin}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} { continue }
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
set goal [dict get $target utilization]
result [expr {$utilization >= $goal - 1 && $utilization <= $goal + 8}] utilization \
  [format "%.1f%% of a %.0f um2 core (%d corners), target %d%% at sizing, up to %d%% after repair" \
    $utilization $core_area $corner_count $goal [expr {$goal + 8}]]

# OUTLINE
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] low high
  set aspect [expr {$die_height / $die_width}]
  result [expr {$aspect >= $low && $aspect <= $high}] outline \
    [format "%.1f x %.1f um, height over width %.2f (long side along the arm)" $die_width $die_height $aspect]
} else {
  set notch_ok [expr {$corner_count == 6 && abs($die_width - 2 * $die_height) < 0.5}]
  result $notch_ok outline [format "%.1f x %.1f um with %d corners" $die_width $die_height $corner_count]
}

# NOTCH AND OUTLINE KEEP-OUT
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMax]] {
    set px [expr {($x + ($x == [$box xMax] ? -1 : 1)) / double($dbu)}]
    set py [expr {($y + ($y == [$box yMax] ? -1 : 1)) / double($dbu)}]
    if {![inside_die $px $py]} {
      lappend outside [$inst getName]
      break
    }
  }
}
result [expr {[llength $outside] == 0}] keep_out_outline "[llength $outside] instances reach outside the die polygon [lrange $outside 0 4]"

# PINS
proc pin_side {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return [list left $layer] }
    if {[$box xMax] >= [$die xMax]} { return [list right $layer] }
    if {[$box yMin] <= [$die yMin]} {
      set half [expr {([$die xMin] + [$die xMax]) / 2}]
      return [list [expr {[$box xMin] >= $half ? "bottom_east" : "bottom"}] $layer]
    }
    if {[$box yMax] >= [$die yMax]} { return [list top $layer] }
    return [list inside $layer]
  }
  return {none none}
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  incr signal_pins
  set name [$bterm getName]
  set expected ""
  foreach {pattern place} [dict get $target pins] {
    if {[string match $pattern $name]} {
      set expected $place
      break
    }
  }
  lassign [pin_side $bterm] side layer
  lassign $expected expected_side expected_layer
  if {$side eq "bottom_east" && $expected_side eq "bottom"} { set side bottom }
  if {$expected eq "" || $side ne $expected_side || $layer ne $expected_layer} {
    lappend misplaced "$name ($side $layer, not $expected)"
  }
}
result [expr {[llength $misplaced] == 0 && $signal_pins > 0}] pin_sides \
  "[llength $misplaced] of $signal_pins signal pins off their edge or layer [lrange $misplaced 0 3]"

# ROUTING LAYERS
# The layout and the placement script must keep to the top layers of the specification.
set limits [open signoff/$design.limits.toml]
set limit_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M[0-9])"} $limit_text -> top_layer
regexp {top_supply_layer\s*=\s*"(M[0-9])"} $limit_text -> top_supply_layer
set top_number [string range $top_layer 1 end]
set supply_number [string range $top_supply_layer 1 end]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set number [string range [[$box getTechLayer] getName] 1 end]
      set allowed [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_number : $top_number}]
      if {$number > $allowed} { lappend high_pins [$bterm getName] }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [string match M* [$layer getName]] && [string range [$layer getName] 1 end] > $supply_number} {
        incr high_wires
      }
    }
  }
}
set script [open flow/$level/place.tcl]
set script_text [read $script]
close $script
set flow_layer ""
regexp {set_routing_layers\s+-signal\s+M[0-9]-(M[0-9])} $script_text -> flow_layer
result [expr {[llength $high_pins] == 0 && $high_wires == 0 && $flow_layer eq $top_layer}] routing_layers \
  "signals to $top_layer and supplies to $top_supply_layer by the limits; placement routes signals to '$flow_layer'; [llength $high_pins] pins and $high_wires supply wires above"

# MACROS
if {[dict exists $target tiles]} {
  set wrong {}
  dict for {name orientation} [dict get $target tiles] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "$name missing"
    } elseif {[$inst getOrient] ne $orientation || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      lappend wrong "$name [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  result [expr {[llength $wrong] == 0}] tile_orientation "clusters A in R0 and B in R180, pin edges toward the corner [lrange $wrong 0 3]"

  # Tiles of a cluster stand in a 2 x 2 grid with plain channels of at most 10 um.
  set wide {}
  set gaps {}
  foreach {first second} {u_tile0 u_tile1 u_tile0 u_tile2 u_tile1 u_tile3 u_tile2 u_tile3
                           u_tile4 u_tile5 u_tile4 u_tile6 u_tile5 u_tile7 u_tile6 u_tile7} {
    set a [[$block findInst $first] getBBox]
    set b [[$block findInst $second] getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) / double($dbu)}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) / double($dbu)}]
    set gap [expr {max($gap_x, $gap_y)}]
    lappend gaps $gap
    if {$gap > [dict get $target channel] || $gap < 0} { lappend wide "$first-$second [format %.2f $gap]" }
  }
  result [expr {[llength $wide] == 0}] tile_channels [format "%.2f to %.2f um over %d neighbour pairs, within 0 to %s um %s" \
    [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] [llength $gaps] [dict get $target channel] [lrange $wide 0 3]]

  # SRAM pins lie on the west edge in R0; each pin edge needs 10 um of free channel.
  set blocked {}
  set srams 0
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} { continue }
    incr srams
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
      lappend blocked "[$inst getName] $orientation"
      continue
    }
    set pin_x [expr {$orientation eq "R0" ? [$box xMin] : [$box xMax]}]
    set reach [expr {10 * $dbu}]
    set probe_low [expr {$orientation eq "R0" ? $pin_x - $reach : $pin_x}]
    set probe_high [expr {$orientation eq "R0" ? $pin_x : $pin_x + $reach}]
    if {$probe_low < [$die xMin] || $probe_high > [$die xMax]} {
      lappend blocked "[$inst getName] faces the die edge"
      continue
    }
    foreach other [$block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isBlock]} { continue }
      set obox [$other getBBox]
      if {[$obox xMax] > $probe_low && [$obox xMin] < $probe_high && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
        lappend blocked "[$inst getName] faces [$other getName]"
      }
    }
  }
  result [expr {[llength $blocked] == 0 && $srams == 16}] sram_pin_edges "$srams SRAMs, pin edges facing their logic with 10 um free [lrange $blocked 0 3]"
}

set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
result [expr {[llength $unplaced] == 0}] placed "[llength $unplaced] instances unplaced [lrange $unplaced 0 3]"

# SCAN CHAINS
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

# Follows a net through buffers and inverters to the cell inputs that it reaches.
proc net_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

set on_chain {}
set chain_lengths {}
set chain_faults {}
dict for {clock chains} [dict get $target chains] {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {1} {
      set next ""
      foreach load [net_loads $net] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$chain\]"} { set end port }
          continue
        }
        if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} { set next [$load getInst] }
      }
      if {$next eq ""} { break }
      if {[dict exists $on_chain [$next getName]]} {
        lappend chain_faults "chain $chain loops at [$next getName]"
        break
      }
      dict set on_chain [$next getName] $chain
      set source [clock_source [[$next findITerm CLK] getNet]]
      if {$source ne $clock} {
        lappend chain_faults "chain $chain leaves $clock at [$next getName] ($source)"
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$end ne "port"} { lappend chain_faults "chain $chain ends short of scan_out\[$chain\] after $length flops" }
    dict set chain_lengths $chain $length
  }
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} { lappend chain_faults "[$inst getName] on no chain" }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    lappend plain_flops [$inst getName]
  }
}
# Chains of one clock are balanced within 2% and a flop.
set balanced 1
dict for {clock chains} [dict get $target chains] {
  set lengths {}
  foreach chain $chains {
    lappend lengths [dict get $chain_lengths $chain]
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - [tcl::mathfunc::min {*}$lengths] > 1 + $longest / 50} {
    set balanced 0
    lappend chain_faults "chains on $clock unbalanced: $lengths"
  }
}
set lengths [dict values $chain_lengths]
# A layout whose chains are stitched after the clock tree has none yet when placed. Its chains
# are checked on the stitched layout (scripts/check_chains.tcl), so here the item is only named.
if {[info exists ::env(CHAINS_AFTER_TREE)] && $::env(CHAINS_AFTER_TREE) eq "1"} {
  puts "NOT CHECKED scan_chains: stitched after the clock tree, checked on the stitched layout"
} else {
  result [expr {[llength $chain_faults] == 0 && $balanced && $scan_flops > 0}] scan_chains \
    "$scan_flops scan flops on [dict size $chain_lengths] chains of $lengths flops, [llength $plain_flops] plain sequential cells [lrange $chain_faults 0 3]"
}

# Chains of the tiles run straight from the top's ports through each tile.
if {[dict exists $target tile_chains]} {
  set broken {}
  for {set chain 0} {$chain < [dict get $target tile_chains]} {incr chain} {
    set tile u_tile[expr {$chain / 4}]
    set bit [expr {$chain % 4}]
    set reached 0
    foreach load [net_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]] {
      if {[string match *dbITerm* $load] && [[$load getInst] getName] eq $tile && [[$load getMTerm] getName] eq "scan_in\[$bit\]"} {
        set reached 1
      }
    }
    set tile_out [[[$block findInst $tile] findITerm "scan_out\[$bit\]"] getNet]
    set leaves 0
    foreach load [net_loads $tile_out] {
      if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$chain\]"} { set leaves 1 }
    }
    if {!$reached || !$leaves} { lappend broken $chain }
  }
  result [expr {[llength $broken] == 0}] tile_chains "ports to tile chains, [llength $broken] broken [lrange $broken 0 5]"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
