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
# The slow and the fast corner are loaded, so that the constraints are run as the flow runs
# them; the reference pins come from the tables of single-corner sessions (CLOCK ARRIVAL).
# Each corner takes the first of the kit's files of a group, as the flow does.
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
# Sign-off's clock-arrival script is sourced where the source SDC sources it, and its port
# budgets count from the register nearest the mean clock arrival of the corner that it times.
# A port's setup counts from that register's late arrival and its hold from the early one, and
# two registers of the same midway arrival can differ in their early-to-late spread by several
# ps. One SDC serves every corner, so the written SDC names the register whose early and late
# arrivals lie nearest those of each corner's register nearest the mean: the one whose largest
# distance over SS, TT and FF is least. The arrivals come from REFERENCE_TABLES, one file a
# corner written by scripts/views_reference.tcl, each in a session that loads its corner alone,
# since a session with several corners mixes their delays. With REFERENCE_POOL=ungated only
# registers whose clock passes no gate are taken: in shift mode the gates are held open, and a
# timer may then pass no rising edge through them.
proc ::views::read_tables {} {
  variable tables {}
  foreach file $::env(REFERENCE_TABLES) {
    set input [open $file]
    set lines [split [string trim [read $input]] \n]
    close $input
    if {[llength $lines] == 0} { error "$file has no register" }
    foreach line $lines {
      set fields [split $line \t]
      if {[llength $fields] != 7 || [lindex $fields 2] ni {0 1}} {
        error "$file: '$line' does not parse"
      }
      foreach figure [lrange $fields 4 6] {
        if {![string is double -strict $figure]} { error "$file: '$line' does not parse" }
      }
      lassign $fields corner clock gated pin arrival early late
      dict set tables $clock $pin gated $gated
      dict set tables $clock $pin $corner $arrival
      dict set tables $clock $pin $corner-early $early
      dict set tables $clock $pin $corner-late $late
    }
  }
}

proc ::views::table_reference {clock} {
  variable tables
  if {![dict exists $tables $clock]} { error "the reference tables have no register of $clock" }
  set registers [dict get $tables $clock]
  set corners {}
  foreach file $::env(REFERENCE_TABLES) {
    set input [open $file]
    gets $input line
    close $input
    lappend corners [lindex [split $line \t] 0]
  }
  set means {}
  foreach corner $corners {
    set sum 0.0
    dict for {pin entry} $registers {
      if {![dict exists $entry $corner]} { error "$pin of $clock has no arrival at $corner" }
      set sum [expr {$sum + [dict get $entry $corner]}]
    }
    dict set means $corner [expr {$sum / [dict size $registers]}]
  }

  # Each corner's register nearest the mean, as sign-off takes it
  set nearest {}
  foreach corner $corners {
    set best ""
    dict for {pin entry} $registers {
      set off [expr {abs([dict get $entry $corner] - [dict get $means $corner])}]
      if {$best eq "" || $off < [lindex $best 0] || ($off == [lindex $best 0] && [string compare $pin [lindex $best 1]] < 0)} {
        set best [list $off $pin]
      }
    }
    dict set nearest $corner [lindex $best 1]
  }

  set ungated [expr {[info exists ::env(REFERENCE_POOL)] && $::env(REFERENCE_POOL) eq "ungated"}]
  set best ""
  set pooled 0
  dict for {pin entry} $registers {
    if {$ungated && [dict get $entry gated]} { continue }
    incr pooled
    set off 0.0
    foreach corner $corners {
      set target [dict get $registers [dict get $nearest $corner]]
      foreach edge {early late} {
        set off [expr {max($off, abs([dict get $entry $corner-$edge] - [dict get $target $corner-$edge]))}]
      }
    }
    if {$best eq "" || $off < [lindex $best 0] || ($off == [lindex $best 0] && [string compare $pin [lindex $best 1]] < 0)} {
      set best [list $off $pin]
    }
  }
  if {$best eq ""} { error "no register of $clock is in the pool" }
  set pin [lindex $best 1]
  set figures {}
  foreach corner $corners {
    set target [dict get $registers [dict get $nearest $corner]]
    lappend figures [format "%+.1f and %+.1f ps at %s" \
      [expr {[dict get $registers $pin $corner-early] - [dict get $target $corner-early]}] \
      [expr {[dict get $registers $pin $corner-late] - [dict get $target $corner-late]}] $corner]
  }
  set pool [expr {$ungated ? "among the $pooled registers whose clock passes no gate" : "among all $pooled registers"}]
  set note [list "# $clock: the register whose early and late clock arrival lie nearest those of the register" \
    "# nearest the mean at [join $corners {, }], each corner timed alone, $pool: $pin," \
    "# off by [join $figures {, }]"]
  return [list $pin $note]
}

proc ::views::arrival_script {file} {
  uplevel #0 [list source $file]
  if {[info commands ::at_mean_arrival] eq ""} {
    error "$file defines no at_mean_arrival, and no other file is carried into the written SDC"
  }
  rename ::at_mean_arrival ::views::original_at_mean_arrival
  ::views::read_tables
  proc ::at_mean_arrival {clock} {
    lassign [::views::table_reference $clock] name note
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "the reference register $name is not in the hand-off netlist" }
    lappend ::views::notes $note
    return [list -clock $clock -reference_pin $pin]
  }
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
