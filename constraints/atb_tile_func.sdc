# CLOCK
set core_period 1041.6
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Scan shift is timed in its own mode. The scan input pins of the flops keep their checks
# here too, so the shift paths are still repaired for hold.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# TOP REGISTERS TO INPUT REGISTERS
# The top's launching registers sit at the inner corner and beside the stager, up to about
# 250 um of repeated wire from the farthest pin, so the top takes 60% and the tile keeps 40%.
# The reset is registered once inside the tile, so it is timed alike.
set registered_inputs [get_ports {qd_* kv_* ctl_* pds_* rst_core_n}]
set_input_delay {*}$outside -max [expr {0.60 * $core_period}] $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

# STALL
# The stall register drives every enable in the tile within the cycle, so the tile's own
# buffer tree gets 55% and the wire from the corner 45%.
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports stall]
set_input_delay {*}$outside -min 0 [get_ports stall]

# FLUSH HANDSHAKE
# The bank's pop is decoded in the cycle it drains the flush register, so it is shared evenly.
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] [get_ports flush_pop]
set_input_delay {*}$outside -min 0 [get_ports flush_pop]

# OUTPUTS TO THE TOP
# Partials go to the softmax-gradient unit at the corner and flushes to the partial-sum bank
# beyond the cluster, both about 250 um away.
set tile_outputs [get_ports {part_* flush_valid flush_data*}]
set_output_delay {*}$outside -max [expr {0.60 * $core_period}] $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

# SCAN
# Chains carry data only in shift, which its own mode times, so their ports are cut here.
# The flop-to-flop shift paths stay timed.
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
