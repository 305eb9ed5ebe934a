set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set source_sdc $::env(SDC_IN)
set written_sdc $::env(SDC_OUT)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# LIBERTY
# The reference pins are chosen with the slow and the fast corner loaded together. Each
# corner takes the first of the kit's files of a group, as the flow does.
namespace eval ::views { variable corners {SS FF} }
define_corners {*}$::views::corners
foreach corner $::views::corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach library [expr {[info exists ::env(MACRO_LIBS_$corner)] ? $::env(MACRO_LIBS_$corner) : ""}] {
    read_liberty -corner $corner $library
  }
}

# HAND-OFF NETLIST AND PARASITICS
# As in sign-off, the parasitics are read before the SDC, so that the reference pins are
# chosen on the routed clock tree.
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)
set ::clock_tree_built 1

# RESOLVED WORDS
namespace eval ::views {
  variable out
  variable notes {}
  variable quiet 0
  variable queries {Port get_ports Pin get_pins Clock get_clocks LibertyCell get_lib_cells
                    Instance get_cells Net get_nets LibertyPort get_lib_pins}
}

proc ::views::number {word} {
  if {[string is integer -strict $word]} { return $word }
  return [format %.10g $word]
}

# An object list is written back as one query on the names that it holds, sorted. Long
# lists are broken over lines inside the braces.
proc ::views::objects {word} {
  set types [lsort -unique [lmap object $word { regsub {^_[0-9a-f]+_p_} $object {} }]]
  if {[llength $types] != 1 || ![dict exists $::views::queries $types]} {
    error "cannot write an object list of [join $types {, }]"
  }
  set names [lsort -unique -dictionary [lmap object $word { get_full_name $object }]]
  foreach name $names {
    if {![regexp {^[^\s{}\\"]+$} $name]} { error "cannot write the name '$name'" }
  }
  set query [dict get $::views::queries $types]
  if {[llength $names] == 1 && ![regexp {[\[\]$;]} $name]} { return "\[$query $name\]" }
  set text "\[$query \{[join $names { }]\}\]"
  if {[string length $text] <= 80} { return $text }

  set lines {}
  set line " "
  foreach name $names {
    if {[string length $line] + [string length $name] > 96} {
      lappend lines $line
      set line " "
    }
    append line " " $name
  }
  lappend lines $line
  return "\[$query \{\n[join $lines \n]\n\}\]"
}

proc ::views::word {word} {
  if {[regexp {^(\s*_[0-9a-f]+_p_[A-Za-z]+)+\s*$} $word]} { return [objects $word] }
  if {[string is double -strict $word]} { return [number $word] }
  return [list $word]
}

proc ::views::record {command arguments} {
  if {$::views::quiet} { return }
  set line $command
  foreach argument $arguments { append line " " [word $argument] }
  puts $::views::out $line
}

# CONSTRAINT COMMANDS
# Each call is written as it was made, once the original command has taken it. The timer
# reads the calling frames as lists to name the SDC line, so the wrapper's own lines must
# parse as lists.
set constraint_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_clock_sense set_sense set_case_analysis
  set_timing_derate set_driving_cell set_drive set_input_transition set_load set_fanout_load
  set_port_fanout_number set_input_delay set_output_delay set_false_path set_max_delay
  set_min_delay set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
  set_min_capacitance set_max_fanout set_min_pulse_width set_data_check set_clock_gating_check
  set_ideal_network set_ideal_latency set_ideal_transition group_path set_units
  set_wire_load_model set_wire_load_mode set_operating_conditions set_max_area set_logic_zero
  set_logic_one set_logic_dc set_resistance set_max_time_borrow
}
foreach command $constraint_commands {
  if {[info commands ::$command] eq ""} { continue }
  rename ::$command ::views::original_$command
  proc ::$command args [format {
    set result [uplevel 1 [linsert $args 0 ::views::original_%1$s]]
    ::views::record %1$s $args
    return $result
  } $command]
}

# CLOCK ARRIVAL
# Sign-off's clock-arrival script is sourced where the source SDC sources it. With both
# corners loaded, it picks the register whose clock arrival lies nearest the mean at each.
proc ::views::arrival_script {file} {
  uplevel #0 [list source $file]
  if {[info commands ::at_mean_arrival] eq ""} {
    error "$file defines no at_mean_arrival, and no other file is carried into the written SDC"
  }
  rename ::at_mean_arrival ::views::original_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set ::views::quiet 1
    set words [::views::original_at_mean_arrival $clock]
    set ::views::quiet 0
    if {![dict exists $words -reference_pin]} {
      error "at_mean_arrival $clock gave no reference pin ($words)"
    }
    lappend ::views::notes [::views::arrival_note $clock [dict get $words -reference_pin]]
    return $words
  }
}

proc ::views::arrival_note {clock pin} {
  set figures {}
  foreach corner $::views::corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin] at $corner: $text"
    }
    lappend figures [format "%.1f ps at %s" [expr {($early + $late) / 2}] $corner]
  }
  return [list "# $clock: the register nearest the mean clock arrival with [join $::views::corners { and }] loaded together," \
    "# [get_full_name $pin], arriving at [join $figures { and }] when chosen"]
}

# SOURCE SDC
# Comments and blank lines are carried over. Every complete command is run at the global
# level, and the constraints that it set are written in its place. The loop keeps its own
# variables in a proc, so that the SDC's variables can't touch them.
proc ::views::rewrite {source_sdc written_sdc design} {
  set ::views::out [open $written_sdc w]
  puts $::views::out "# Written by scripts/views_sdc.tcl from $source_sdc for the routed $design, with every"
  puts $::views::out "# figure and object resolved and nothing sourced."
  puts $::views::out ""

  set input [open $source_sdc]
  set text [read $input]
  close $input
  set command ""
  set line_number 0
  foreach line [split [string trimright $text \n] \n] {
    incr line_number
    if {$command eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
        puts $::views::out $line
        continue
      }
      set first_line $line_number
    }
    append command $line \n
    if {![info complete $command]} { continue }

    if {[regexp {^\s*source\s+(\S+)\s*$} $command -> sourced]} {
      if {[catch {arrival_script [uplevel #0 [list subst $sourced]]} message]} {
        error "$source_sdc line $first_line: $message"
      }
      puts $::views::out "# The layout's clock tree is built, so clocks are propagated. Port delays count from"
      puts $::views::out "# the clock pin of one register, chosen as below."
      set clocks {}
      foreach clock [all_clocks] {
        if {![$clock is_virtual]} { lappend clocks $clock }
      }
      set_propagated_clock $clocks
    } elseif {[catch {uplevel #0 $command} message]} {
      error "$source_sdc line $first_line: $message"
    }
    foreach note $::views::notes {
      puts $::views::out [join $note \n]
    }
    set ::views::notes {}
    set command ""
  }
  if {$command ne ""} { error "$source_sdc ends inside a command" }
  close $::views::out
}

if {[catch {::views::rewrite $source_sdc $written_sdc $design} message]} {
  puts "Error: $message"
  exit 1
}
puts "wrote $written_sdc"
