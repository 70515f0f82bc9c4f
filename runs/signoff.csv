name,figure,value
kerry_ce,bench_bytes_per_cycle,3.203
kerry_ce,bench_cycles,15825
kerry_ce,bench_latency_cycles,16
kerry_ce,cell_area_um2,1.3283e+06
kerry_ce,core_area_um2,4.05129e+06
kerry_ce,die_area_um2,4.14078e+06
kerry_ce,excepted_endpoints,7804
kerry_ce,exceptions,18
kerry_ce,hold_slack_ns,0.119774
kerry_ce,max_delays_ns,8.695
kerry_ce,period_ns,8.695
kerry_ce,power_mw,105.519
kerry_ce,setup_slack_ns,0.136693
kerry_ce,synth_cells,72305
kerry_ce,timed_endpoints,41498
kerry_ce,wire_length_um,6.77259e+06
