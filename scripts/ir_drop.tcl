set platform $::env(PLATFORM_DIR)
set work $::env(IR_DIR)
file mkdir $work

# INPUTS
foreach name {DEF SPEF SDC FEEDS} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} {
    puts "FAIL ir_drop: missing file $::env($name)"
    exit 1
  }
}

# TECHNOLOGY, CELLS AND MACROS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(MACRO_LEFS)]] {
  read_lef $lef
}

# TYPICAL CORNER
# The drop is shared out between the levels at the typical corner, 0.7 V.
set supply 0.7
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*]] 0]
  }
}
foreach lib [split [string trim $::env(MACRO_LIBS)]] {
  read_liberty $lib
}

# DESIGN AND PARASITICS
read_def $::env(DEF)
read_sdc $::env(SDC)
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance. They are taken at M7's sheet resistance, about
# 0.4 ohm a square, which is 0.01 kohm/um at their 40 nm minimum width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LIMIT
# The level's share of the drop stands in its sign-off limits. IR_LIMIT_PCT replaces it only
# for the checks' own tests.
set limits [open signoff/[$block getName].limits.toml]
set limit_text [read $limits]
close $limits
if {![regexp {ir_drop_pct\s*=\s*([0-9.]+)} $limit_text -> limit_pct]} {
  puts "FAIL ir_drop: no ir_drop_pct in signoff/[$block getName].limits.toml"
  exit 1
}
if {[info exists ::env(IR_LIMIT_PCT)]} {
  set limit_pct $::env(IR_LIMIT_PCT)
  if {![string is double -strict $limit_pct]} {
    puts "FAIL ir_drop: IR_LIMIT_PCT '$limit_pct' is no number"
    exit 1
  }
}

# POWER
# With INSTANCE_POWER, each cell draws its power at the sustained workload, from the table of
# a sign-off power run (instance, cell, internal, switching, leakage and total in watts).
# Without it the cells draw what the timer's default activity gives: 0.1 toggles a cycle on
# the inputs, propagated through the logic, and the clocks at their periods. Macros draw the
# fixed figures given for them.
set workload_mw ""
if {[info exists ::env(INSTANCE_POWER)] && $::env(INSTANCE_POWER) ne ""} {
  if {![file exists $::env(INSTANCE_POWER)]} {
    puts "FAIL ir_drop: missing file $::env(INSTANCE_POWER) (INSTANCE_POWER)"
    exit 1
  }
  set table [open $::env(INSTANCE_POWER)]
  set header [gets $table]
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    puts "FAIL ir_drop: $::env(INSTANCE_POWER) is no instance power table"
    exit 1
  }
  set workload_mw 0.0
  set rows 0
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set inst [$block findInst [lindex $fields 0]]
    set instance_watts [lindex $fields end]
    if {$inst eq "NULL" || ![string is double -strict $instance_watts]} {
      puts "FAIL ir_drop: line not understood or instance unknown: $line"
      exit 1
    }
    incr rows
    if {[[$inst getMaster] isBlock] || $instance_watts == 0.0} { continue }
    set_pdnsim_inst_power -inst [$inst getName] -power $instance_watts
    set workload_mw [expr {$workload_mw + 1000.0 * $instance_watts}]
  }
  close $table
  if {$rows == 0} {
    puts "FAIL ir_drop: $::env(INSTANCE_POWER) has no rows"
    exit 1
  }
}
report_power -format json > $work/power.json
set input [open $work/power.json]
set report [read $input]
close $input
foreach group {Total Macro} {
  set pattern [format {"%s":\s*\{[^\}]*"total":\s*([-+.0-9eE]+)} $group]
  if {![regexp $pattern $report -> watts($group)]} {
    puts "FAIL ir_drop: no $group power in the power report"
    exit 1
  }
}
set cell_mw [expr {1000.0 * ($watts(Total) - $watts(Macro))}]
if {$workload_mw ne ""} { set cell_mw $workload_mw }
set macro_mw 0.0
set macro_power [expr {[info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) : {}}]
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set mw [dict get $macro_power $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw / 1000.0}]
    set macro_mw [expr {$macro_mw + $mw}]
    dict incr counts $master
  } elseif {[[$inst getMaster] isBlock]} {
    puts "FAIL ir_drop: macro [$inst getName] ($master) has no power figure"
    exit 1
  }
}
set output [open $work/cell_mw.txt w]
puts $output [format %.2f $cell_mw]
close $output
set macro_text {}
dict for {master count} $counts {
  lappend macro_text "$count $master"
}
puts [format "power_mw: cells %.2f, macros %.2f (%s), total %.2f" $cell_mw $macro_mw [join $macro_text ", "] \
  [expr {$cell_mw + $macro_mw}]]

# FEED POINTS
# A net is fed where its straps on the feed layer cross the given rectangles, by one source at
# the centre of each crossing, as large as the crossing or FEED_SIZE um. The rectangles are either the net's own straps on
# another layer of this block (the bump array over the mesh) or the parent's straps over a
# copy of the block, from a file.
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc write_sources {file net layer crossings size volts} {
  set output [open $file w]
  set count 0
  set seen {}
  foreach strap [strap_boxes $net $layer] {
    lassign $strap sxlo sylo sxhi syhi
    foreach crossing $crossings {
      lassign $crossing cxlo cylo cxhi cyhi
      set xlo [expr {max($sxlo, $cxlo)}]
      set ylo [expr {max($sylo, $cylo)}]
      set xhi [expr {min($sxhi, $cxhi)}]
      set yhi [expr {min($syhi, $cyhi)}]
      if {$xlo >= $xhi || $ylo >= $yhi} { continue }
      set key "$xlo $ylo"
      if {[dict exists $seen $key]} { continue }
      dict set seen $key 1
      set side [expr {$size > 0 ? $size : min($xhi - $xlo, $yhi - $ylo) / double($::dbu)}]
      puts $output [format "%.4f, %.4f, %.4f, %.4f" [expr {($xlo + $xhi) / 2.0 / $::dbu}] \
        [expr {($ylo + $yhi) / 2.0 / $::dbu}] $side $volts]
      incr count
    }
  }
  close $output
  return $count
}

set feed_layer $::env(FEED_LAYER)
set feed_size [expr {[info exists ::env(FEED_SIZE)] ? $::env(FEED_SIZE) : 0}]
set copies {}
if {[info exists ::env(FEED_ACROSS)]} {
  set copies [list [$block getName]]
  foreach net_name {VDD VSS} {
    set crossings([$block getName],$net_name) [strap_boxes [$block findNet $net_name] $::env(FEED_ACROSS)]
  }
  set feed_text "crossings of its $feed_layer and $::env(FEED_ACROSS) straps"
} else {
  set input [open $::env(FEEDS)]
  while {[gets $input line] >= 0} {
    lassign $line copy net_name layer xlo ylo xhi yhi
    if {$copy ni $copies} { lappend copies $copy }
    lappend crossings($copy,$net_name) [list [expr {round($xlo * $dbu)}] [expr {round($ylo * $dbu)}] \
      [expr {round($xhi * $dbu)}] [expr {round($yhi * $dbu)}]]
  }
  close $input
  set feed_text "the parent's straps over each copy ([file tail $::env(FEEDS)])"
}
if {[llength $copies] == 0} {
  puts "FAIL ir_drop: no feed rectangles"
  exit 1
}

# DROP PER RAIL
# The drop is read off the voltage of every instance supply pin, the macros' included. A copy
# of the block is analysed for each distinct placement of its feeds, and the worst is kept.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set worst_mv -1.0
  set worst_copy ""
  set worst_place ""
  set done {}
  foreach copy $copies {
    if {![info exists crossings($copy,$net_name)]} {
      puts "FAIL ir_drop: no feed rectangles of $net_name for $copy"
      exit 1
    }
    set rectangles $crossings($copy,$net_name)
    if {[dict exists $done $rectangles]} { continue }
    dict set done $rectangles 1
    set sources $work/$net_name.$copy.vsrc
    set count [write_sources $sources $net $feed_layer $rectangles $feed_size $volts]
    if {$count == 0} {
      puts "FAIL ir_drop: $net_name has no feed on $feed_layer for $copy"
      exit 1
    }
    set voltages $work/$net_name.$copy.csv
    file delete $voltages
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages
    set input [open $voltages]
    gets $input header
    set pins 0
    while {[gets $input line] >= 0} {
      set fields [split $line ,]
      set voltage [lindex $fields end]
      if {![string is double -strict $voltage]} {
        puts "FAIL ir_drop: unparsed line in $voltages: $line"
        exit 1
      }
      incr pins
      set drop_mv [expr {1000.0 * abs($volts - $voltage)}]
      if {$drop_mv > $worst_mv} {
        set worst_mv $drop_mv
        set worst_copy "$copy, $count feeds"
        set worst_place [format "%s at (%s, %s)" [lindex $fields 0] [lindex $fields end-2] [lindex $fields end-1]]
      }
    }
    close $input
    if {$pins == 0} {
      puts "FAIL ir_drop: no supply pin voltages for $net_name in $voltages"
      exit 1
    }
  }
  set drop_pct [expr {$worst_mv / $supply / 10.0}]
  set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts [format "%s ir_drop_%s: %.2f mV, %.2f%% of %.2f V, limit %.2f%% (%s, worst %s)" $verdict $net_name \
    $worst_mv $drop_pct $supply $limit_pct $worst_copy $worst_place]
}
puts "IR drop of [$block getName] from $::env(DEF) at [expr {$workload_mw eq "" ? "the default activity" : "the workload's power"}], parasitics $parasitics, fed at $feed_text"
if {$failed > 0} {
  exit 1
}
