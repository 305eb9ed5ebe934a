# CORE CLOCK
set core_period 1041.6
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# REGISTER-PORT CLOCK
set csr_period 5000
create_clock -name clk_csr -period $csr_period [get_ports clk_csr]
set_clock_uncertainty -setup 30 [get_clocks clk_csr]
set_clock_uncertainty -hold 8 [get_clocks clk_csr]

# MODE
# Scan shift is timed in its own mode. The scan input pins of the flops keep their checks
# here too, so the shift paths are still repaired for hold.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set csr_outside [at_mean_arrival clk_csr]

# CLOCK DOMAIN CROSSINGS
# Register accesses cross by toggles whose address and data are held until the toggle has
# passed two synchronizer stages, so each way is bounded by one core period rather than cut.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_csr]
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]

# RESETS
# Both resets are asynchronous at the port and bounded to the synchronizers of the two
# domains. Beyond them a reset asserts through the synchronizers' clear and is held for many
# cycles, and it releases from the synchronizers' own clock. With scan_mode low their test
# bypass is shut, so no path from these ports to a data pin, a clock-gate enable or an
# output is timed here.
set reset_ports [get_ports {rst_core_n rst_csr_n}]
# The core reset port also feeds the retire unit's synchronizer beside the south-east pins,
# about 700 um from the west edge, so the assertion is bounded by two core periods.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
set_false_path -from $reset_ports -to [all_registers -data_pins]
set_false_path -from $reset_ports -to [all_outputs]
set_false_path -from $reset_ports -to [get_pins -hierarchical */ENA]

# K AND V STREAM
set kv_inputs [get_ports {s_kv_tdata* s_kv_tvalid s_kv_tlast}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $kv_inputs
set_input_delay {*}$core_outside -min 0 $kv_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports s_kv_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_kv_tready]

# Q AND DO STREAM
set qd_inputs [get_ports {s_qd_tdata* s_qd_tvalid s_qd_tlast}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $qd_inputs
set_input_delay {*}$core_outside -min 0 $qd_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports s_qd_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_qd_tready]

# RETIRE STREAM
set retire_outputs [get_ports {m_ret_tdata* m_ret_tvalid m_ret_tlast}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $retire_outputs
set_output_delay {*}$core_outside -min 0 $retire_outputs
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports m_ret_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_ret_tready]

# REGISTER PORT
set csr_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_input_delay {*}$csr_outside -max [expr {0.40 * $csr_period}] $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$csr_outside -max [expr {0.40 * $csr_period}] $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# SCAN
# Chains 0 to 35 shift on clk_core and chain 36 on clk_csr. They carry data only in shift,
# which its own mode times, so their ports are cut here. The flop-to-flop shift paths stay
# timed.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$csr_outside -max [expr {0.40 * $csr_period}] [get_ports {scan_in[36]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$csr_outside -max [expr {0.40 * $csr_period}] [get_ports {scan_out[36]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {scan_out[36]}]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
