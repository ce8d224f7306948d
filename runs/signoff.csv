name,figure,value
stonewall_epe,bench_dense_tile_cycles,3176
stonewall_epe,bench_tile_cycles,1789
stonewall_epe,cell_area_um2,11465.2
stonewall_epe,core_area_um2,35911.6
stonewall_epe,die_area_um2,37557.7
stonewall_epe,excepted_endpoints,15284
stonewall_epe,exceptions,14
stonewall_epe,hold_slack_ns,0.000666
stonewall_epe,max_delays_ns,3.977
stonewall_epe,period_ns,0.909
stonewall_epe,power_mw,122.86
stonewall_epe,setup_slack_ns,0.028439
stonewall_epe,synth_cells,62315
stonewall_epe,timed_endpoints,69591
stonewall_epe,wire_length_um,419837
