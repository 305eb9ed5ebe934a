# REFERENCE REGISTERS OF THE HAND-OFF CONSTRAINTS: ONE CORNER
# The clock arrival of every register of a level at one corner, in a session that loads that
# corner alone, as sign-off times each corner alone: with several corners loaded, the timer
# mixes their delays. The hand-off netlist and the corner's SPEF are read with the functional
# constraints, where no clock gate is held open, so that every register is clocked on its
# active edge. Clock gates, tiles and SRAMs are no registers here. Each register's arrival is
# taken midway between its early and late arrival at its clock pin, and it is marked gated
# when a clock gate lies on its clock path. One line a register: corner, clock, gated (0 or 1),
# register clock pin, midway, early and late arrival in ps.
set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set corner $::env(CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
  read_lef $lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
    if {[llength $files] == 0} { error "no $group $vt Liberty for $corner in the kit" }
    read_liberty [lindex $files 0]
  }
}
foreach library [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}] {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A clock pin is gated when the chain of drivers back from it meets a clock gate before the
# clock port. Each net is judged once.
set ::gated_net {}
proc driver_of {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { return $pin }
  }
  return ""
}
proc net_gated {net depth} {
  set name [get_full_name $net]
  if {[dict exists $::gated_net $name]} { return [dict get $::gated_net $name] }
  if {$depth > 64} { error "views reference: the clock path to $name runs through more than 64 cells" }
  set driver [driver_of $net]
  if {$driver eq ""} {
    if {[llength [get_ports -quiet -of_objects $net]] == 0} { error "views reference: $name has no driver" }
    set gated 0
  } else {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set gated 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
      set gated [net_gated [get_nets -of_objects $input] [expr {$depth + 1}]]
    } else {
      error "views reference: $name is driven by [get_full_name $cell] ($master), neither a buffer nor a clock gate"
    }
  }
  dict set ::gated_net $name $gated
  return $gated
}

set output [open $::env(OUTPUT) w]
set counts {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq "atb_tile" || [string match fakeram7_* $master]} { continue }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
      error "views reference: no rising arrival of $name at [get_full_name $pin] at $corner"
    }
    set gated [net_gated [get_nets -of_objects $pin] 0]
    puts $output [format "%s\t%s\t%d\t%s\t%.3f\t%.3f\t%.3f" $corner $name $gated [get_full_name $pin] \
      [expr {($early + $late) / 2.0}] $early $late]
    dict incr counts "$name $gated"
  }
}
close $output
dict for {key count} $counts {
  lassign $key clock gated
  puts "views reference $corner: $clock [expr {$gated ? "gated" : "ungated"}] registers $count"
}
