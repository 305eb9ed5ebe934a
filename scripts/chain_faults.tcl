# A copy of a stitched DEF in which two flops of different clock leaves on one chain change
# places. Each chain stays whole and keeps its flops, but two leaves are no longer runs.
foreach name {_tech_1x_201209 sc7p5t_28_R_1x_220121a sc7p5t_28_L_1x_220121a sc7p5t_28_SL_1x_220121a} {
  read_lef [file join $::env(PLATFORM_DIR) lef asap7$name.lef]
}
read_def $::env(DEF)
set block [ord::get_db_block]

# The chain's flops in order, each the one whose SI is on the last one's output net, from the
# net behind the scan input's buffer.
set chain [expr {[info exists ::env(CHAIN)] ? $::env(CHAIN) : 0}]
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
set buffer [[lindex [$net getITerms] 0] getInst]
if {[llength [$net getITerms]] == 1 && [string match BUF* [[$buffer getMaster] getName]]} {
  set net [[$buffer findITerm Y] getNet]
}
set flops {}
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
  }
  if {$next eq "" || [$next findITerm QN] eq "NULL"} { break }
  lappend flops $next
  set net [[$next findITerm QN] getNet]
}

proc leaf {flop} {
  [[$flop findITerm CLK] getNet] getName
}

# The tenth flop and the first flop at least ten further on with another leaf than its own and
# its neighbours'.
set first 10
set second ""
for {set j [expr {$first + 10}]} {$j < [llength $flops] - 1} {incr j} {
  if {[leaf [lindex $flops $j]] ni [lmap i {-1 0 1} {leaf [lindex $flops $first+$i]}]} {
    set second $j
    break
  }
}
if {[llength $flops] < 30 || $second eq ""} {
  puts "FAIL chain_faults: chain $chain of $::env(DEF) has no two flops to swap"
  exit 1
}

# Each flop takes the other's inputs and outputs on the chain.
proc si_source {index} {
  [[lindex $::flops $index-1] findITerm QN] getNet
}
set b [lindex $flops $first]
set y [lindex $flops $second]
set moves [list \
  [$y findITerm SI] [si_source $first] \
  [[lindex $flops $first+1] findITerm SI] [[$y findITerm QN] getNet] \
  [$b findITerm SI] [si_source $second] \
  [[lindex $flops $second+1] findITerm SI] [[$b findITerm QN] getNet]]
foreach {iterm net} $moves {
  $iterm disconnect
}
foreach {iterm net} $moves {
  $iterm connect $net
}
puts "chain_faults: [$b getName] and [$y getName] of chain $chain swapped"
write_def $::env(FAULT_DEF)
