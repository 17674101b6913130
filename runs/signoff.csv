name,figure,value
xeng_corr,bench_throughput_msps,106.17
xeng_corr,cell_area_um2,1854.49
xeng_corr,core_area_um2,4782.24
xeng_corr,die_area_um2,7754.75
xeng_corr,excepted_endpoints,0
xeng_corr,exceptions,4
xeng_corr,hold_slack_ns,0.008261
xeng_corr,period_ns,0.941
xeng_corr,power_mw,48.1803
xeng_corr,setup_slack_ns,0.036516
xeng_corr,synth_cells,9684
xeng_corr,timed_endpoints,11720
xeng_corr,wire_length_um,72354.2
xeng_top,bench_throughput_msps,106.17
xeng_top,cell_area_um2,3187.9
xeng_top,core_area_um2,100777
xeng_top,die_area_um2,102746
xeng_top,excepted_endpoints,1214
xeng_top,exceptions,14
xeng_top,hold_slack_ns,0.004519
xeng_top,max_delays_ns,10.941
xeng_top,period_ns,0.941
xeng_top,power_mw,269.835
xeng_top,setup_slack_ns,0.095546
xeng_top,synth_cells,8841
xeng_top,timed_endpoints,15922
xeng_top,wire_length_um,410959
