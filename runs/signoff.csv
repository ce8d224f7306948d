name,figure,value
stonewall_epe,bench_dense_tile_cycles,3340
stonewall_epe,bench_straddle_tile_cycles,2089
stonewall_epe,bench_tile_cycles,2180
stonewall_epe,cell_area_um2,10686.7
stonewall_epe,core_area_um2,34490
stonewall_epe,die_area_um2,36070.2
stonewall_epe,excepted_endpoints,10376
stonewall_epe,exceptions,14
stonewall_epe,hold_slack_ns,0.010583
stonewall_epe,max_delays_ns,3.977
stonewall_epe,period_ns,0.909
stonewall_epe,power_mw,119.574
stonewall_epe,setup_slack_ns,0.02681
stonewall_epe,synth_cells,54879
stonewall_epe,timed_endpoints,63741
stonewall_epe,wire_length_um,408760
stonewall_epe_1200,bench_dense_tile_cycles,3340
stonewall_epe_1200,bench_straddle_tile_cycles,2089
stonewall_epe_1200,bench_tile_cycles,2180
stonewall_epe_1200,cell_area_um2,10769
stonewall_epe_1200,core_area_um2,34490
stonewall_epe_1200,die_area_um2,36070.2
stonewall_epe_1200,excepted_endpoints,10376
stonewall_epe_1200,exceptions,14
stonewall_epe_1200,hold_slack_ns,0.012309
stonewall_epe_1200,max_delays_ns,3.749
stonewall_epe_1200,period_ns,0.833
stonewall_epe_1200,power_mw,127.646
stonewall_epe_1200,setup_slack_ns,0.034937
stonewall_epe_1200,synth_cells,55524
stonewall_epe_1200,timed_endpoints,63741
stonewall_epe_1200,wire_length_um,414168
stonewall_epe_compact,bench_dense_tile_cycles,3340
stonewall_epe_compact,bench_straddle_tile_cycles,2089
stonewall_epe_compact,bench_tile_cycles,2180
stonewall_epe_compact,cell_area_um2,10125.8
stonewall_epe_compact,core_area_um2,33239.4
stonewall_epe_compact,die_area_um2,34781.1
stonewall_epe_compact,excepted_endpoints,10376
stonewall_epe_compact,exceptions,14
stonewall_epe_compact,hold_slack_ns,0.01184
stonewall_epe_compact,max_delays_ns,3.977
stonewall_epe_compact,period_ns,0.909
stonewall_epe_compact,power_mw,66.9348
stonewall_epe_compact,setup_slack_ns,0.036723
stonewall_epe_compact,synth_cells,50818
stonewall_epe_compact,timed_endpoints,64897
stonewall_epe_compact,wire_length_um,414994
stonewall_epe_compact_eco,bench_dense_tile_cycles,3340
stonewall_epe_compact_eco,bench_straddle_tile_cycles,2089
stonewall_epe_compact_eco,bench_tile_cycles,2180
stonewall_epe_compact_eco,cell_area_um2,10125.8
stonewall_epe_compact_eco,core_area_um2,33239.4
stonewall_epe_compact_eco,die_area_um2,34781.1
stonewall_epe_compact_eco,excepted_endpoints,10380
stonewall_epe_compact_eco,exceptions,14
stonewall_epe_compact_eco,hold_slack_ns,0.01184
stonewall_epe_compact_eco,max_delays_ns,3.977
stonewall_epe_compact_eco,period_ns,0.909
stonewall_epe_compact_eco,power_mw,66.9698
stonewall_epe_compact_eco,setup_slack_ns,0.002388
stonewall_epe_compact_eco,synth_cells,62373
stonewall_epe_compact_eco,timed_endpoints,64901
stonewall_epe_compact_eco,wire_length_um,418554
stonewall_epe_eco,bench_dense_tile_cycles,3340
stonewall_epe_eco,bench_straddle_tile_cycles,2089
stonewall_epe_eco,bench_tile_cycles,2180
stonewall_epe_eco,cell_area_um2,10701.5
stonewall_epe_eco,core_area_um2,34490
stonewall_epe_eco,die_area_um2,36070.2
stonewall_epe_eco,excepted_endpoints,10380
stonewall_epe_eco,exceptions,14
stonewall_epe_eco,hold_slack_ns,0.010663
stonewall_epe_eco,max_delays_ns,3.977
stonewall_epe_eco,period_ns,0.909
stonewall_epe_eco,power_mw,119.59
stonewall_epe_eco,setup_slack_ns,0.025714
stonewall_epe_eco,synth_cells,56363
stonewall_epe_eco,timed_endpoints,63749
stonewall_epe_eco,wire_length_um,410311
stonewall_epe_low_power,bench_dense_tile_cycles,3340
stonewall_epe_low_power,bench_straddle_tile_cycles,2089
stonewall_epe_low_power,bench_tile_cycles,2180
stonewall_epe_low_power,cell_area_um2,10309
stonewall_epe_low_power,core_area_um2,34490
stonewall_epe_low_power,die_area_um2,36070.2
stonewall_epe_low_power,excepted_endpoints,10376
stonewall_epe_low_power,exceptions,14
stonewall_epe_low_power,hold_slack_ns,0.011755
stonewall_epe_low_power,max_delays_ns,3.977
stonewall_epe_low_power,period_ns,0.909
stonewall_epe_low_power,power_mw,65.7374
stonewall_epe_low_power,setup_slack_ns,0.032986
stonewall_epe_low_power,synth_cells,49884
stonewall_epe_low_power,timed_endpoints,64789
stonewall_epe_low_power,wire_length_um,387111
