name,figure,value
xeng_corr,bench_throughput_msps,106.17
xeng_corr,cell_area_um2,1854.49
xeng_corr,core_area_um2,4782.24
xeng_corr,die_area_um2,7754.75
xeng_corr,excepted_endpoints,0
xeng_corr,exceptions,4
xeng_corr,hold_slack_ns,0.008261
xeng_corr,period_ns,0.941
xeng_corr,power_mw,45.7803
xeng_corr,setup_slack_ns,0.036516
xeng_corr,synth_cells,9684
xeng_corr,timed_endpoints,11720
xeng_corr,wire_length_um,72354.2
