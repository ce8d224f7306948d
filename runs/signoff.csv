name,figure,value
stonewall_epe,bench_dense_tile_cycles,3176
stonewall_epe,bench_tile_cycles,1789
stonewall_epe,cell_area_um2,11454
stonewall_epe,core_area_um2,35875.8
stonewall_epe,die_area_um2,37485.7
stonewall_epe,excepted_endpoints,10566
stonewall_epe,exceptions,14
stonewall_epe,hold_slack_ns,0.004948
stonewall_epe,max_delays_ns,3.977
stonewall_epe,period_ns,0.909
stonewall_epe,power_mw,122.988
stonewall_epe,setup_slack_ns,0.036257
stonewall_epe,synth_cells,59876
stonewall_epe,timed_endpoints,69593
stonewall_epe,wire_length_um,417495
