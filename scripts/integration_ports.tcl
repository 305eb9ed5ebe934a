set failures {}
proc fail {message} { lappend ::failures $message }
proc finish {} {
  foreach message $::failures { puts "FAIL integration_ports: $message" }
  if {[llength $::failures] > 0} { exit 1 }
}

foreach name {TIMING_DIR OUTPUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not given" }
}
finish
set corners {SS TT FF}
set interfaces {
  func  {s_kv_ s_qd_ m_ret_ csr_ rst_}
  shift {scan_}
}

# SIGN-OFF TIMING TABLES
# From each mode and corner: the ports, the clocks, the budgets as read (-max delays) and the
# worst slack of every endpoint with the path that sets it.
proc interface {port} {
  if {[regexp {^(s_kv_|s_qd_|m_ret_|csr_|scan_|rst_)} $port -> prefix]} { return $prefix }
  return ""
}

set figures {}
set budgets {}
set counts {}
dict for {mode prefixes} $interfaces {
  foreach corner $corners {
    set path [file join $::env(TIMING_DIR) $mode $corner sta.tsv]
    if {![file isfile $path]} {
      fail "missing file $path"
      continue
    }
    # Ports and clocks come late in the file, so they are read before the rest.
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set ports {}
    set periods {}
    foreach line $lines {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        port { dict set ports [lindex $fields 1] [lindex $fields 2] }
        clock { dict set periods [lindex $fields 1] [lindex $fields 2] }
      }
    }
    if {[dict size $ports] == 0 || [dict size $periods] == 0} { fail "no port or clock line in $path" }
    set rows 0
    foreach line $lines {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        sdc {
          set command [lindex $fields 1]
          if {$command ni {set_input_delay set_output_delay} || "-max" ni $fields} { continue }
          set clock [string map {clocks: {}} [lindex $fields [expr {[lsearch $fields -clock] + 1}]]]
          set port [string map {ports: {}} [lindex $fields end]]
          set prefix [interface $port]
          if {$prefix ni $prefixes || ![dict exists $periods $clock]} { continue }
          set share [expr {100.0 * [lindex $fields 2] / [dict get $periods $clock]}]
          dict lappend budgets [list $mode $prefix [expr {$command eq "set_input_delay" ? "in" : "out"}]] [format %.0f $share]
        }
        slack {
          lassign $fields - limit kind - value endpoint start
          if {![string is double -strict $value]} {
            fail "unread slack line in $path: $line"
            continue
          }
          incr rows
          set check [expr {$limit eq "max" ? "setup" : "hold"}]
          if {[dict exists $ports $start] && [dict get $ports $start] eq "input"} {
            set key [list $mode [interface $start] in $check $corner]
          } elseif {[dict exists $ports $endpoint] && [dict get $ports $endpoint] eq "output"} {
            set key [list $mode [interface $endpoint] out $check $corner]
          } else {
            continue
          }
          if {[lindex $key 1] ni $prefixes} { continue }
          if {![dict exists $figures $key] || $value < [lindex [dict get $figures $key] 0]} {
            dict set figures $key [list $value $endpoint $start]
          }
        }
      }
    }
    if {$rows == 0} { fail "no slack line in $path" }
    dict for {port direction} $ports {
      set prefix [interface $port]
      if {$prefix in $prefixes && $corner eq "SS"} {
        dict incr counts [list $mode $prefix [expr {$direction eq "input" ? "in" : "out"}]]
      }
    }
  }
}
finish

# TABLE
# Slack in ps; a port group without any path that ends its endpoint's worst slack shows "-".
set header [list mode ports dir count budget "setup SS" "setup TT" "setup FF" "hold SS" "hold TT" "hold FF"]
set table {}
dict for {mode prefixes} $interfaces {
  foreach prefix $prefixes {
    foreach direction {in out} {
      set key [list $mode $prefix $direction]
      if {![dict exists $counts $key]} { continue }
      set budget -
      if {[dict exists $budgets $key]} {
        set shares [lsort -unique -real [dict get $budgets $key]]
        set budget "[join $shares { to }]%"
      }
      set line [list $mode "``${prefix}*``" $direction [dict get $counts $key] $budget]
      foreach check {setup hold} {
        foreach corner $corners {
          set figure [list $mode $prefix $direction $check $corner]
          if {[dict exists $figures $figure]} {
            lappend line [format %.1f [expr {1000 * [lindex [dict get $figures $figure] 0]}]]
          } else {
            lappend line -
          }
        }
      }
      lappend table $line
    }
  }
}
if {[llength $table] == 0} { fail "no port found" }
finish

set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set width [string length [lindex $header $column]]
  foreach line $table { set width [expr {max($width, [string length [lindex $line $column]])}] }
  lappend widths $width
}
proc table_line {widths cells} {
  string trimright [join [lmap width $widths cell $cells { format "%-${width}s" $cell }] "  "]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]

set output [open $::env(OUTPUT) w]
puts $output "Generated by scripts/integration_ports.tcl from the sign-off's timing tables (make integration-ports)."
puts $output ""
puts $output $rule
puts $output [table_line $widths $header]
puts $output $rule
foreach line $table { puts $output [table_line $widths $line] }
puts $output $rule
puts $output ""
puts $output "Worst paths:"
puts $output ""
foreach key [lsort [dict keys $figures]] {
  lassign [dict get $figures $key] value endpoint start
  puts $output [format "- %s %s %s %s %s: %.1f ps, %s to %s" {*}$key [expr {1000 * $value}] $start $endpoint]
}
close $output

set file [open $::env(OUTPUT)]
puts [read $file]
close $file
puts "PASS integration_ports: [llength $table] port groups from [file normalize $::env(TIMING_DIR)]"
