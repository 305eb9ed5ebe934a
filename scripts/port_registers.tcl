# PORT REGISTERS OF A ROUTED TOP
# The clock arrival of each register that the top's ports reach in one stage, at one corner:
# registers that capture from an input port and registers that launch to an output port, as
# the functional constraints time them. These are the registers whose insertion delay the
# chip's port timing rests on. The level's database is timed with the parasitics given (SPEF),
# the functional constraints and their driver on the clock ports, the corner's views of the
# tile and the SRAMs. Each register's arrival is taken midway between its early and late
# arrival at its clock pin. One line a register: corner, clock, side (in, out or both),
# register, arrival in ps. A port path that ends or starts on a tile or an SRAM is counted
# by its kind and not written, since its register lies in the block's own view.
source flow/setup.tcl
read_db $level_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact {clk_core clk_csr} [get_full_name $port]] < 0} { lappend inputs $port }
}
set registers {}
set blocks {}
proc take {pin side} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {$master eq "atb_tile" || [string match fakeram7_* $master]} {
    dict incr ::blocks "$side $master"
    return
  }
  if {[dict exists $::registers $name] && [dict get $::registers $name] ne $side} {
    dict set ::registers $name both
  } else {
    dict set ::registers $name $side
  }
}
set paths_in [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths_in {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} { continue }
  take $pin in
}
set paths_out [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1000000 -unique_paths_to_endpoint]
foreach path $paths_out {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_port]} { continue }
  take $pin out
}
puts "port registers at $corner: [dict size $registers] registers from [llength $paths_in] input and [llength $paths_out] output paths"
dict for {kind count} $blocks { puts "port paths on blocks at $corner: $kind $count" }

set output [open $::env(OUTPUT) w]
set gates {}
dict for {name side} $registers {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set clock_pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[string match ICG* $master] ? [get_property $pin lib_pin_name] eq "CLK" : [get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] == 0} {
    # A port path that ends on a combinational gate is a clock-gating check on a gate whose
    # other input is a clock; its clock arrives at the gate, not at a register.
    dict incr gates "$side $master"
    continue
  }
  if {[llength $clock_pins] != 1} { error "port registers: $name ($master) has [llength $clock_pins] clock pins" }
  set pin [lindex $clock_pins 0]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { error "port registers: [get_full_name $pin] is clocked by [llength $clocks] clocks" }
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    error "port registers: no arrival at [get_full_name $pin]"
  }
  puts $output [format "%s\t%s\t%s\t%s\t%.2f" $corner [get_full_name [lindex $clocks 0]] $side $name \
    [expr {($early + $late) / 2.0}]]
}
close $output
dict for {kind count} $gates { puts "port paths on gates at $corner: $kind $count" }
