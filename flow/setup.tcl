set platform $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(MACRO_LEFS)]] {
  read_lef $lef
}

# LIBERTY
# Layout runs at the slow corner. A view of the tile is written in a session of its own for
# each corner, since a session with several corners gives every view the slow clock-to-output.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Repair after the clock tree loads the slow and the fast corner together (CORNERS="SS FF"),
# so that setup and hold are mended in one pass.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view $corners {
  if {[llength $corners] > 1} { set corner_option [list -corner $view] }
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view}_nldm_*]] 0]
      read_liberty {*}$corner_option $lib
      lappend corner_libs($view) $lib
    }
  }
  # A hardened block has a view for each corner, MACRO_LIBS_SS and so on; other macros
  # have one view for every corner.
  set macro_libs $::env(MACRO_LIBS)
  if {[info exists ::env(MACRO_LIBS_$view)]} { set macro_libs $::env(MACRO_LIBS_$view) }
  foreach lib [regexp -all -inline {\S+} $macro_libs] {
    read_liberty {*}$corner_option $lib
    lappend corner_libs($view) $lib
  }
}

set_dont_use $::env(DONT_USE_CELLS)

proc read_stage {name} {
  read_db $::level_dir/$name.odb
  read_sdc $::env(SDC_FUNC)
  source $::platform/setRC.tcl
  # Clock nets are routed on M5 and above, where the wire is about a third of the platform's estimate.
  set_wire_rc -clock -layer M5
}
