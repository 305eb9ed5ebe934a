set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set check [string trim "flat_timing_final $mode [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]"]
source scripts/flat_design.tcl
if {$mode ni {func shift}} { stop "MODE is '$mode', not func or shift" }

set target [expr {[info exists ::env(SLACK_TARGET_PS)] ? $::env(SLACK_TARGET_PS) : 0}]
if {![string is double -strict $target]} { stop "SLACK_TARGET_PS is $target, not a number" }

# WHOLE DESIGN
set setup_wns [figure "setup WNS" [worst_slack -max]]
set setup_tns [figure "setup TNS" [total_negative_slack -max]]
set setup_count [figure "setup violations" [sta::endpoint_violation_count max]]
set hold_wns [figure "hold WNS" [worst_slack -min]]
set hold_tns [figure "hold TNS" [total_negative_slack -min]]
set hold_count [figure "hold violations" [sta::endpoint_violation_count min]]
set worst_paths {}
foreach delay {max min} {
  set end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} { stop "no [expr {$delay eq "max" ? "setup" : "hold"}] path in the design" }
  dict set worst_paths $delay "[plain_name [get_property $end startpoint]] -> [plain_name [get_property $end endpoint]]"
}
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# ONE-CYCLE PATHS
# Tiles 0 to 3 take half A's copies of the stall register and of the p and ds broadcast
# register, tiles 4 to 7 half B's. The start registers are found from the tile ports and then
# held to their names, so a renamed or an extra register fails as well as a missing one.
proc start_patterns {group half} {
  if {$group eq "stall"} {
    return [list "u_stall/stall_half_[lindex {a b} $half]_q*"]
  }
  lmap register {valid_q skip_q tag_q p_q ds_q} { format "u_softmax/g_copy\[%d\].%s*" $half $register }
}

# The stall reaches every clock-gate enable and pipeline enable in the tile. These are the
# ones that the tile's input registers need. p and ds end in the pair registers, each bit of
# which must be reached.
set port_patterns {
  stall {stall}
  pds   {pds_valid pds_skip pds_first pds_last pds_p* pds_ds*}
}
set named_ends {
  stall {u_beat_gate/u_icg/ENA u_active_gate/u_icg/ENA u_pair_gate/u_icg/ENA beat_valid*/D pair_valid*/D}
  pds   {u_pair_gate/u_icg/ENA}
}
set register_ends {
  stall {}
  pds   {pair_valid* pair_skip* pair_first* pair_last* pair_p* pair_ds*}
}

proc group_paths {group tile half} {
  set ports {}
  foreach pattern [dict get $::port_patterns $group] {
    set found [get_pins -quiet $tile/$pattern]
    if {[llength $found] == 0} { fail "$group: no port $pattern on $tile" }
    lappend ports {*}$found
  }
  if {[llength $ports] == 0} { return {} }

  set starts {}
  set patterns [start_patterns $group $half]
  set used {}
  foreach cell [get_fanin -to $ports -startpoints_only -only_cells] {
    if {![get_property $cell is_sequential]} {
      fail "$group: [plain_name $cell] drives $tile ports and is no register"
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[name_matches $pattern [plain_name $cell]]} { dict set used $pattern 1; set matched 1 }
    }
    if {!$matched} {
      fail "$group: start register [plain_name $cell] of $tile matches none of $patterns"
      continue
    }
    lappend starts $cell
  }
  foreach pattern $patterns {
    if {![dict exists $used $pattern]} { fail "$group: no start register $pattern drives $tile" }
  }
  if {[llength $starts] == 0} { return {} }

  set expected {}
  foreach pattern [dict get $::named_ends $group] {
    lappend expected "$tile/$pattern"
  }
  foreach pattern [dict get $::register_ends $group] {
    set cells [get_cells -quiet $tile/$pattern]
    if {[llength $cells] == 0} { fail "$group: no register $tile/$pattern" }
    foreach cell $cells { lappend expected "[plain_name $cell]/D" }
  }

  set result [dict create starts $starts ports $ports]
  foreach delay {max min} {
    set ends [find_timing_paths -from $starts -through $ports -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      fail "$group: no [expr {$delay eq "max" ? "setup" : "hold"}] path into $tile"
      continue
    }
    set names {}
    set enables 0
    set registers 0
    foreach end $ends {
      set pin [get_property $end endpoint]
      lappend names [plain_name $pin]
      switch [get_property $pin lib_pin_name] {
        ENA { incr enables }
        D   { incr registers }
      }
    }
    foreach pattern $expected {
      if {[lsearch -glob $names [string map {[ \\[ ] \\]} $pattern]] < 0} {
        fail "$group: no [expr {$delay eq "max" ? "setup" : "hold"}] path into $pattern"
      }
    }
    set worst [lindex $ends 0]
    dict set result $delay [list [figure "$group slack" [get_property $worst slack]] [llength $ends] $enables $registers \
      [plain_name [get_property $worst startpoint]] [plain_name [get_property $worst endpoint]] \
      [get_property $worst endpoint]]
  }
  return $result
}

set rows {}
if {$mode eq "func"} {
  foreach tile $tiles {
    if {![regexp {(\d+)$} $tile -> index]} { stop "tile instance $tile has no number" }
    set half [expr {$index / 4}]
    foreach group {stall pds} {
      lappend rows [list $group $tile [group_paths $group $tile $half]]
    }
  }
}

# WORST ONE-CYCLE PATHS
foreach group {stall pds} {
  foreach delay {max min} {
    set worst {}
    foreach row $rows {
      lassign $row row_group tile result
      if {$row_group ne $group || ![dict exists $result $delay]} { continue }
      set slack [lindex [dict get $result $delay] 0]
      if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $result] }
    }
    if {$worst eq ""} { continue }
    set result [lindex $worst 1]
    puts "\n$group, [expr {$delay eq "max" ? "setup" : "hold"}]"
    report_checks -from [dict get $result starts] -through [dict get $result ports] \
      -to [lindex [dict get $result $delay] 6] -path_delay $delay -fields {slew cap fanout} -digits 1
  }
}

# PORTS
# Each interface's worst slack as sign-off's port table gives it: an input's is that of the
# worst endpoint whose own worst path starts at one of its ports, an output's that of the
# port itself. The figures are listed and judged only through the whole design's.
set interfaces [dict get {func {s_kv_ s_qd_ m_ret_ csr_ rst_} shift {scan_}} $mode]
proc port_group_slack {ports direction delay} {
  if {$direction eq "out"} {
    set path [lindex [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { return {} }
    return [list [figure "port slack" [get_property $path slack]] $path]
  }
  foreach path [find_timing_paths -from $ports -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set slack [figure "port slack" [get_property $path slack]]
    set endpoint [get_property $path endpoint]
    set own [get_property $endpoint slack_$delay]
    if {[string is double -strict $own] && $own < $slack - 0.001} { continue }
    return [list $slack $path]
  }
  return {}
}

set port_rows {}
foreach prefix $interfaces {
  foreach direction {in out} {
    set ports [get_ports -quiet ${prefix}* -filter "direction == [dict get {in input out output} $direction]"]
    if {[llength $ports] == 0} { continue }
    set row [list $prefix $direction [llength $ports]]
    foreach delay {max min} {
      set found [port_group_slack $ports $direction $delay]
      if {$found eq ""} {
        lappend row - ""
        continue
      }
      lassign $found slack path
      lappend row [format %.1f $slack] \
        "[plain_name [get_property $path startpoint]] -> [plain_name [get_property $path endpoint]]"
    }
    lappend port_rows $row
  }
}
if {[llength $port_rows] == 0} { fail "no port of $interfaces" }

# SUMMARY
puts "\nFlat timing, $mode mode at $corner, clocks $clocks, slack in ps against $target"
puts $inputs
puts [format "setup   WNS %.1f, TNS %.1f, %d endpoints failing, worst %s" \
  $setup_wns $setup_tns $setup_count [dict get $worst_paths max]]
puts [format "hold    WNS %.1f, TNS %.1f, %d endpoints failing, worst %s" \
  $hold_wns $hold_tns $hold_count [dict get $worst_paths min]]
if {$setup_wns < $target} { fail [format "setup WNS %.1f ps is below %s ps" $setup_wns $target] }
if {$hold_wns < $target} { fail [format "hold WNS %.1f ps is below %s ps" $hold_wns $target] }

if {$mode eq "func"} {
  puts "One-cycle paths, with their endpoints as clock-gate enables/register inputs:"
  puts "  stall  u_stall/stall_half_a_q (tiles 0-3) and _b_q (tiles 4-7) to every enable that the tile's stall port reaches"
  puts "  pds    u_softmax/g_copy\[0\] (tiles 0-3) and \[1\] (tiles 4-7) p_q, ds_q, valid_q, skip_q, tag_q to the tile's pair registers"
  puts [format "%-6s %-8s %8s %8s %11s  %s" group tile setup hold endpoints "worst setup path"]
  foreach row $rows {
    lassign $row group tile result
    if {![dict exists $result max] || ![dict exists $result min]} {
      puts [format "%-6s %-8s %8s" $group $tile "no path"]
      continue
    }
    lassign [dict get $result max] setup count enables registers start end
    set hold [lindex [dict get $result min] 0]
    puts [format "%-6s %-8s %8.1f %8.1f %5d/%-5d  %s -> %s" $group $tile $setup $hold $enables $registers $start $end]
    if {$setup < $target} { fail [format "%s into %s: setup slack %.1f ps is below %s ps" $group $tile $setup $target] }
    if {$hold < $target} { fail [format "%s into %s: hold slack %.1f ps is below %s ps" $group $tile $hold $target] }
  }
} else {
  puts "One-cycle paths: timed in the func mode"
}

puts "Ports, worst slack (an input's over the endpoints whose worst path starts at it):"
puts [format "%-7s %-3s %5s %8s %8s  %s" ports dir count setup hold "worst setup path; worst hold path"]
foreach row $port_rows {
  lassign $row prefix direction count setup setup_path hold hold_path
  puts [format "%-7s %-3s %5d %8s %8s  %s; %s" "${prefix}*" $direction $count $setup $hold \
    [expr {$setup_path eq "" ? "-" : $setup_path}] [expr {$hold_path eq "" ? "-" : $hold_path}]]
}

if {$failures > 0} {
  foreach message $::fail_messages { puts "FAIL $check: $message" }
  exit 1
}
puts [format "PASS %s: setup WNS %.1f ps, hold WNS %.1f ps%s" $check $setup_wns $hold_wns \
  [expr {$mode eq "func" ? ", [llength $rows] one-cycle groups met" : ""}]]
