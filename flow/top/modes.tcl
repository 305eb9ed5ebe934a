# BOTH MODES
# From the clock tree on, the functional and the shift constraints are timed together, each
# at every loaded corner, with each corner's views of the tile and the SRAMs.
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach view $corners {
  define_scene shift_$view -mode shift -liberty $corner_libs($view)
}
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE REPAIR
# The timer gives a net under case analysis no slew, so the scan enable's case is lifted
# while the design is repaired.
proc repair_design_with_scan_enable {args} {
  set cases {func 0 shift 1}
  foreach {mode value} $cases {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
  repair_design {*}$args
  foreach {mode value} $cases {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
  }
  set_mode func
}
