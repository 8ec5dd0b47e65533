name,figure,value
mstb,bench_link_throughput_permille,1000
mstb,cell_area_um2,562158
mstb,core_area_um2,6.07879e+06
mstb,die_area_um2,6.18439e+06
mstb,excepted_endpoints,182
mstb,exceptions,16
mstb,hold_slack_ns,0.087045
mstb,max_delays_ns,6
mstb,period_ns,13.3333
mstb,power_mw,130.489
mstb,setup_slack_ns,0.127692
mstb,synth_cells,38197
mstb,timed_endpoints,44621
mstb,wire_length_um,4.30573e+06
