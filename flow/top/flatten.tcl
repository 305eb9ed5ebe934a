source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
write_verilog $::env(FLAT_NETLIST)
