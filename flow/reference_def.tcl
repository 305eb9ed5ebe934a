# A new layout of a level keeps the abstract of the layout that it replaces: the outline and
# the signal pins are read from that layout's DEF, so that a parent places it unchanged.

# Statements of a DEF's header (section "") or of one of its sections, each as the list of its
# words up to the closing semicolon.
proc def_statements {def section} {
  set file [open $def]
  set statements {}
  set words {}
  set inside [expr {$section eq ""}]
  while {[gets $file line] >= 0} {
    set first [lindex [split [string trim $line]] 0]
    if {!$inside} {
      set inside [expr {$first eq $section}]
      continue
    }
    if {$section eq "" ? $first eq "COMPONENTS" : [string trim $line] eq "END $section"} { break }
    foreach word [split $line] {
      if {$word eq ";"} {
        lappend statements $words
        set words {}
      } elseif {$word ne ""} {
        lappend words $word
      }
    }
  }
  close $file
  if {!$inside} {
    error "reference: no $section section in $def"
  }
  return $statements
}

proc def_units {def} {
  foreach words [def_statements $def ""] {
    if {[lindex $words 0] eq "UNITS"} { return [lindex $words 3] }
  }
  error "reference: no units in $def"
}

# OUTLINE
# The die as its list of corners and the core as the box around the rows, both in microns.
proc reference_outline {def} {
  set units [def_units $def]
  set die {}
  set core {}
  foreach words [def_statements $def ""] {
    if {[lindex $words 0] eq "DIEAREA"} {
      foreach word $words {
        if {[string is integer -strict $word]} { lappend die [expr {double($word) / $units}] }
      }
    }
    if {[lindex $words 0] ne "ROW"} { continue }
    lassign $words - - site x y - - sites - - - step
    foreach lib [[ord::get_db] getLibs] {
      if {[$lib findSite $site] ne "NULL"} { set site_height [[$lib findSite $site] getHeight] }
    }
    set row [list $x $y [expr {$x + $sites * $step}] [expr {$y + $site_height * $units / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
    if {$core eq ""} { set core $row }
    set core [list [expr {min([lindex $core 0], [lindex $row 0])}] [expr {min([lindex $core 1], [lindex $row 1])}] \
      [expr {max([lindex $core 2], [lindex $row 2])}] [expr {max([lindex $core 3], [lindex $row 3])}]]
  }
  if {[llength $die] < 4 || [llength $core] != 4} {
    error "reference: no die area or rows in $def"
  }
  return [list $die [lmap value $core {expr {double($value) / $units}}]]
}

# SIGNAL PINS
# Each signal port takes the shapes, place and status that the reference gives its pin, and
# the reference must pin exactly the design's signal ports. The grid makes the supply pins.
proc place_reference_pins {def} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set scale [expr {[$block getDbUnitsPerMicron] / double([def_units $def])}]
  set placed {}
  foreach words [def_statements $def PINS] {
    if {"SPECIAL" in $words} { continue }
    set name [lindex $words 1]
    set shapes {}
    set status ""
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      if {$word eq "LAYER"} {
        lassign [lrange $words $i [expr {$i + 9}]] - layer - x1 y1 - - x2 y2
        lappend shapes [list $layer $x1 $y1 $x2 $y2]
      } elseif {$word in {PLACED FIXED}} {
        lassign [lrange $words $i [expr {$i + 5}]] status - x y - orientation
      }
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength $shapes] == 0 || $status eq "" || $orientation ne "N" \
          || [llength [lsearch -all $words PORT]] > 1} {
      error "reference: pin $name of $def is no port here or is not one placed shape set facing N"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      odb::dbBox_create $bpin [$tech findLayer $layer] \
        [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
        [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
    }
    # DEF's FIXED is the database's FIRM.
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    lappend placed $name
  }

  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} { lappend missing [$bterm getName] }
  }
  if {[llength $missing] > 0} {
    error "reference: [llength $missing] ports have no pin in $def, such as [lrange $missing 0 3]"
  }
  puts "pins: [llength $placed] signal pins placed as in $def"
}
