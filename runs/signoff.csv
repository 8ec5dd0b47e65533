name,figure,value
mstb,bench_link_throughput_permille,1000
mstb,cell_area_um2,575756
mstb,core_area_um2,6.07879e+06
mstb,die_area_um2,6.18439e+06
mstb,excepted_endpoints,180
mstb,exceptions,16
mstb,hold_slack_ns,0.085796
mstb,max_delays_ns,6
mstb,period_ns,13.3333
mstb,power_mw,99.5588
mstb,setup_slack_ns,0.365413
mstb,synth_cells,37119
mstb,timed_endpoints,45341
mstb,wire_length_um,5.06851e+06
