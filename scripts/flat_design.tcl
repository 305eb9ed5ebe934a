set failures 0
set fail_messages {}

# Failures are listed at the end, below the summary. A failure that leaves nothing to time
# ends the session at once.
proc fail {message} {
  lappend ::fail_messages $message
  incr ::failures
}

proc stop {message} {
  fail $message
  foreach line $::fail_messages { puts "FAIL $::check: $line" }
  exit 1
}

# A number from the timer, or a failed check when the timer gives none.
proc figure {name value} {
  if {![string is double -strict [string trim $value]]} {
    fail "$name is not a number ($value)"
    return 0.0
  }
  return [string trim $value]
}

# Names as written, with the escapes of flattened names removed, so that brackets and
# slashes in a pattern are literal.
proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

proc name_matches {pattern name} {
  string match [string map {[ \\[ ] \\]} $pattern] $name
}

# INPUT FILES
foreach name {PLATFORM_DIR CORNER SDC TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF MACRO_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not given"
  }
}
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
foreach name {SDC TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    stop "missing file $::env($name) ($name)"
  }
}
foreach library $::env(MACRO_LIBS) {
  if {![file isfile $library]} { stop "missing file $library (MACRO_LIBS)" }
}
set inputs "top $::env(TOP_NETLIST) $::env(TOP_SPEF), tile $::env(TILE_NETLIST) $::env(TILE_SPEF), $::env(SDC)"
puts $inputs

# LIBERTY
# The SRAMs have a typical view only, which is read at every corner.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
    if {[llength $files] == 0} { stop "no $group $vt Liberty for corner $corner" }
    read_liberty [lindex $files 0]
  }
}
set cell_libraries [lmap library [get_libs *] { get_name $library }]
foreach library $::env(MACRO_LIBS) {
  read_liberty $library
}
set macro_masters {}
foreach library [get_libs *] {
  if {[get_name $library] in $cell_libraries} { continue }
  foreach cell [get_lib_cells [get_name $library]/*] { dict set macro_masters [get_name $cell] 1 }
}

# FLAT DESIGN
# The top's netlist instantiates atb_tile, which the tile's netlist defines, so every tile
# instance takes the routed tile in full.
foreach name {TILE_NETLIST TOP_NETLIST} {
  if {[catch {read_verilog $::env($name)} message]} { stop "$::env($name) not read ($message)" }
}
if {[catch {link_design sanya_atb} message] || !$message} {
  stop "the netlists do not link ($message)"
}

set tiles {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] ne "atb_tile"} { continue }
  if {![get_property $cell is_hierarchical]} {
    stop "[get_full_name $cell] is not defined by $::env(TILE_NETLIST)"
  }
  lappend tiles [get_full_name $cell]
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} {
  stop "[llength $tiles] instances of atb_tile, not 8"
}

# PARASITICS AND CONSTRAINTS
# Each tile instance takes the tile's SPEF under its own path. TILE_PATHS can name the paths,
# and a path that is not an atb_tile instance stops the check.
set spef_paths $tiles
if {[info exists ::env(TILE_PATHS)] && [string trim $::env(TILE_PATHS)] ne ""} {
  set spef_paths $::env(TILE_PATHS)
}
foreach path $spef_paths {
  if {$path ni $tiles} { stop "SPEF path $path matches no instance of atb_tile" }
}
foreach tile $tiles {
  if {$tile ni $spef_paths} { stop "$tile takes no SPEF" }
}

proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach path $::spef_paths {
    read_spef -path $path $::env(TILE_SPEF)
  }
}

# CLOCK SINKS
# Clock pins of the rising-edge registers of a clock at both levels, without clock gates and
# macros, and their arrival midway between early and late, which takes out the derates.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $::macro_masters [get_property $cell ref_name]]} { continue }
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} { set gate 1 }
    }
    if {!$gate} { lappend pins $pin }
  }
  return $pins
}

proc midway_arrival {object edge} {
  set early [get_property $object arrival_min_$edge]
  set late [get_property $object arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    fail "no $edge arrival at [plain_name $object]"
    return ""
  }
  expr {($early + $late) / 2.0}
}

# PORT REFERENCE
# Sign-off times the top with the tiles as macros, so its clock-arrival script takes the mean
# over the top's own registers. In this session it would also count the tiles' registers and
# the SRAM clock pins, which moved the reference about 41 ps earlier at FF. Once the SDC has
# sourced that script, its two procs are replaced by the same choice over the top's registers.
proc top_register_arrivals {clock} {
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [register_clock_pins $clock] {
    if {[lindex [split [plain_name $pin] /] 0] in $::tiles} { continue }
    set arrival [midway_arrival $pin rise]
    if {$arrival ne ""} { lappend arrivals [list $arrival $pin] }
  }
  if {[llength $arrivals] == 0} { stop "no register of the top on $clock for the port reference" }
  return $arrivals
}

proc top_mean_arrival {arrivals} {
  expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}
}

proc top_clock_reference {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} { return [list -clock $clock] }
  set arrivals [top_register_arrivals $clock]
  set mean [top_mean_arrival $arrivals]
  set nearest [lindex [lsort -real -index 0 [lmap entry $arrivals {
    list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry
  }]] 0]
  lassign $nearest offset arrival pin
  puts [format "port reference %s: %s at %.1f ps, mean of %d registers of the top %.1f ps" \
    $clock [plain_name $pin] $arrival [llength $arrivals] $mean]
  return [list -clock $clock -reference_pin $pin]
}

proc top_mean_clock_arrival {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} { return 0.0 }
  top_mean_arrival [top_register_arrivals $clock]
}

proc take_top_reference {command code result operation} {
  if {[info commands ::at_mean_arrival] eq ""} { return }
  proc ::at_mean_arrival {clock} { top_clock_reference $clock }
  proc ::mean_clock_arrival {clock {corner ""}} { top_mean_clock_arrival $clock }
}
trace add execution source leave take_top_reference

# The SDC's port budgets count from the mean clock arrival at the registers, so the
# parasitics are read before it. They are read again after it, because its set_load is
# timed wrongly until then.
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
if {$clocks ni {propagated ideal}} { stop "CLOCKS is $clocks, not propagated or ideal" }
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
read_parasitics
read_sdc $::env(SDC)
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
read_parasitics

# ANNOTATION
# A driver that is left out or covered in part means that a SPEF and the netlists come from
# different runs. Unconnected outputs and tie cells are listed too, and are passed over.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "parasitic annotation report not understood"
}
set section ""
set missing {}
set partial_pins {}
foreach line [split $annotation \n] {
  if {[string match {Found * partially unannotated*} $line]} { set section partial; continue }
  if {[string match {Found * unannotated*} $line]} { set section missing; continue }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} { continue }
  if {$section eq "partial"} { lappend partial_pins $name; continue }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin] + [llength $port] != 1} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects [concat $pin $port]]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  if {[llength $pin] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend missing $name
}
puts "parasitics: $unannotated drivers unannotated, [llength $missing] of them connected, $partial covered in part"
if {[llength $missing] > 0} {
  fail "[llength $missing] connected drivers have no parasitics, such as [lrange $missing 0 4]"
}
if {$partial > 0} {
  fail "$partial drivers have parasitics in part, such as [lrange $partial_pins 0 4]"
}
