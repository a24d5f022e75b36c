name,figure,value
usrx,bench_latency_cycles,237
usrx,bench_line_mbps,1246.15
usrx,cell_area_um2,1.73822e+06
usrx,core_area_um2,3.89361e+06
usrx,die_area_um2,3.9821e+06
usrx,excepted_endpoints,4952
usrx,exceptions,16
usrx,hold_slack_ns,-0.080984
usrx,max_delays_ns,8.5
usrx,period_ns,8.51
usrx,power_mw,136.179
usrx,setup_slack_ns,0.239074
usrx,synth_cells,80434
usrx,timed_endpoints,54023
usrx,wire_length_um,4.83442e+06
