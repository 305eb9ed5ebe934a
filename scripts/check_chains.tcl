# Each check's outcome is {ok name detail}, printed at the end.
set outcomes {}
proc result {ok name detail} {
  lappend ::outcomes [list $ok $name $detail]
}

# DESIGN
# CHAINS names each clock's chains, e.g. {clk_core {0 1 2 3}}.
foreach name {PLATFORM_DIR DEF CHAINS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL chains: $name is not given"
    exit 1
  }
}
if {![file isfile $::env(DEF)]} {
  puts "FAIL chains: missing file $::env(DEF)"
  exit 1
}
set lefs [lmap name {_tech_1x_201209 sc7p5t_28_R_1x_220121a sc7p5t_28_L_1x_220121a sc7p5t_28_SL_1x_220121a} {
  file join $::env(PLATFORM_DIR) lef asap7$name.lef
}]
foreach lef [concat $lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set chains $::env(CHAINS)

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# The scan input that a net reaches through repeaters, as {flop inverters}, or the scan output
# port as {port inverters}; "" where it reaches neither.
proc next_on_chain {net port} {
  set pending [list [list $net 0]]
  set found {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverters
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { lappend found [list port $inverters] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $inverters]
      } elseif {[is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inverters + [string match *INV* [[$inst getMaster] getName]]}]]
        }
      }
    }
  }
  return $found
}

# The clock port that drives a clock net through tree repeaters and clock gates.
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# WALK
set on_chain {}
set faults {}
set lengths {}
set runs {}
set boundaries 0
dict for {clock numbers} $chains {
  foreach chain $numbers {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend faults "no scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set leaf ""
    set ended 0
    while {1} {
      set next [next_on_chain $net "scan_out\[$chain\]"]
      if {[llength $next] != 1} {
        lappend faults "chain $chain forks or stops after $length flops ([llength $next] ways on)"
        break
      }
      set flop [lindex $next 0 0]
      if {$flop eq "port"} {
        set ended 1
        break
      }
      if {[dict exists $on_chain $flop]} {
        lappend faults "chain $chain meets [$flop getName] again"
        break
      }
      dict set on_chain $flop $chain
      incr length
      set clock_net [[$flop findITerm CLK] getNet]
      if {[clock_port $clock_net] ne $clock} {
        lappend faults "chain $chain on $clock takes [$flop getName], clocked from '[clock_port $clock_net]'"
      }
      if {$clock_net ne $leaf} {
        lappend runs [list $chain [$clock_net getName]]
        if {$leaf ne ""} { incr boundaries }
        set leaf $clock_net
      }
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend faults "chain $chain stops at [$flop getName], whose QN drives nothing"
        break
      }
    }
    dict set lengths $chain $length
    puts "chain $chain on $clock: $length flops[expr {$ended ? "" : ", not reaching scan_out\[$chain\]"}]"
  }
}

# CHECKS
set chain_total [llength [concat {*}[dict values $chains]]]
result [expr {[llength $faults] == 0}] chain_paths \
  "$chain_total chains from scan_in to scan_out, each flop clocked from its chain's clock [lrange $faults 0 3]"

set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  incr scan_flops
  if {![dict exists $on_chain $inst]} { lappend off_chain [$inst getName] }
}
result [expr {[llength $off_chain] == 0 && $scan_flops > 0}] chain_flops \
  "[dict size $on_chain] of $scan_flops scan flops on exactly one chain [lrange $off_chain 0 3]"

# Every leaf's flops form one run in one chain.
set leaf_runs {}
foreach run $runs {
  dict lappend leaf_runs [lindex $run 1] [lindex $run 0]
}
set split {}
dict for {leaf chains_of_runs} $leaf_runs {
  if {[llength $chains_of_runs] > 1} { lappend split "$leaf in [llength $chains_of_runs] runs of chains [lsort -unique $chains_of_runs]" }
}
result [expr {[llength $split] == 0 && [dict size $leaf_runs] > 0}] chain_leaves \
  "[dict size $leaf_runs] clock leaves, [llength $split] of them in more than one run, $boundaries links between leaves [lrange $split 0 2]"

# Chains of one clock are balanced within 2% and a flop.
set unbalanced {}
dict for {clock numbers} $chains {
  set clock_lengths [lmap chain $numbers {dict get $lengths $chain}]
  set longest [tcl::mathfunc::max {*}$clock_lengths]
  if {$longest - [tcl::mathfunc::min {*}$clock_lengths] > 1 + $longest / 50} {
    lappend unbalanced "$clock: $clock_lengths"
  }
}
result [expr {[llength $unbalanced] == 0}] chain_balance "lengths [dict values $lengths] [lrange $unbalanced 0 3]"

set failed 0
foreach outcome $outcomes {
  lassign $outcome ok name detail
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  incr failed [expr {!$ok}]
}
puts "[expr {[llength $outcomes] - $failed}] passed, $failed failed"
if {$failed > 0} {
  exit 1
}
