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
mstb_eco1,bench_link_throughput_permille,1000
mstb_eco1,cell_area_um2,575234
mstb_eco1,core_area_um2,6.07879e+06
mstb_eco1,die_area_um2,6.18439e+06
mstb_eco1,excepted_endpoints,182
mstb_eco1,exceptions,16
mstb_eco1,hold_slack_ns,0.157534
mstb_eco1,max_delays_ns,6
mstb_eco1,period_ns,13.3333
mstb_eco1,power_mw,131.649
mstb_eco1,setup_slack_ns,0.038737
mstb_eco1,synth_cells,38357
mstb_eco1,timed_endpoints,44746
mstb_eco1,wire_length_um,5.13958e+06
