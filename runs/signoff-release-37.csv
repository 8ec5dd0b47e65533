name,figure,value
mstb,bench_link_throughput_permille,1000
mstb,cell_area_um2,580457
mstb,core_area_um2,6.07879e+06
mstb,die_area_um2,6.18439e+06
mstb,excepted_endpoints,180
mstb,exceptions,16
mstb,hold_slack_ns,0.087083
mstb,max_delays_ns,6
mstb,period_ns,13.3333
mstb,power_mw,100.434
mstb,setup_slack_ns,0.309692
mstb,synth_cells,37400
mstb,timed_endpoints,45344
mstb,wire_length_um,5.03324e+06
