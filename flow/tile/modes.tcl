# BOTH MODES
# From the clock tree on, the functional and the shift constraints are timed together, each
# at every loaded corner. The functional mode cuts the scan ports, so only the shift mode
# shows their hold.
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach view $corners {
  define_scene shift_$view -mode shift -liberty [lmap library [get_libs *_${view}_*] {get_name $library}]
}
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE REPAIR
# The timer gives a net under case analysis no slew, so repair_design would leave the scan
# enable's buffer tree with slow edges. Its case is lifted while the design is repaired.
proc repair_design_with_scan_enable {} {
  set cases {func 0 shift 1}
  foreach {mode value} $cases {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
  repair_design
  foreach {mode value} $cases {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
  }
  set_mode func
}
