name,figure,value
xeng_corr,bench_throughput_msps,106.17
xeng_corr,cell_area_um2,1865.09
xeng_corr,core_area_um2,4782.24
xeng_corr,die_area_um2,7754.75
xeng_corr,excepted_endpoints,0
xeng_corr,exceptions,3
xeng_corr,hold_slack_ns,0.009829
xeng_corr,period_ns,0.941
xeng_corr,power_mw,55.0381
xeng_corr,setup_slack_ns,0.031207
xeng_corr,synth_cells,9717
xeng_corr,timed_endpoints,14320
xeng_corr,wire_length_um,72743.5
xeng_top,bench_throughput_msps,106.17
xeng_top,cell_area_um2,3231.12
xeng_top,core_area_um2,100777
xeng_top,die_area_um2,102746
xeng_top,excepted_endpoints,1426
xeng_top,exceptions,13
xeng_top,hold_slack_ns,0.003286
xeng_top,max_delays_ns,10.941
xeng_top,period_ns,0.941
xeng_top,power_mw,297.318
xeng_top,setup_slack_ns,0.077251
xeng_top,synth_cells,8978
xeng_top,timed_endpoints,19326
xeng_top,wire_length_um,421879
