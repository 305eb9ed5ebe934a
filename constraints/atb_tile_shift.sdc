# CLOCK
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Every flop shifts, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# SCAN CHAINS
set_input_delay {*}$outside -max [expr {0.40 * $shift_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $shift_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# OTHER PORTS
# They hold still during shift, and keep the functional shares of the slower period.
set data_inputs [get_ports {qd_* kv_* ctl_* pds_* stall flush_pop rst_core_n}]
set_input_delay {*}$outside -max [expr {0.60 * $shift_period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set tile_outputs [get_ports {part_* flush_valid flush_data*}]
set_output_delay {*}$outside -max [expr {0.60 * $shift_period}] $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
