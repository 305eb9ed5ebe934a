set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)

proc step {name} { puts "STEP $name" }

# ABSTRACT
# Only a layout tool reads LEF. The kit's technology and cells come first, since the abstract
# names their layers and sites.
if {[info commands read_lef] ne ""} {
  step kit_lef
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }

  step view_lef
  read_lef $::env(LEF)
  set master NULL
  foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findMaster $design]] ne "NULL"} { set master $found }
  }
  if {$master eq "NULL"} { error "no macro $design in $::env(LEF)" }
  set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  puts [format "LEF_MACRO %s %s %.4f %.4f" $design [$master getType] \
    [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}]]
  foreach mterm [$master getMTerms] {
    puts "LEF_PIN [$mterm getName] [string tolower [$mterm getIoType]] [$mterm getSigType]"
  }
}

# TIMING VIEWS
# One corner for each view, since the three describe the same cell.
step view_liberty
set corners {}
foreach library $::env(LIBS) {
  if {![regexp {_([a-z]+)\.lib$} $library -> corner]} { error "no corner in the name $library" }
  lappend corners [string toupper $corner]
}
define_corners {*}$corners
foreach library $::env(LIBS) corner $corners {
  read_liberty -corner $corner $library
}
foreach cell [get_lib_cells */$design] {
  set library [lindex [split [get_full_name $cell] /] 0]
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    if {[$pin is_bus]} { continue }
    puts "LIB_PIN $library [get_name $pin] [get_property $pin direction]"
  }
}
puts "DONE"
