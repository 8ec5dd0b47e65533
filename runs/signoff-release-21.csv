name,figure,value
mstb,bench_link_throughput_permille,1000
mstb,cell_area_um2,571413
mstb,core_area_um2,6.07879e+06
mstb,die_area_um2,6.18439e+06
mstb,excepted_endpoints,182
mstb,exceptions,16
mstb,hold_slack_ns,0.158129
mstb,max_delays_ns,6
mstb,period_ns,13.3333
mstb,power_mw,131.332
mstb,setup_slack_ns,0.296549
mstb,synth_cells,38307
mstb,timed_endpoints,44746
mstb,wire_length_um,5.00307e+06
