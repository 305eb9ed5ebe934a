source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(FROZEN_DB)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source flow/top/modes.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-M7 -clock M4-M7

# START
# Every cell's master and place, and every net's pins, as the routed revision 1.0 left them
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# A net's pins with their cells' places, so that a net counts as changed when a cell on it moves
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set start_nets [$net getName] [net_pins $net] }
}

# SCAN CHAINS
# Each chain of the top is traced from its scan output back to its scan input, through
# buffers and inverters, so that its length before and after the ECO can be compared.
proc chain_flops {bterm} {
  set flops {}
  set net [$bterm getNet]
  while {1} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [list [$port getName] [lreverse $flops]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan: [$net getName] in the chain of [$bterm getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return {}
    } elseif {[string match SDF* $master]} {
      lappend flops [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: the chain of [$bterm getName] passes [$inst getName] ($master)"
    }
    if {[llength $flops] > 100000} { error "scan: the chain of [$bterm getName] does not end" }
  }
}
proc top_chains {} {
  set result {}
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} { continue }
    # chains that come out of a tile are the tile's own, and the ECO does not touch them
    set chain [chain_flops $bterm]
    if {[llength $chain]} { dict set result $index $chain }
  }
  return $result
}
# the clock port behind a flop, through the tree's buffers and clock gates
proc clock_port {name} {
  set net [[[$::block findInst $name] findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { break }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  error "scan: no clock port behind $name"
}
set start_chains [top_chains]
dict for {index chain} $start_chains {
  puts "eco: chain $index before the ECO, [llength [lindex $chain 1]] flops from [lindex $chain 0]"
}

remove_fillers

# PATCH
# The cones file lists the patched synthesis's added registers, the registers whose inputs
# changed, the gates behind both, and the nets where those gates meet the frozen logic.
set registers {}
set changed {}
set leaves {}
set gates {}
set data {}
set file [open $::env(ECO_CONES)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} { continue }
  switch [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    changed { lappend changed [lindex $line 1] }
    leaf { dict set leaves [lindex $line 1] [lindex $line 2] }
    cell { lappend gates [lrange $line 1 end] }
    data { lappend data [lrange $line 1 end] }
    default { error "eco: unknown line '$line'" }
  }
}
close $file
puts "eco: [llength $registers] registers added, [llength $changed] changed, [llength $gates] gates"

# A new net for a pin is named after it in plain characters, since a slash, bracket or dollar
# in a net name reads as hierarchy or escape in the netlist and the SPEF.
proc plain_net {pin} {
  return "eco1_[regsub -all {[^A-Za-z0-9_]} $pin _]"
}
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

# Added registers are scan flops from the start, of the drive and threshold synthesis chose.
set added_insts {}
set scan_enable [$block findNet scan_en]
foreach entry $registers {
  lassign $entry name master clock
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive vt]} {
    error "eco: register $name is a $master, which has no scan twin"
  }
  if {$clock ne "port:clk_core"} { error "eco: register $name is clocked by $clock" }
  # brackets are escaped in the database's flat names, as in every frozen register's, or the
  # extraction and the netlist name the register differently
  set name [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  lappend added_insts $inst
}

foreach entry $gates {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
  lappend added_insts $inst
  foreach {pin net} $connections {
    if {![dict exists $leaves $net]} { [$inst findITerm $pin] connect [eco_net $net] }
  }
}

# Where the cones meet the frozen logic, their pins join the existing nets. A port's net is
# taken behind its input buffer, so that the port keeps a single load.
proc leaf_net {key} {
  if {[regexp {^pin:(.*)/([^/]+)$} $key -> inst_name pin]} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no cell $inst_name for $key" }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block [plain_net "$inst_name/$pin"]]
      $iterm connect $net
    }
    return $net
  }
  if {[regexp {^port:(.*)$} $key -> port]} {
    set net [[$::block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} { set net [[$buffer findITerm Y] getNet] }
    }
    return $net
  }
  if {$key in {1'b0 1'b1}} {
    set master [expr {$key eq "1'b1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set name "eco1_tie_[string index $key end]"
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
      lappend ::added_insts $inst
      [$inst findITerm [expr {$key eq "1'b1" ? "H" : "L"}]] connect [eco_net "${name}_net"]
    }
    return [[$inst findITerm [expr {$key eq "1'b1" ? "H" : "L"}]] getNet]
  }
  error "eco: leaf $key cannot be found"
}
set leaf_nets {}
dict for {net key} $leaves {
  dict set leaf_nets $net [leaf_net $key]
}
foreach entry $gates {
  lassign $entry name master connections
  set inst [$block findInst $name]
  foreach {pin net} $connections {
    if {[dict exists $leaf_nets $net]} { [$inst findITerm $pin] connect [dict get $leaf_nets $net] }
  }
}

# Data pins of added and changed registers move to the new cones. What drove a changed
# register's old inputs and now drives nothing is removed.
set released {}
foreach entry $data {
  lassign $entry name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend released [$old getName]
  }
  if {[dict exists $leaf_nets $net]} {
    $iterm connect [dict get $leaf_nets $net]
  } else {
    $iterm connect [eco_net $net]
  }
}

set removed {}
while {[llength $released]} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [$net getBTerms] ne ""} { continue }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0} { continue }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} { continue }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set busy 1 }
  }
  if {$busy} { continue }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend released [[$iterm getNet] getName] }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells no longer drive anything and are removed"

# PLACEMENT
# An added register starts at the mean place of its unit's registers, and a new gate at the
# mean place of the cells it is wired to. Registers stay with their unit, so that a bit that
# crosses the block does so as a data wire, which repair can buffer, and not as a clock
# branch. Every frozen cell is locked while the new ones are legalized.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    if {[llength [$net getITerms]] > 40} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend result [$other getInst] }
    }
  }
  return $result
}
set unit_sums {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} { continue }
  lassign [$inst getLocation] x y
  set unit [lindex [split [$inst getName] /] 0]
  if {[dict exists $unit_sums $unit]} {
    lassign [dict get $unit_sums $unit] sx sy count
    dict set unit_sums $unit [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  } else {
    dict set unit_sums $unit [list $x $y 1]
  }
}
set position {}
foreach inst $added_insts {
  set unit [lindex [split [$inst getName] /] 0]
  regexp {^eco1_(u_[a-z]+)__} [$inst getName] -> unit
  if {[dict exists $unit_sums $unit]} {
    lassign [dict get $unit_sums $unit] sx sy count
    dict set position $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added_insts {
    if {[[$inst getMaster] isSequential]} { continue }
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      if {[dict exists $position $other]} {
        lassign [dict get $position $other] x y
      } else {
        lassign [$other getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $added_insts {
  if {![dict exists $position $inst]} { error "eco: no place found for [$inst getName]" }
}
dict for {inst place} $position {
  $inst setLocation {*}[lmap value $place {expr {int($value)}}]
  $inst setPlacementStatus PLACED
}

proc legalize_new {} {
  set status {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} { continue }
    if {[lindex [dict get $::start_cells [$inst getName]] 1] ne [$inst getLocation]} {
      error "eco: the frozen cell [$inst getName] moved before legalization"
    }
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {inst value} $status {
    $inst setPlacementStatus $value
    if {[lindex [dict get $::start_cells [$inst getName]] 1] ne [$inst getLocation]} {
      error "eco: legalization moved the frozen cell [$inst getName]"
    }
  }
}
legalize_new

# CLOCK AND SCAN
# The added registers of a unit share one leaf of the unit's ungated core clock, so that the
# counter's paths between its own bits see no skew. Of the leaves whose buffer lies within
# 100 um of the registers, the one with the fewest sinks is taken, or else the nearest. Each
# register takes the scan enable of its nearest frozen register, and the unit's added
# registers go into that register's chain, just ahead of it.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set units {}
foreach inst $added_insts {
  if {[[$inst getMaster] isSequential]} {
    dict lappend units [lindex [split [$inst getName] /] 0] $inst
  }
}
set reach [expr {100 * [$block getDbUnitsPerMicron]}]
set stitched {}
dict for {unit flops} $units {
  set candidates {}
  set leaves {}
  foreach other [$block getInsts] {
    if {![string match "$unit/*" [$other getName]] || ![string match SDFH* [[$other getMaster] getName]]} { continue }
    if {[lsearch -exact $added_insts $other] >= 0} { continue }
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_*_clk_core [$clock getName]]} { continue }
    lappend candidates $other
    dict set leaves [$clock getName] $clock
  }
  if {![llength $candidates]} { error "eco: no register on an ungated core clock leaf in $unit" }

  set sx 0
  set sy 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $flops]}]
  set cy [expr {$sy / [llength $flops]}]
  set chosen ""
  dict for {name net} $leaves {
    set sinks 0
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] } else { incr sinks }
    }
    lassign [$buffer getLocation] bx by
    set far [expr {abs($bx - $cx) + abs($by - $cy)}]
    if {$far <= $reach} { set far 0 }
    if {$chosen eq "" || $far < $nearest_far || ($far == $nearest_far && $sinks < $fewest)} {
      set chosen $net
      set fewest $sinks
      set nearest_far $far
    }
  }
  # the registers join the leaf's own sinks, so that the leaf keeps a short wire
  set sx 0
  set sy 0
  set sinks 0
  foreach iterm [$chosen getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] } else { incr sinks }
    lassign [[$iterm getInst] getLocation] x y
    if {![$iterm isOutputSignal]} {
      incr sx $x
      incr sy $y
    }
  }
  if {$sinks == 0} { lassign [$buffer getLocation] sx sy; set sinks 1 }
  foreach flop $flops {
    $flop setLocation [expr {$sx / $sinks}] [expr {$sy / $sinks}]
  }
  legalize_new
  foreach flop $flops {
    set nearest [lindex [lsort -command [list apply {{flop a b} {
      expr {[distance $flop $a] - [distance $flop $b]}}} $flop] $candidates] 0]
    [$flop findITerm CLK] connect $chosen
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  }
  puts "eco: [llength $flops] registers of $unit clocked from [$chosen getName], which had $fewest sinks"

  set anchor [lindex [lsort -command [list apply {{flop a b} {
    expr {[distance $flop $a] - [distance $flop $b]}}} [lindex $flops 0]] $candidates] 0]
  set into [[$anchor findITerm SI] getNet]
  [$anchor findITerm SI] disconnect
  set previous $into
  set order {}
  set left $flops
  set here $anchor
  while {[llength $left]} {
    set next [lindex [lsort -command [list apply {{flop a b} {
      expr {[distance $flop $a] - [distance $flop $b]}}} $here] $left] 0]
    set left [lsearch -all -inline -not -exact $left $next]
    lappend order $next
    set here $next
  }
  foreach flop [lreverse $order] {
    [$flop findITerm SI] connect $previous
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block [plain_net "[$flop getName]/QN"]]
      [$flop findITerm QN] connect $output
    }
    set previous $output
  }
  [$anchor findITerm SI] connect $previous
  lappend stitched {*}[lmap flop $flops {$flop getName}]
  puts "eco: [llength $flops] registers of $unit stitched ahead of [$anchor getName]"
}

# REPAIR AND ROUTING
# Only the new cells and the nets that they touch may change: every frozen cell, and every
# frozen net with no new pin, is held. New cells are legalized with every frozen cell locked,
# and every net whose pins changed since the last route is routed again.
proc changed_nets {reference} {
  set result {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    if {![dict exists $reference $name] || [dict get $reference $name] ne [net_pins $net]} {
      dict set result $name $net
    }
  }
  return $result
}
proc hold_frozen {} {
  set touched [changed_nets $::start_nets]
  set held {}
  # repair may also move a cell that it does not touch otherwise, so frozen cells are locked
  set ::frozen_status {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} { continue }
    dict set ::frozen_status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus LOCKED }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}
proc release_frozen {held} {
  foreach object $held { $object setDoNotTouch 0 }
  dict for {inst status} $::frozen_status { $inst setPlacementStatus $status }
}
proc route_changed {reference round} {
  set touched [changed_nets $reference]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
  global_connect
  check_placement
  detailed_route -output_drc $::level_dir/reports/eco1_drc_$round.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1
  puts "eco: round $round routed [dict size $touched] nets again"
  return [dict keys $touched]
}

# The first round repairs on placement estimates, which read the frozen paths up to 25 ps
# worse than their routes, so the repair of the new paths is finished on extracted wires.
set held [hold_frozen]
global_route -start_incremental
estimate_parasitics -placement
repair_design_with_scan_enable -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
repair_design_with_scan_enable -slew_margin 10 -cap_margin 10
legalize_new
release_frozen $held
set rerouted [route_changed $start_nets 1]

set routed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set routed_nets [$net getName] [net_pins $net] }
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
remove_fillers
set held [hold_frozen]
global_route -start_incremental
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
repair_design_with_scan_enable -slew_margin 10 -cap_margin 10
legalize_new
release_frozen $held
lappend rerouted {*}[route_changed $routed_nets 2]

# Every top chain must hold its 1.0 flops in their order, with only the stitched registers
# added. The lines below give the scan-shift check each chain's length.
set added_flops 0
dict for {index chain} [top_chains] {
  lassign $chain input flops
  set old {}
  foreach flop $flops {
    if {$flop ni $stitched} { lappend old $flop }
  }
  if {$old ne [lindex [dict get $start_chains $index] 1]} {
    error "scan: chain $index lost or reordered its 1.0 flops"
  }
  incr added_flops [expr {[llength $flops] - [llength $old]}]
  puts "scan: chain $index on [clock_port [lindex $flops 0]], [llength $flops] flops"
}
if {$added_flops != [llength $stitched]} {
  error "scan: [llength $stitched] registers stitched, but the chains gained $added_flops"
}

check_antennas -report_file $level_dir/reports/eco1_antenna.rpt
write_db $level_dir/6_eco.odb

# FIGURES
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER_* $name]} { continue }
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master place
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$place ne [$inst getLocation]} { incr moved }
}
set gone 0
dict for {name entry} $start_cells {
  if {![string match FILLER_* $name] && [$block findInst $name] eq "NULL"} { incr gone }
}
# Where the added cells stand, by unit (cone cells carry the prefix eco1_, repair cells their
# unit's hierarchy or none)
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] || [string match FILLER_* $name]} { continue }
  set path [split [string map {eco1_ {}} $name] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top level"}]
  lassign [$inst getLocation] x y
  if {[dict exists $boxes $unit]} {
    lassign [dict get $boxes $unit] count x0 y0 x1 y1
    dict set boxes $unit [list [incr count] [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
      [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  } else {
    dict set boxes $unit [list 1 $x $y $x $y]
  }
}
dict for {unit box} $boxes {
  lassign $box count x0 y0 x1 y1
  puts [format "eco: %d cells added in %s, within x %.1f to %.1f um, y %.1f to %.1f um" $count $unit \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# The retire-wait bit's way across the block, through its repeaters to the first gate
set source [$block findInst {u_retire/retire_wait$_DFF_P_}]
set net [[$source findITerm QN] getNet]
set length 0
set repeaters 0
set ends {}
set front [list $net]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  set wire [$net getWire]
  if {$wire ne "NULL"} { incr length [$wire getLength] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr repeaters
      lappend front [[$inst findITerm Y] getNet]
    } else {
      lappend ends [$inst getName]
    }
  }
}
lassign [$source getLocation] sx sy
puts [format "eco: retire_wait from (%.1f, %.1f) um, %.1f um of wire, %d repeaters, to %s" \
  [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] [expr {$length / double($dbu)}] $repeaters [join $ends ", "]]

set rerouted [lsort -unique $rerouted]
puts "eco: cells added $added, removed $gone, resized $resized, moved $moved, nets routed again [llength $rerouted]"
