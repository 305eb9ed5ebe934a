proc fail {reason} {
  puts "FAIL hold_buffers: $reason"
  exit 1
}

if {![info exists ::env(LEVEL_DIR)]} {
  fail "LEVEL_DIR is not set"
}
set limit ""
if {[info exists ::env(HOLD_LIMIT)]} {
  set limit [string trim $::env(HOLD_LIMIT)]
}
if {$limit ne "" && ![regexp {^[1-9][0-9]*$|^0$} $limit]} {
  fail "HOLD_LIMIT '$limit' is not a count"
}
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "6_final.odb"}]
set source [file join $::env(LEVEL_DIR) $database]

# DATABASE
# A DEF needs the kit's and the macros' LEFs; a database of the layout tool carries its own.
if {![file isfile $source]} {
  fail "missing database $source"
}
if {[string match *.def $source]} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [regexp -all -inline {\S+} [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]] {
    read_lef $lef
  }
  read_def $source
} else {
  read_db $source
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "no design in $source"
}
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}
proc area_um2 {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
}

# STANDARD CELLS AND HOLD BUFFERS
# Hold repair names each buffer holdN, behind the unit's path when it lands inside one
# (u_retire/hold28598). Fillers, decaps, taps, endcaps and antenna cells are left out of the
# standard cells, as in the SLVT count.
set hold_pattern {(^|/)hold[0-9]+$}
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}
set cell_count 0
set cell_area 0.0
set hold_area 0.0
set hold_masters {}
set srams {}
array set is_hold {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match fakeram* [$master getName]]} {
      lappend srams [$inst getName]
    }
    continue
  }
  if {[$master getType] in $physical} { continue }
  incr cell_count
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[regexp $hold_pattern [$inst getName]]} {
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      fail "[plain [$inst getName]] is named as a hold repair but is a [$master getName]"
    }
    set is_hold($inst) 1
    set hold_area [expr {$hold_area + [area_um2 $master]}]
    dict incr hold_masters [$master getName]
  }
}
set hold_count [array size is_hold]
if {$hold_count == 0} {
  fail "no instance named as a hold repair (holdN) among $cell_count cells of $design in $source"
}

# END PINS
# A load of a hold buffer is an end pin unless it belongs to another hold buffer. Flops and
# clock gates are told by the kit's cell names. A gate input whose gate drives an SRAM input
# (gate_sram) is counted with the other gate inputs and also shown apart.
set kinds {scan flop_d flop_other clock_gate sram tile port gate}
array set kind_label {
  scan       "scan input (SI)"
  flop_d     "flop D"
  flop_other "flop SE, set or reset"
  clock_gate "clock-gate input"
  sram       "SRAM input"
  tile       "tile input"
  port       "output port"
  gate       "other gate input"
  several    "several kinds"
}
proc drives_sram {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [string match fakeram* [[[$load getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}
proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]
}
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  set clock [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string equal -nocase $pin clk]}]
  if {[$master isBlock]} {
    if {$clock} { return "" }
    return [expr {[string match fakeram* $name] ? "sram" : "tile"}]
  }
  if {[string match ICG* $name]} {
    return [expr {$clock ? "" : "clock_gate"}]
  }
  if {[is_register $master]} {
    if {$clock} { return "" }
    if {$pin eq "SI"} { return scan }
    if {$pin eq "D"} { return flop_d }
    return flop_other
  }
  if {$clock} { return "" }
  return [expr {[drives_sram $inst] ? "gate_sram" : "gate"}]
}

proc pins_of_direction {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal]} { lappend found $iterm }
  }
  return $found
}

# Loads of one hold buffer: the hold buffers that it drives, and its end pins as
# {pin_name kind} pairs, or the reason why it can't be followed.
proc buffer_loads {inst} {
  set output [pins_of_direction $inst Output]
  set inputs [pins_of_direction $inst Input]
  if {[llength $output] != 1 || [llength $inputs] != 1} {
    return [list error "[llength $inputs] inputs and [llength $output] outputs"]
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    return [list error "output unconnected"]
  }
  set buffers {}
  set end_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {$iterm ne $output} { return [list error "net [plain [$net getName]] has a second driver"] }
      continue
    }
    set load [$iterm getInst]
    if {[info exists ::is_hold($load)]} {
      lappend buffers $load
      continue
    }
    set kind [pin_kind $iterm]
    if {$kind eq ""} {
      return [list error "drives the clock pin [plain [$load getName]]/[[$iterm getMTerm] getName]"]
    }
    set pin "[plain [$load getName]]/[[$iterm getMTerm] getName]"
    set ::end_inst($pin) $load
    lappend end_pins $pin $kind
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      return [list error "net [plain [$net getName]] reaches the [$bterm getIoType] port [$bterm getName]"]
    }
    lappend end_pins [$bterm getName] port
  }
  if {[llength $buffers] == 0 && [llength $end_pins] == 0} {
    return [list error "output net [plain [$net getName]] has no load"]
  }
  return [list ok $buffers $end_pins]
}

# Hold buffers in series up to a buffer, itself included, and the first of them (the root).
set loops 0
proc chain_length {inst} {
  if {[info exists ::lengths($inst)]} { return $::lengths($inst) }
  if {[info exists ::visiting($inst)]} {
    set ::loops 1
    return 0
  }
  set ::visiting($inst) 1
  set length 1
  set ::roots($inst) $inst
  set net [[pins_of_direction $inst Input] getNet]
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [info exists ::is_hold([$driver getInst])]} {
      set length [expr {[chain_length [$driver getInst]] + 1}]
      set ::roots($inst) $::roots([$driver getInst])
    }
  }
  unset ::visiting($inst)
  set ::lengths($inst) $length
  return $length
}

# Labels of the end pins reached from a buffer through the hold buffers behind it, from the
# array $table (end pin to label), kept in reach_$table.
proc reached {inst table} {
  upvar #0 $table label reach_$table reach
  if {[info exists reach($inst)]} { return $reach($inst) }
  if {[info exists ::visiting($inst)]} {
    set ::loops 1
    return {}
  }
  set ::visiting($inst) 1
  lassign $::loads($inst) status buffers end_pins
  set found [lmap pin [dict keys $end_pins] {set label($pin)}]
  foreach buffer $buffers {
    lappend found {*}[reached $buffer $table]
  }
  unset ::visiting($inst)
  set reach($inst) [lsort -unique $found]
  return $reach($inst)
}

# FORWARD WALK
set unfollowed {}
foreach inst [array names is_hold] {
  set loads($inst) [buffer_loads $inst]
  if {[lindex $loads($inst) 0] eq "error"} {
    lappend unfollowed "[plain [$inst getName]]: [lindex $loads($inst) 1]"
  }
}
if {[llength $unfollowed] > 0} {
  fail "hold buffers that lead to no end pin that can be classified: [llength $unfollowed], such as [join [lrange $unfollowed 0 2] {; }]"
}

array set end_pin {}
foreach inst [array names is_hold] {
  set length [chain_length $inst]
  foreach {pin kind} [lindex $loads($inst) 2] {
    set end_pin($pin) [list $kind $length]
    set end_kind($pin) $kind
    set end_buffer($pin) $inst
  }
}
foreach inst [array names is_hold] {
  reached $inst end_kind
}
if {$loops} {
  fail "the hold buffers form a loop"
}

# PER BUFFER
# A buffer whose chain forks to end pins of more than one kind is counted as several kinds.
foreach kind [concat $kinds several] {
  set buffers_of($kind) 0
}
set buffers_ahead_of_sram 0
set combinations {}
foreach inst [array names is_hold] {
  set main {}
  foreach kind $kinds {
    if {$kind in [string map {gate_sram gate} $reach_end_kind($inst)]} { lappend main $kind }
  }
  if {[llength $main] == 0} {
    fail "[plain [$inst getName]] reaches no end pin"
  }
  if {[llength $main] == 1} {
    set kind_of($inst) $main
    if {$reach_end_kind($inst) eq "gate_sram"} { incr buffers_ahead_of_sram }
  } else {
    set kind_of($inst) several
    dict incr combinations [join [lmap kind $main {set kind_label($kind)}] " + "]
  }
  incr buffers_of($kind_of($inst))
}

# PER END PIN
foreach kind $kinds {
  set pins_of($kind) 0
  set longest($kind) 0
  set length_sum($kind) 0
}
set pins_ahead_of_sram 0
set length_counts {}
foreach {pin entry} [array get end_pin] {
  lassign $entry kind length
  if {$kind eq "gate_sram"} {
    incr pins_ahead_of_sram
    set kind gate
  }
  incr pins_of($kind)
  incr length_sum($kind) $length
  if {$length > $longest($kind)} { set longest($kind) $length }
  dict incr length_counts $length
}

# HIERARCHY
# A hierarchy that holds an SRAM macro as its own child is that SRAM's wrapper.
set wrappers {}
foreach sram $srams {
  lappend wrappers [plain [join [lrange [split $sram /] 0 end-1] /]]
}
set top_level 0
set sram_direct 0
set sram_direct_top 0
set sram_pins_direct 0
set hierarchies {}
foreach inst [array names is_hold] {
  set name [plain [$inst getName]]
  set parent [join [lrange [split $name /] 0 end-1] /]
  set sram_loads [llength [lsearch -all -exact [dict values [lindex $loads($inst) 2]] sram]]
  set direct [expr {$sram_loads > 0}]
  incr sram_direct $direct
  incr sram_pins_direct $sram_loads
  if {$parent eq ""} {
    incr top_level
    incr sram_direct_top $direct
    continue
  }
  dict update hierarchies $parent entry {
    dict incr entry buffers
    dict incr entry sram_direct $direct
  }
}

# DRIVERS
# What drives a net, as {kind object}: an input port, a tile or SRAM output, a register, a
# clock gate, a cell without inputs (constant), a buffer or inverter (pass) or another gate.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {none ""} }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [list [expr {[string match fakeram* [$master getName]] ? "sram" : "tile"}] $inst]
  }
  if {[is_register $master]} { return [list register $inst] }
  if {[string match ICG* [$master getName]]} { return [list clock_gate $inst] }
  set inputs [pins_of_direction $inst Input]
  if {[llength $inputs] == 0} { return [list constant $inst] }
  if {[llength $inputs] == 1 && [llength [pins_of_direction $inst Output]] == 1} { return [list pass $inst] }
  return [list gate $inst]
}
proc input_net {inst} {
  return [[lindex [pins_of_direction $inst Input] 0] getNet]
}
proc net_label {net} {
  return [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
}
proc leaf_of {flop} {
  set clock [$flop findITerm CLK]
  return [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
}

# SCAN LINKS
# Every scan input is followed back through buffers and inverters to the flop that launches
# it, or to the port or other driver where its chain starts. A leaf is the net on a flop's
# clock pin, after the tree's last buffer or a clock gate. A few links leave their flop
# through the pair of inverters that feeds its functional loads, and are also counted apart.
proc scan_link {flop} {
  set net [[$flop findITerm SI] getNet]
  set holds {}
  set inverters 0
  for {set cells 0} {$net ne "NULL" && $cells < 1000} {incr cells} {
    lassign [driver_of $net] kind object
    if {$kind ne "pass"} { return [list $kind $object $holds $inverters] }
    if {[info exists ::is_hold($object)]} { lappend holds $object }
    if {[string match INV* [[$object getMaster] getName]]} { incr inverters }
    set net [input_net $object]
  }
  return [list none "" $holds $inverters]
}

set link_kinds {across inside chain_start}
array set link_label {
  across      "between flops on different leaves"
  inside      "between flops on one leaf"
  chain_start "from a port or other driver (chain start)"
}
foreach link $link_kinds {
  set links($link) 0
  set links_held($link) 0
  set links_inverted($link) 0
  set link_buffers($link) {}
}
set link_rows {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || ![is_register [$inst getMaster]]} { continue }
  lassign [scan_link $inst] kind launch holds inverters
  set leaf [leaf_of $inst]
  set launch_leaf NULL
  if {$kind eq "register"} {
    set launch_leaf [leaf_of $launch]
    set link [expr {$launch_leaf eq $leaf ? "inside" : "across"}]
    set launch_name [plain [$launch getName]]
  } else {
    set link chain_start
    set launch_name $kind
    if {$kind eq "port"} {
      append launch_name " [$launch getName]"
    } elseif {$launch ne ""} {
      append launch_name " [plain [$launch getName]]"
    }
  }
  set link_of($inst) $link
  incr links($link)
  if {[llength $holds] > 0} { incr links_held($link) }
  if {$inverters > 0} { incr links_inverted($link) }
  foreach buffer $holds { dict set link_buffers($link) $buffer 1 }
  lappend link_rows [list [plain [$inst getName]] $link $launch_name [net_label $launch_leaf] \
    [net_label $leaf] [llength $holds]]
}

# ORIGINS
# A functional end pin is traced from the start of its chain of hold buffers to the nearest
# start points, counted in gates with buffers and inverters left out. Its origin is the kind
# of that start point, taken directly (no gate) or through gates. Where start points of
# several kinds are equally near, a port comes before a tile, an SRAM and a register.
proc nearest_start {net} {
  if {[info exists ::nearest($net)]} { return $::nearest($net) }
  set level [list $net]
  set seen [dict create]
  for {set gates 0} {$gates <= 40 && [llength $level] > 0 && [dict size $seen] < 20000} {incr gates} {
    set found {}
    set next {}
    while {[llength $level] > 0} {
      set level [lassign $level current]
      if {$current eq "NULL" || [dict exists $seen $current]} { continue }
      dict set seen $current 1
      lassign [driver_of $current] kind inst
      switch $kind {
        pass { lappend level [input_net $inst] }
        gate { foreach input [pins_of_direction $inst Input] { lappend next [$input getNet] } }
        default { lappend found $kind }
      }
    }
    if {[llength $found] > 0} { break }
    set level $next
  }
  set ::nearest($net) [list $gates [lsort -unique $found]]
  return $::nearest($net)
}
proc origin_of {start} {
  lassign $start gates kinds
  set way [expr {$gates == 0 ? "direct" : "gates"}]
  foreach kind {port tile sram register} {
    if {$kind in $kinds} { return "$way $kind" }
  }
  return "$way other"
}

set starts {register port tile sram other}
array set start_heading {register register port "in port" tile tile sram SRAM other none}

# CAUSES
set causes {across inside chain_start sram gate_sram d_logic d_register d_port d_tile d_sram d_other
  gate clock_gate flop_other tile port}
array set cause_label {
  across      "scan link across leaves"
  inside      "scan link inside one leaf"
  chain_start "scan input at a chain start"
  sram        "SRAM input"
  gate_sram   "one gate ahead of an SRAM input"
  d_logic     "flop D behind logic"
  d_register  "flop D directly from a register"
  d_port      "flop D directly from an input port"
  d_tile      "flop D directly from a tile output"
  d_sram      "flop D directly from an SRAM output"
  d_other     "flop D with no start point"
  gate        "other gate input"
  clock_gate  "clock-gate input"
  flop_other  "flop SE, set or reset"
  tile        "tile input"
  port        "output port"
}
set functional {flop_d gate gate_sram clock_gate flop_other tile port}
foreach kind $functional {
  foreach way {direct gates} {
    foreach start $starts { set from($kind,$way,$start) 0 }
  }
}
foreach cause $causes {
  set cause_pins($cause) 0
  set cause_buffers($cause) 0
}
foreach {pin kind} [array get end_kind] {
  set end_origin($pin) ""
  if {$kind eq "scan"} {
    set end_cause($pin) $link_of($end_inst($pin))
  } else {
    set root $roots($end_buffer($pin))
    lassign [origin_of [nearest_start [input_net $root]]] way start
    set end_origin($pin) "$way $start"
    incr from($kind,$way,$start)
    set end_cause($pin) $kind
    if {$kind eq "flop_d"} {
      set end_cause($pin) [expr {$way eq "gates" ? "d_logic" : "d_$start"}]
    }
  }
  incr cause_pins($end_cause($pin))
}

# A buffer whose chain forks to end pins of more than one cause is counted as several causes.
set several_causes 0
set cause_combinations {}
set buffers_at_sram 0
set buffers_only_at_sram 0
foreach inst [array names is_hold] {
  set reach [reached $inst end_cause]
  if {[llength $reach] == 1} {
    incr cause_buffers($reach)
  } else {
    incr several_causes
    dict incr cause_combinations [join [lmap cause $reach {set cause_label($cause)}] " + "]
  }
  set at_sram [llength [lsearch -all -regexp $reach {^(gate_)?sram$}]]
  if {$at_sram > 0} { incr buffers_at_sram }
  if {$at_sram == [llength $reach]} { incr buffers_only_at_sram }
}
if {$loops} {
  fail "the hold buffers form a loop"
}

# REPORT
set lines {}
lappend lines "Hold buffers of $design in $source"
lappend lines [format "hold buffers: %d (%s)" $hold_count \
  [join [lmap {master count} [lsort -stride 2 -index 0 $hold_masters] {format "%s %d" $master $count}] ", "]]
lappend lines [format "area: %.1f um2 of %.1f um2 of standard cells (%.2f%%)" $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
lappend lines [format "cells: %d of %d standard cells (%.2f%%)" $hold_count $cell_count \
  [expr {100.0 * $hold_count / $cell_count}]]
lappend lines [format "top level: %d, inside hierarchies: %d" $top_level [expr {$hold_count - $top_level}]]
lappend lines [format "driving an SRAM input directly: %d buffers (%d at the top level), %d SRAM pins" \
  $sram_direct $sram_direct_top $sram_pins_direct]
lappend lines ""
lappend lines "By hierarchy"
lappend lines [format "  %-44s %-12s %8s %12s" hierarchy type buffers "SRAM direct"]
lappend lines [format "  %-44s %-12s %8d %12d" "(top level)" "" $top_level $sram_direct_top]
foreach parent [lsort [dict keys $hierarchies]] {
  set entry [dict get $hierarchies $parent]
  set type [expr {$parent in $wrappers ? "SRAM wrapper" : "unit"}]
  lappend lines [format "  %-44s %-12s %8d %12d" $parent $type [dict get $entry buffers] \
    [expr {[dict exists $entry sram_direct] ? [dict get $entry sram_direct] : 0}]]
}
lappend lines ""
lappend lines "By the end pin where a buffer's chain ends (through other hold buffers)"
lappend lines [format "  %-34s %8s %7s %9s %11s %8s" "end pin" buffers share "end pins" "mean chain" longest]
foreach kind $kinds {
  set mean [expr {$pins_of($kind) ? double($length_sum($kind)) / $pins_of($kind) : 0.0}]
  lappend lines [format "  %-34s %8d %6.1f%% %9d %11.2f %8d" $kind_label($kind) $buffers_of($kind) \
    [expr {100.0 * $buffers_of($kind) / $hold_count}] $pins_of($kind) $mean $longest($kind)]
  if {$kind eq "gate"} {
    lappend lines [format "  %-34s %8d %7s %9d" "  of which one gate ahead of SRAM" $buffers_ahead_of_sram "" \
      $pins_ahead_of_sram]
  }
}
lappend lines [format "  %-34s %8d %6.1f%%" $kind_label(several) $buffers_of(several) \
  [expr {100.0 * $buffers_of(several) / $hold_count}]]
foreach {combination count} [lsort -stride 2 -index 0 $combinations] {
  lappend lines [format "    %-32s %8d" $combination $count]
}
lappend lines [format "  %-34s %8d %7s %9d" total $hold_count "" [array size end_pin]]
lappend lines ""
lappend lines "Scan links (every scan input, with or without a hold buffer)"
lappend lines [format "  %-44s %8s %17s %13s %15s" link links "with hold buffer" "hold buffers" "via inverters"]
foreach link $link_kinds {
  lappend lines [format "  %-44s %8d %17d %13d %15d" $link_label($link) $links($link) $links_held($link) \
    [dict size $link_buffers($link)] $links_inverted($link)]
}
lappend lines ""
lappend lines "By cause (buffers whose chains end at pins of that cause alone)"
lappend lines [format "  %-40s %8s %7s %9s" cause buffers share "end pins"]
foreach cause $causes {
  lappend lines [format "  %-40s %8d %6.1f%% %9d" $cause_label($cause) $cause_buffers($cause) \
    [expr {100.0 * $cause_buffers($cause) / $hold_count}] $cause_pins($cause)]
}
lappend lines [format "  %-40s %8d %6.1f%%" "several causes" $several_causes [expr {100.0 * $several_causes / $hold_count}]]
foreach {combination count} [lsort -stride 2 -index 1 -integer -decreasing $cause_combinations] {
  lappend lines "    $combination: $count"
}
lappend lines [format "  %-40s %8d, and %d with chains that also reach other pins" \
  "at or one gate ahead of an SRAM input" $buffers_only_at_sram $buffers_at_sram]
lappend lines ""
lappend lines "Functional end pins by the nearest start point behind their chain, directly or through gates"
lappend lines [format "  %-24s %-45s %s" "" "  directly from" "  through gates from"]
set headings [lmap start $starts {format %9s $start_heading($start)}]
lappend lines [format "  %-24s %s%s" "end pin" [join $headings ""] [join $headings ""]]
foreach kind $functional {
  set label [expr {$kind eq "gate_sram" ? "gate ahead of an SRAM" : $kind_label($kind)}]
  set counts {}
  foreach way {direct gates} {
    foreach start $starts { lappend counts [format %9d $from($kind,$way,$start)] }
  }
  lappend lines [format "  %-24s %s" $label [join $counts ""]]
}
lappend lines ""
lappend lines "Chain length at the end pins (hold buffers in series)"
foreach length [lsort -integer [dict keys $length_counts]] {
  lappend lines [format "  %2d: %d" $length [dict get $length_counts $length]]
}

# LISTINGS
set output_dir [expr {[info exists ::env(OUTPUT_DIR)] ? $::env(OUTPUT_DIR) : ""}]
if {$output_dir ne ""} {
  file mkdir $output_dir
  set listing [open [file join $output_dir hold_buffers.tsv] w]
  puts $listing "# generated by scripts/hold_buffers.tcl from $source"
  puts $listing "buffer\tmaster\tchain_length\tkind\treached\tloads"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [array names is_hold]] {
    lassign $loads($inst) status buffers end_pins
    set names [concat [lmap buffer $buffers {plain [$buffer getName]}] [dict keys $end_pins]]
    puts $listing [join [list [plain [$inst getName]] [[$inst getMaster] getName] $lengths($inst) \
      $kind_of($inst) [join $reach_end_kind($inst) ,] [join $names ,]] \t]
  }
  close $listing
  set listing [open [file join $output_dir end_pins.tsv] w]
  puts $listing "# generated by scripts/hold_buffers.tcl from $source"
  puts $listing "pin\tkind\tchain_length\tcause\torigin"
  foreach pin [lsort [array names end_pin]] {
    puts $listing [join [list $pin {*}$end_pin($pin) $end_cause($pin) $end_origin($pin)] \t]
  }
  close $listing
  set listing [open [file join $output_dir scan_links.tsv] w]
  puts $listing "# generated by scripts/hold_buffers.tcl from $source"
  puts $listing "flop\tlink\tlaunch\tlaunch_leaf\tleaf\thold_buffers"
  foreach row [lsort -index 0 $link_rows] {
    puts $listing [join $row \t]
  }
  close $listing
  lappend lines "" "Listings in $output_dir: hold_buffers.tsv, end_pins.tsv, scan_links.tsv"
}

puts [join $lines \n]

# LIMIT
if {$limit ne "" && $hold_count > $limit} {
  fail "$hold_count hold buffers in $design, above the limit of $limit"
}
puts [format "PASS hold_buffers: %d hold buffers in %s, every one followed to its end pins%s" $hold_count $design \
  [expr {$limit eq "" ? "" : ", within the limit of $limit"}]]
