name,figure,value
usrx,bench_latency_cycles,237
usrx,bench_line_mbps,1246.15
usrx,cell_area_um2,1.73984e+06
usrx,core_area_um2,3.89436e+06
usrx,die_area_um2,3.98286e+06
usrx,excepted_endpoints,4992
usrx,exceptions,16
usrx,hold_slack_ns,0.055893
usrx,max_delays_ns,8.5
usrx,period_ns,8.51
usrx,power_mw,135.548
usrx,setup_slack_ns,0.227191
usrx,synth_cells,79974
usrx,timed_endpoints,54133
usrx,wire_length_um,4.80524e+06
