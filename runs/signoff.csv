name,figure,value
xeng_corr,bench_throughput_msps,119.93
xeng_corr,cell_area_um2,1898.97
xeng_corr,core_area_um2,5452.92
xeng_corr,die_area_um2,7752.83
xeng_corr,excepted_endpoints,0
xeng_corr,exceptions,3
xeng_corr,hold_slack_ns,0.018114
xeng_corr,period_ns,0.833
xeng_corr,power_mw,62.0387
xeng_corr,setup_slack_ns,0.020607
xeng_corr,synth_cells,9717
xeng_corr,timed_endpoints,14341
xeng_corr,wire_length_um,69997.8
xeng_top,bench_throughput_msps,119.93
xeng_top,cell_area_um2,3485.92
xeng_top,core_area_um2,75694.7
xeng_top,die_area_um2,77402.3
xeng_top,excepted_endpoints,1492
xeng_top,exceptions,13
xeng_top,hold_slack_ns,0.011773
xeng_top,max_delays_ns,10.833
xeng_top,period_ns,0.833
xeng_top,power_mw,329.224
xeng_top,setup_slack_ns,0.090891
xeng_top,synth_cells,8981
xeng_top,timed_endpoints,19368
xeng_top,wire_length_um,405210
