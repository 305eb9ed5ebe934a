set platform $::env(PLATFORM_DIR)
set failures {}
proc fail {message} { lappend ::failures $message }
proc finish {} {
  foreach message $::failures { puts "FAIL integration_pins: $message" }
  if {[llength $::failures] > 0} { exit 1 }
}

foreach name {LEF DEF OUTPUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not given" }
}
foreach name {LEF DEF} {
  if {[info exists ::env($name)] && ![file isfile $::env($name)]} { fail "missing file $::env($name) ($name)" }
}
finish

# TECHNOLOGY, CELLS, MACROS AND THE ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(MACRO_LEFS)]] {
  read_lef $lef
}
read_lef $::env(LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set design [$block getName]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$::env(LEF) has no macro $design"
  finish
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# OUTLINE
# The die polygon of the DEF, its bounding box, and what the box holds outside the polygon
# (the notch). Only an L whose notch is one corner is expected.
set vector [[$block getDieAreaPolygon] getPoints]
set die_points {}
for {set i 0} {$i < [$vector size] - 1} {incr i} {
  set point [$vector get $i]
  lappend die_points [list [$point getX] [$point getY]]
}
set die [$block getDieArea]
set die_xlo [$die xMin]
set die_ylo [$die yMin]
set die_xhi [$die xMax]
set die_yhi [$die yMax]
if {[$master getWidth] != $die_xhi - $die_xlo || [$master getHeight] != $die_yhi - $die_ylo} {
  fail "the LEF's size [um [$master getWidth]] x [um [$master getHeight]] is not the DEF's die box"
}
set inner {}
foreach point $die_points {
  lassign $point x y
  if {$x ni [list $die_xlo $die_xhi] && $y ni [list $die_ylo $die_yhi]} { lappend inner $point }
}
if {[llength $die_points] != 6 || [llength $inner] != 1} {
  fail "the die is not an L with one notched corner ([llength $die_points] vertices)"
  finish
}
lassign [lindex $inner 0] corner_x corner_y
set notch_xlo $corner_x
set notch_xhi $die_xhi
set notch_ylo $corner_y
set notch_yhi $die_yhi
foreach point $die_points {
  lassign $point x y
  if {$x == $die_xhi && $y == $die_yhi} { fail "the die polygon reaches the northeast corner" }
}

# NOTCH CONTENTS
# Instances, supply shapes, routed points and pins strictly inside the notch.
proc in_notch {xlo ylo xhi yhi} {
  expr {$xhi > $::notch_xlo && $xlo < $::notch_xhi && $yhi > $::notch_ylo && $ylo < $::notch_yhi}
}
set notch_instances 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { incr notch_instances }
}
set notch_supply 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { incr notch_supply }
    }
  }
}
# Routed segments run along one axis, so a segment crosses the notch only with an end in it.
set notch_points 0
set routed_points 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} { continue }
    lassign [$decoder getPoint] x y
    incr routed_points
    if {$x > $notch_xlo && $y > $notch_ylo} { incr notch_points }
  }
}
if {$routed_points == 0} { fail "no routed wire in $::env(DEF)" }

# OBSTRUCTIONS OF THE ABSTRACT
# Each layer is listed by whether any of its obstructions reaches into the notch.
set obstruction {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend obstruction $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# PINS
# Each signal pin of the abstract must lie exactly where the DEF has it.
proc pin_edge {xlo ylo xhi yhi} {
  set x [expr {($xlo + $xhi) / 2}]
  set y [expr {($ylo + $yhi) / 2}]
  if {$xlo <= $::die_xlo} { return [list west $y] }
  if {$ylo <= $::die_ylo} { return [list south $x] }
  if {$xhi >= $::die_xhi} { return [list east $y] }
  if {$yhi >= $::die_yhi} { return [list north $x] }
  if {$xhi >= $::corner_x && $y > $::corner_y} { return [list "notch, west side" $y] }
  if {$yhi >= $::corner_y && $x > $::corner_x} { return [list "notch, south side" $x] }
  return [list inside $x]
}

set lef_pins {}
set power {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set power $name $boxes
  } elseif {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] shapes in the LEF, not one"
  } else {
    dict set lef_pins $name [list [string tolower [$mterm getIoType]] {*}[lindex $boxes 0]]
  }
}

set rows {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $lef_pins $name]} {
    fail "$name is in the DEF and not in the LEF"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign [dict get $lef_pins $name] direction layer xlo ylo xhi yhi
  dict unset lef_pins $name
  if {$boxes ne [list [list $layer $xlo $ylo $xhi $yhi]]} {
    fail "$name differs: LEF $layer ([um $xlo], [um $ylo]) ([um $xhi], [um $yhi]), DEF $boxes"
    continue
  }
  incr checked
  lassign [pin_edge $xlo $ylo $xhi $yhi] edge position
  if {![regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
    set bus $name
    set index ""
  }
  lappend rows [list $edge $layer $bus $index $position $direction]
}
dict for {name entry} $lef_pins {
  fail "$name is in the LEF and not in the DEF"
}
if {$checked == 0} { fail "no signal pin found" }
finish

# Pins of a bus on one edge and layer form runs wherever they lie within 2 um of each other.
set groups {}
foreach row $rows {
  lassign $row edge layer bus index position direction
  dict lappend groups [list $edge $layer $bus $direction] [list $position $index]
}
set runs {}
dict for {key members} $groups {
  lassign $key edge layer bus direction
  set members [lsort -integer -index 0 $members]
  set run {}
  foreach member $members {
    if {[llength $run] > 0 && [lindex $member 0] - [lindex $run end 0] > 2 * $dbu} {
      lappend runs [list $edge $layer $bus $direction $run]
      set run {}
    }
    lappend run $member
  }
  lappend runs [list $edge $layer $bus $direction $run]
}

proc bits_label {bus members} {
  set indices [lmap member $members { lindex $member 1 }]
  if {[lindex $indices 0] eq ""} { return $bus }
  set indices [lsort -integer $indices]
  if {[lindex $indices end] - [lindex $indices 0] + 1 == [llength $indices]} {
    if {[llength $indices] == 1} { return "$bus\[[lindex $indices 0]\]" }
    return "$bus\[[lindex $indices end]:[lindex $indices 0]\]"
  }
  return "$bus\[[join $indices ,]\]"
}

proc pitch {members} {
  if {[llength $members] < 2} { return "" }
  set steps {}
  foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
    lappend steps [expr {[lindex $b 0] - [lindex $a 0]}]
  }
  set steps [lsort -integer $steps]
  um [lindex $steps [expr {[llength $steps] / 2}]]
}

set edge_order {west south east north "notch, west side" "notch, south side" inside}
set runs [lsort -command {apply {{a b} {
  set order [expr {[lsearch $::edge_order [lindex $a 0]] - [lsearch $::edge_order [lindex $b 0]]}]
  if {$order != 0} { return $order }
  expr {[lindex $a 4 0 0] - [lindex $b 4 0 0]}
}}} $runs]

# OUTPUT
set output [open $::env(OUTPUT) w]
puts $output "Generated by scripts/integration_pins.tcl from [file tail $::env(LEF)] and [file tail $::env(DEF)] (make integration-pins)."
puts $output ""
puts $output [format "- die box %s x %s um (LEF SIZE), die polygon %s" [um [expr {$die_xhi - $die_xlo}]] \
  [um [expr {$die_yhi - $die_ylo}]] [join [lmap point $die_points { format "(%s, %s)" [um [lindex $point 0]] [um [lindex $point 1]] }] " "]]
puts $output [format "- notch x %s to %s, y %s to %s um, inner corner at (%s, %s)" [um $notch_xlo] [um $notch_xhi] \
  [um $notch_ylo] [um $notch_yhi] [um $corner_x] [um $corner_y]]
puts $output [format "- in the notch: %d instances, %d supply shapes, %d of %d routed points, pins as listed below" \
  $notch_instances $notch_supply $notch_points $routed_points]
set over_notch {}
set over_l {}
dict for {layer rects} $obstruction {
  set in_notch 0
  foreach rect $rects {
    lassign $rect xlo ylo xhi yhi
    if {$xhi > $notch_xlo && $yhi > $notch_ylo} { set in_notch 1 }
  }
  if {$in_notch} { lappend over_notch $layer } else { lappend over_l $layer }
}
puts $output "- LEF obstructions reaching into the notch: [expr {[llength $over_notch] ? [join $over_notch {, }] : {none}}]"
puts $output "- LEF obstructions over the L only: [expr {[llength $over_l] ? [join $over_l {, }] : {none}}]"
puts $output ""

set header [list edge pins dir layer "from (um)" "to (um)" "pitch (um)"]
set table {}
foreach run $runs {
  lassign $run edge layer bus direction members
  lappend table [list $edge [bits_label $bus $members] $direction $layer \
    [um [lindex $members 0 0]] [um [lindex $members end 0]] [pitch $members]]
}
set widths {}
foreach column [lsearch -all [lrepeat [llength $header] x] x] {
  set width [string length [lindex $header $column]]
  foreach line $table { set width [expr {max($width, [string length [lindex $line $column]])}] }
  lappend widths $width
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_line {widths cells} {
  string trimright [join [lmap width $widths cell $cells { format "%-${width}s" $cell }] "  "]
}
puts $output $rule
puts $output [table_line $widths $header]
puts $output $rule
foreach line $table { puts $output [table_line $widths $line] }
puts $output $rule
puts $output ""

# Supply pins: straps of each net, their pitch and how far north they reach.
dict for {net boxes} $power {
  set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
  set centres [lsort -integer [lmap box $boxes { expr {([lindex $box 1] + [lindex $box 3]) / 2} }]]
  set widths [lsort -unique [lmap box $boxes { um [expr {[lindex $box 3] - [lindex $box 1]}] }]]
  set tops [lsort -unique -integer [lmap box $boxes { lindex $box 4 }]]
  set steps [lsort -unique -integer [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] { expr {$b - $a} }]]
  set reach {}
  foreach top $tops {
    set xs [lmap box $boxes { if {[lindex $box 4] == $top} { expr {([lindex $box 1] + [lindex $box 3]) / 2} } else continue }]
    set xs [lsort -integer $xs]
    lappend reach "[llength $xs] up to y [um $top] (x [um [lindex $xs 0]] to [um [lindex $xs end]])"
  }
  puts $output "- $net: [llength $boxes] straps on [join $layers {, }], [join $widths {, }] um wide, pitch [join [lmap step $steps { um $step }] {, }] um, [join $reach {, }]"
}
close $output

set file [open $::env(OUTPUT)]
puts [read $file]
close $file
puts "PASS integration_pins: $checked signal pins agree between the LEF and the DEF"
