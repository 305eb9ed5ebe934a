set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN)
set out $::env(LEVEL_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
  }
}
foreach lib [split [string trim $::env(MACRO_LIBS)]] {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the RTL and the scan swap
set_dont_use $::env(DONT_USE_CELLS)

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# DESIGN
set blackboxes {}
foreach box [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes {*}[split [string trim $::env(RTL_FILES)]]
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -effort $::env(SYNTH_EFFORT)

# REPORTS
report_results
report_cell_usage
write_netlist $out/1_synth.v
