name,figure,value
mstb,bench_link_throughput_permille,1000
mstb,cell_area_um2,573683
mstb,core_area_um2,6.07879e+06
mstb,die_area_um2,6.18439e+06
mstb,excepted_endpoints,182
mstb,exceptions,16
mstb,hold_slack_ns,0.096103
mstb,max_delays_ns,6
mstb,period_ns,13.3333
mstb,power_mw,100.795
mstb,setup_slack_ns,0.087471
mstb,synth_cells,37025
mstb,timed_endpoints,44838
mstb,wire_length_um,5.09052e+06
