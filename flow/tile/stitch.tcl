source flow/setup.tcl
set ::clock_tree_built 1
read_stage 5_1_tree
source flow/tile/modes.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M5 -clock M4-M5

# SCAN CHAINS BY CLOCK LEAF
# The 1.1 layout's chain lengths are kept to their parity, so that the chip's chain
# descriptions still invert where they did.
set scan_chains {clk_core {0 1 2 3}}
set scan_reference_lengths {0 1648 1 1648 2 1648 3 1645}
set scan_order leaf
source flow/scan_stitch.tcl

# SCAN PORT BUFFERS
# The scan ports switch only now, so each gets its buffer here, as the others did at the tree.
foreach port [get_ports scan_in*] {
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_nets -of_objects $port] -buffer_name input -net_name net
}
foreach port [get_ports scan_out*] {
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -load_pins $port -buffer_name output -net_name net
}

# SCAN LINKS
# Each link is a new load on a flop's output net, repaired for slew and load like any other.
estimate_parasitics -placement
repair_design_with_scan_enable
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $level_dir/5_2_stitch.odb
write_def $level_dir/5_2_stitch.def
write_verilog $level_dir/5_2_stitch.v
