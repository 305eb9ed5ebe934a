set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set corner $::env(CORNER)

# Each step is announced, so that every message of the timer can be laid to the file that
# caused it.
proc step {name} { puts "STEP $name" }

# KIT LIBERTY
step kit_liberty
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
    if {[llength $files] == 0} { error "no $group $vt Liberty for $corner in the kit" }
    read_liberty [lindex $files 0]
  }
}

# MACRO LIBERTY
step macro_liberty
foreach library $::env(MACRO_LIBS) {
  read_liberty $library
}

# NETLIST
step netlist
read_verilog $::env(NETLIST)
link_design $design
set leaves 0
set unresolved {}
foreach inst [get_cells *] {
  incr leaves
  if {[[$inst cell] liberty_cell] eq "NULL"} { lappend unresolved [get_full_name $inst] }
}
puts "NETLIST instances $leaves unresolved [llength $unresolved] [lrange $unresolved 0 4]"
if {[info exists ::env(LIST_PORTS)]} {
  foreach port [get_ports *] {
    puts "PORT [get_full_name $port] [get_property $port direction]"
  }
}

# PARASITICS
# A driver without parasitics is passed over only where its net has no load or it is a tie
# cell. Sign-off's extraction leaves out the net of an input port that nothing reads.
step spef
read_spef $::env(SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "parasitic annotation report not understood"
}
set section ""
set connected {}
foreach line [split $annotation \n] {
  if {[string match {Found * partially unannotated*} $line]} { set section partial; continue }
  if {[string match {Found * unannotated*} $line]} { set section missing; continue }
  set name [string trim $line]
  if {$name eq "" || $section ne "missing"} { continue }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin] + [llength $port] != 1} { lappend connected $name; continue }
  if {[llength $pin]} {
    set net [$pin net]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {NULL {}} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  if {[llength $pin] && [string match TIE* [get_property [$pin instance] ref_name]]} { continue }
  lappend connected $name
}
puts "SPEF nets [llength [get_nets *]] unannotated $unannotated connected [llength $connected] partial $partial [lrange $connected 0 4]"

# CONSTRAINTS
# The source SDC needs sign-off's clock-arrival script and a built clock tree. The written
# SDC states both itself.
step sdc
if {[info exists ::env(TREE_BUILT)]} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)

# FIGURES
step timing
proc figure {name value} {
  if {![string is double -strict $value]} { error "$name is not a number ($value)" }
  puts [format "FIGURE %s %.2f" $name $value]
}

proc worst_port_slack {delay side ports} {
  set ends [find_timing_paths -$side $ports -path_delay $delay -sort_by_slack]
  if {[llength $ends] == 0} { return "" }
  get_property [lindex $ends 0] slack
}

figure setup_wns [worst_slack -max]
figure hold_wns [worst_slack -min]
foreach {name side ports} [list inputs from [all_inputs -no_clocks] outputs to [all_outputs]] {
  foreach {delay check} {max setup min hold} {
    set slack [worst_port_slack $delay $side $ports]
    if {$slack ne ""} { figure ${check}_${name} $slack }
  }
}

# The arrival at an input and the required time at an output, early and late, each count
# from the clock arrival at the reference pin.
foreach name $::env(FIGURE_PORTS) {
  set port [get_ports $name]
  set report [expr {[get_property $port direction] eq "input" ? "report_arrival" : "report_required"}]
  with_output_to_variable text [list $report -digits 3 $port]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "$name has no [string range $report 7 end] time on a rising clock edge, so its port delay counts from no clock"
  }
  figure "[string range $report 7 end]_early $name" $early
  figure "[string range $report 7 end]_late $name" $late
}

if {[info exists ::env(WRITE_SDC)]} { write_sdc -no_timestamp $::env(WRITE_SDC) }
puts "DONE"
