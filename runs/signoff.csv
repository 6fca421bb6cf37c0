name,figure,value
dbf_tile,bench_psum_interval_cycles,4
dbf_tile,cell_area_um2,7144.7
dbf_tile,core_area_um2,16462.4
dbf_tile,die_area_um2,17037.3
dbf_tile,excepted_endpoints,0
dbf_tile,exceptions,4
dbf_tile,hold_slack_ns,0.00228
dbf_tile,period_ns,0.943
dbf_tile,power_mw,61.0507
dbf_tile,setup_slack_ns,0.004597
dbf_tile,synth_cells,45901
dbf_tile,timed_endpoints,27666
dbf_tile,wire_length_um,233839
dbf_top,hold_slack_ns,-0.005922
dbf_top,period_ns,0.943
dbf_top,power_mw,513.852
dbf_top,setup_slack_ns,-0.0444
dbf_top,synth_cells,53657
