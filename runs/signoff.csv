name,figure,value
agadez_sdm,bench_latency_spread_cycles,0
agadez_sdm,bench_samples_per_cycle,1
agadez_sdm,cell_area_um2,20165.1
agadez_sdm,core_area_um2,36578.3
agadez_sdm,die_area_um2,38295.2
agadez_sdm,excepted_endpoints,190
agadez_sdm,exceptions,15
agadez_sdm,hold_slack_ns,0.001334
agadez_sdm,max_delays_ns,0.941176
agadez_sdm,period_ns,0.941176
agadez_sdm,power_mw,56.923
agadez_sdm,setup_slack_ns,-0.087296
agadez_sdm,synth_cells,105412
agadez_sdm,timed_endpoints,114813
agadez_sdm,wire_length_um,1.19117e+06
