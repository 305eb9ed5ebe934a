set platform $::env(PLATFORM_DIR)
set limit 28.0

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]]] {
  read_lef $lef
}

# DESIGN
# A DEF is read as placed; a netlist is linked under the module named by DESIGN.
if {[info exists ::env(DEF)]} {
  set source $::env(DEF)
  read_def $source
} else {
  set source $::env(NETLIST)
  read_verilog $source
  link_design $::env(DESIGN)
}
set block [ord::get_db_block]

# COUNT
# Fillers, decaps and taps carry no logic and are left out of the count.
set counts {R 0 L 0 SL 0}
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend other [$master getName]
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0 || [llength $other] > 0} {
  puts "FAIL slvt_share: $cells cells of a known threshold in $source, [llength $other] of no known threshold [lsort -unique [lrange $other 0 4]]"
  exit 1
}

# REPORT
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells: %d (RVT %d, LVT %d, SLVT %d)" $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share: %.2f%% SLVT in %s, limit %.0f%%" $verdict $share [$block getName] $limit]
if {$verdict ne "PASS"} {
  exit 1
}
