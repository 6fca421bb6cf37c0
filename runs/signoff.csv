name,figure,value
dbf_tile,bench_psum_interval_cycles,4
dbf_tile,cell_area_um2,7177.37
dbf_tile,core_area_um2,16533.7
dbf_tile,die_area_um2,17109.8
dbf_tile,excepted_endpoints,0
dbf_tile,exceptions,4
dbf_tile,hold_slack_ns,-0.017066
dbf_tile,period_ns,0.943
dbf_tile,power_mw,60.7935
dbf_tile,setup_slack_ns,-0.009531
dbf_tile,synth_cells,46252
dbf_tile,timed_endpoints,27370
dbf_tile,wire_length_um,231957
