proc fail {reason} {
  puts "FAIL hold_buffers: $reason"
  exit 1
}

if {![info exists ::env(LEVEL_DIR)]} {
  fail "LEVEL_DIR is not set"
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
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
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
    lappend end_pins "[plain [$load getName]]/[[$iterm getMTerm] getName]" $kind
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

# Hold buffers in series up to a buffer, itself included.
set loops 0
proc chain_length {inst} {
  if {[info exists ::lengths($inst)]} { return $::lengths($inst) }
  if {[info exists ::visiting($inst)]} {
    set ::loops 1
    return 0
  }
  set ::visiting($inst) 1
  set length 1
  set net [[pins_of_direction $inst Input] getNet]
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [info exists ::is_hold([$driver getInst])]} {
      set length [expr {[chain_length [$driver getInst]] + 1}]
    }
  }
  unset ::visiting($inst)
  set ::lengths($inst) $length
  return $length
}

# End pin kinds reached from a buffer through the hold buffers behind it.
proc reached {inst} {
  if {[info exists ::reach($inst)]} { return $::reach($inst) }
  if {[info exists ::visiting($inst)]} {
    set ::loops 1
    return {}
  }
  set ::visiting($inst) 1
  lassign $::loads($inst) status buffers end_pins
  set found [dict values $end_pins]
  foreach buffer $buffers {
    lappend found {*}[reached $buffer]
  }
  unset ::visiting($inst)
  set ::reach($inst) [lsort -unique $found]
  return $::reach($inst)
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
  reached $inst
  set length [chain_length $inst]
  foreach {pin kind} [lindex $loads($inst) 2] {
    set end_pin($pin) [list $kind $length]
  }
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
    if {$kind in [string map {gate_sram gate} $reach($inst)]} { lappend main $kind }
  }
  if {[llength $main] == 0} {
    fail "[plain [$inst getName]] reaches no end pin"
  }
  if {[llength $main] == 1} {
    set kind_of($inst) $main
    if {$reach($inst) eq "gate_sram"} { incr buffers_ahead_of_sram }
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
      $kind_of($inst) [join $reach($inst) ,] [join $names ,]] \t]
  }
  close $listing
  set listing [open [file join $output_dir end_pins.tsv] w]
  puts $listing "# generated by scripts/hold_buffers.tcl from $source"
  puts $listing "pin\tkind\tchain_length"
  foreach pin [lsort [array names end_pin]] {
    puts $listing [join [list $pin {*}$end_pin($pin)] \t]
  }
  close $listing
  lappend lines "" "Listings in $output_dir: hold_buffers.tsv, end_pins.tsv"
}

puts [join $lines \n]
puts [format "PASS hold_buffers: %d hold buffers in %s, every one followed to its end pins" $hold_count $design]
