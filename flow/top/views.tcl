source flow/setup.tcl
source flow/top/views_clock.tcl
read_db $level_dir/6_final.odb

# One corner is loaded in each session, so that every view gets its own clock-to-output. The
# parasitics are those that sign-off extracted for the corner.
set design $::env(DESIGN)
set view [string tolower $corner]
set out $::env(VIEWS_OUT)
read_view_sdc $::env(SDC_FUNC) $out/${design}_$view.sdc
read_spef $::env(SPEF)

# ABSTRACT AND TIMING MODEL
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
set model $out/${design}_${view}_model.lib
write_timing_model -library_name ${design}_$view $model

# HARDENED BLOCKS
# Each block's register table of this corner, by master and clock pin.
set ::block_clock {}
foreach table $::env(BLOCK_CLOCK) {
  source $table
}
set instances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict incr instances [[$inst getMaster] getName] }
}
dict for {master pins} $::block_clock {
  if {![dict exists $instances $master]} { error "no instance of $master, whose table is given" }
}

# CLOCK TREE PATHS
# The layout tool gives each clock pin the earliest early and the latest late arrival over
# every clock sink, the SRAM clock pins included, which are tapped about 40 ps ahead of the
# registers for hold. The chip balances its own tree by these figures, so they are written
# again as the earliest and latest register insertion delay at each transition of the table,
# with each tile's registers from its own table.
set input [open $model]
set text [read $input]
close $input
set templates {}
foreach {match name index} [regexp -all -inline \
    {lu_table_template\((\w+)\)\s*\{\s*variable_1\s*:\s*input_net_transition;\s*index_1\("([^"]*)"\);} $text] {
  dict set templates $name [split $index ,]
}
set clock_of_port {}
foreach clock [all_clocks] {
  dict set clock_of_port [get_full_name [get_property $clock sources]] [get_full_name $clock]
}

# Each clock's sinks are found once, and its range once for each transition.
set sinks {}
set ranges {}
proc clock_range {clock slew} {
  if {![dict exists $::ranges $clock $slew]} {
    if {![dict exists $::sinks $clock]} {
      set pins [register_clock_pins $clock]
      set blocks [block_clock_pins $clock]
      dict set ::sinks $clock [list $pins $blocks]
      set found {}
      foreach {pin table} $blocks {
        dict incr found [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName]
      }
      puts "$clock: [llength $pins] registers and the registers of [expr {[llength $blocks] / 2}] blocks ($found)"
    }
    lassign [dict get $::sinks $clock] pins blocks
    dict set ::ranges $clock $slew [register_insertion $clock $pins $slew $blocks]
  }
  return [dict get $::ranges $clock $slew]
}

# Each values line of a clock tree path is written again at its template's transitions.
set lines {}
set pin ""
set type ""
set pending ""
set replaced {}
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set type ""
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> type]} {
  } elseif {$type ne "" && [regexp {^\s*cell_(rise|fall)\((\w+)\)} $line -> edge template]} {
    set pending [list $edge $template]
  } elseif {$pending ne "" && [regexp {^(\s*)values\("([^"]*)"\);\s*$} $line -> indent old]} {
    lassign $pending edge template
    set pending ""
    if {![dict exists $clock_of_port $pin]} { error "clock tree path on $pin, which is no clock source" }
    if {![dict exists $templates $template]} { error "no transition template $template" }
    set clock [dict get $clock_of_port $pin]
    set slews [dict get $templates $template]
    if {[llength $slews] != [llength [split $old ,]]} { error "$pin $type $edge: values do not fit $template" }
    set values {}
    foreach slew $slews {
      lassign [dict get [clock_range $clock $slew] $edge] earliest latest
      lappend values [format %.2f [expr {$type eq "min" ? $earliest : $latest}]]
    }
    puts [format "%s %s %s_clock_tree_path at %s ps: layout tool %s, registers %s" \
      $clock $edge $type [lindex $slews 0] [lindex [split $old ,] 0] [lindex $values 0]]
    dict lappend replaced $pin $type$edge
    set line "${indent}values(\"[join $values ,]\");"
  }
  lappend lines $line
}
dict for {port clock} $clock_of_port {
  if {![dict exists $replaced $port] || [llength [dict get $replaced $port]] != 4} {
    error "clock tree paths of $port not all found in $model"
  }
}

# Every instance of a block with a table must have been counted.
dict for {master count} $instances {
  if {![dict exists $::block_clock $master]} { continue }
  set covered 0
  dict for {clock entry} $sinks {
    foreach {pin table} [lindex $entry 1] {
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName] eq $master} { incr covered }
    }
  }
  if {$covered < $count} { error "$covered of $count instances of $master reached by a clock" }
}

set output [open $out/${design}_$view.lib w]
puts -nonewline $output [join $lines \n]
close $output
puts "wrote $out/${design}_$view.lib"
