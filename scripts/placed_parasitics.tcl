source flow/setup.tcl
read_stage 4_place

estimate_parasitics -placement -spef_file $::env(SPEF)
