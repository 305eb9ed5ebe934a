set platform $::env(PLATFORM_DIR)

# SLOW CORNER LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
  }
}
foreach sram {fakeram7_256x256 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# FLAT DESIGN
# The top's netlist instantiates atb_tile, which the tile's netlist defines, so every tile
# instance takes the placed tile in full.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design sanya_atb
read_sdc $::env(SDC)

# PARASITICS
set tiles {}
foreach cell [get_cells u_tile*] {
  if {[get_property $cell ref_name] eq "atb_tile"} { lappend tiles [get_full_name $cell] }
}
set tiles [lsort $tiles]
if {[llength $tiles] != 8} {
  puts "FAIL flat_timing: [llength $tiles] instances of atb_tile, not 8"
  exit 1
}
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# A net that the files cover only in part means that a file and the netlists come from
# different runs.
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  puts "FAIL flat_timing: parasitics do not match the netlists"
  exit 1
}

# ONE-CYCLE PATHS
# A group runs from the top registers that drive a tile's ports into that tile. The start
# registers are found from the ports, so renamed registers are still followed, and a
# renamed port leaves the group empty, which fails.
set groups {
  stall {stall}
  pds   {pds_valid pds_skip pds_first pds_last pds_p* pds_ds*}
}
set failed 0
set rows {}
set worst_paths {}
foreach {group patterns} $groups {
  foreach tile $tiles {
    set pins {}
    foreach pattern $patterns {
      set matched [get_pins -quiet $tile/$pattern]
      if {[llength $matched] == 0} {
        puts "FAIL flat_timing: no port $pattern on $tile"
        set failed 1
      }
      lappend pins {*}$matched
    }
    set registers {}
    if {[llength $pins]} {
      foreach start [get_fanin -to $pins -startpoints_only -only_cells] {
        if {[get_full_name $start] ne "" && [get_property $start is_sequential]} { lappend registers $start }
      }
    }
    set row [list $group $tile]
    foreach delay {max min} {
      set ends {}
      if {[llength $registers]} {
        set ends [find_timing_paths -from $registers -through $pins -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      }
      if {[llength $ends] == 0} {
        puts "FAIL flat_timing: no $delay path in group $group into $tile ([llength $pins] ports, [llength $registers] start registers)"
        set failed 1
        lappend row - - - -
        continue
      }
      set enables 0
      foreach end $ends {
        if {[get_property [get_property $end endpoint] lib_pin_name] eq "ENA"} { incr enables }
      }
      set worst [lindex $ends 0]
      set slack [get_property $worst slack]
      set start [get_property [get_property $worst startpoint] full_name]
      lappend row $slack [llength $ends] $enables [regsub {/[^/]+$} $start {}]
      if {![dict exists $worst_paths $group $delay] || $slack < [lindex [dict get $worst_paths $group $delay] 0]} {
        dict set worst_paths $group $delay [list $slack $registers $pins]
      }
    }
    lappend rows $row
  }
}

# WORST ONE-CYCLE PATHS
dict for {group delays} $worst_paths {
  dict for {delay worst} $delays {
    lassign $worst slack registers pins
    puts "\n$group, [expr {$delay eq "max" ? "setup" : "hold"}]"
    report_checks -from $registers -through $pins -path_delay $delay -fields {slew cap fanout} -digits 1
  }
}

# WORST PATHS OVERALL
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]

# SUMMARY
puts "\nFlat timing at SS, slack in ps, endpoints as all/clock-gate enables"
puts [format "%-6s %-8s %8s %10s %8s %10s  %s" group tile setup endpoints hold endpoints "worst setup start"]
foreach row $rows {
  lassign $row group tile setup setup_ends setup_enables setup_start hold hold_ends hold_enables hold_start
  if {$setup eq "-" || $hold eq "-"} {
    puts [format "%-6s %-8s %8s" $group $tile "no path"]
    continue
  }
  puts [format "%-6s %-8s %8.1f %5d/%-4d %8.1f %5d/%-4d  %s" $group $tile $setup $setup_ends $setup_enables \
    $hold $hold_ends $hold_enables $setup_start]
  if {$setup < 0 || $hold < 0} { set failed 1 }
}
foreach {group patterns} $groups {
  if {![dict exists $worst_paths $group max] || ![dict exists $worst_paths $group min]} {
    puts [format "%-6s no path" $group]
    continue
  }
  puts [format "%-6s WNS setup %.1f ps, hold %.1f ps" $group \
    [lindex [dict get $worst_paths $group max] 0] [lindex [dict get $worst_paths $group min] 0]]
}
puts [format "design WNS setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]

if {$failed} {
  puts "FAIL flat_timing"
  exit 1
}
puts "PASS flat_timing"
