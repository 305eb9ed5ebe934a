name,figure,value
atb_tile,bench_block_pair_cycles,1024
atb_tile,cell_area_um2,4694.89
atb_tile,core_area_um2,7314.06
atb_tile,die_area_um2,7504.47
atb_tile,excepted_endpoints,8
atb_tile,exceptions,4
atb_tile,hold_slack_ns,0.009623
atb_tile,period_ns,1.0416
atb_tile,power_mw,10.7594
atb_tile,setup_slack_ns,0.04396
atb_tile,synth_cells,23700
atb_tile,timed_endpoints,26568
atb_tile,wire_length_um,129470
