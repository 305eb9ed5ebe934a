set platform $::env(PLATFORM_DIR)
set master_name $::env(FEED_MASTER)
set feed_layer $::env(FEED_LAYER)

# TECHNOLOGY, CELLS AND MACROS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(MACRO_LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STRAPS OVER EACH COPY
# Every strap of the parent's supply nets on the feed layer that crosses a copy is written in
# the copy's own coordinates, clipped to its outline, as: copy net layer xlo ylo xhi yhi (um).
set output [open $::env(FEEDS) w]
set copies 0
set written 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $master_name} { continue }
  incr copies
  set outline [$inst getBBox]
  set inverse [$inst getTransform]
  $inverse invert
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $feed_layer} { continue }
        set xlo [expr {max([$box xMin], [$outline xMin])}]
        set ylo [expr {max([$box yMin], [$outline yMin])}]
        set xhi [expr {min([$box xMax], [$outline xMax])}]
        set yhi [expr {min([$box yMax], [$outline yMax])}]
        if {$xlo >= $xhi || $ylo >= $yhi} { continue }
        set rect [odb::Rect]
        $rect init $xlo $ylo $xhi $yhi
        $inverse apply $rect
        puts $output [format "%s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$net getName] $feed_layer \
          [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
          [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
        incr written
      }
    }
  }
}
close $output

puts "feeds: $written straps of $feed_layer over $copies copies of $master_name"
if {$copies == 0 || $written == 0} {
  puts "FAIL macro_feeds: no $feed_layer strap over any $master_name in $::env(DEF)"
  exit 1
}
