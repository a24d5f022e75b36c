name,figure,value
usrx,bench_latency_cycles,237
usrx,bench_line_mbps,1246.33
usrx,cell_area_um2,1.77472e+06
usrx,core_area_um2,3.89436e+06
usrx,die_area_um2,3.98286e+06
usrx,excepted_endpoints,5478
usrx,exceptions,16
usrx,hold_slack_ns,0.000143
usrx,max_delays_ns,8.5
usrx,period_ns,8.51
usrx,power_mw,109.861
usrx,setup_slack_ns,0.07391
usrx,synth_cells,80688
usrx,timed_endpoints,57501
usrx,wire_length_um,5.07041e+06
