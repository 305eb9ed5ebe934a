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
atb_tile_r12,bench_block_pair_cycles,1024
atb_tile_r12,cell_area_um2,4249.92
atb_tile_r12,core_area_um2,7314.06
atb_tile_r12,die_area_um2,7504.47
atb_tile_r12,excepted_endpoints,8
atb_tile_r12,exceptions,4
atb_tile_r12,hold_slack_ns,0.007279
atb_tile_r12,period_ns,1.0416
atb_tile_r12,power_mw,8.24707
atb_tile_r12,setup_slack_ns,0.031946
atb_tile_r12,synth_cells,20837
atb_tile_r12,timed_endpoints,26622
atb_tile_r12,wire_length_um,128399
sanya_atb,bench_block_pair_cycles,1024
sanya_atb,cell_area_um2,11597.5
sanya_atb,core_area_um2,275252
sanya_atb,die_area_um2,277662
sanya_atb,excepted_endpoints,5246
sanya_atb,exceptions,21
sanya_atb,hold_slack_ns,0.010565
sanya_atb,max_delays_ns,13.1248
sanya_atb,period_ns,1.0416
sanya_atb,power_mw,310.568
sanya_atb,setup_slack_ns,0.032328
sanya_atb,synth_cells,46298
sanya_atb,timed_endpoints,68198
sanya_atb,wire_length_um,1.82454e+06
sanya_atb_eco1,bench_block_pair_cycles,1024
sanya_atb_eco1,cell_area_um2,11230.3
sanya_atb_eco1,core_area_um2,275252
sanya_atb_eco1,die_area_um2,277662
sanya_atb_eco1,excepted_endpoints,5239
sanya_atb_eco1,exceptions,21
sanya_atb_eco1,hold_slack_ns,0.00501
sanya_atb_eco1,max_delays_ns,13.1248
sanya_atb_eco1,period_ns,1.0416
sanya_atb_eco1,power_mw,310.12
sanya_atb_eco1,setup_slack_ns,0.012429
sanya_atb_eco1,synth_cells,46465
sanya_atb_eco1,timed_endpoints,68163
sanya_atb_eco1,wire_length_um,1.83178e+06
sanya_atb_r12,bench_block_pair_cycles,1024
sanya_atb_r12,cell_area_um2,10463.4
sanya_atb_r12,core_area_um2,275252
sanya_atb_r12,die_area_um2,277662
sanya_atb_r12,excepted_endpoints,5233
sanya_atb_r12,exceptions,21
sanya_atb_r12,hold_slack_ns,0.00525
sanya_atb_r12,max_delays_ns,13.1248
sanya_atb_r12,period_ns,1.0416
sanya_atb_r12,power_mw,289.84
sanya_atb_r12,setup_slack_ns,0.020881
sanya_atb_r12,synth_cells,47189
sanya_atb_r12,timed_endpoints,68160
sanya_atb_r12,wire_length_um,1.81397e+06
