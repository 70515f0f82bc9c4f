name,figure,value
kerry_ce,bench_bytes_per_cycle,3.203
kerry_ce,bench_cycles,15825
kerry_ce,bench_latency_cycles,16
kerry_ce,bench_packer_latency_cycles,12
kerry_ce,cell_area_um2,1.32689e+06
kerry_ce,core_area_um2,4.05997e+06
kerry_ce,die_area_um2,4.14958e+06
kerry_ce,excepted_endpoints,7884
kerry_ce,exceptions,18
kerry_ce,hold_slack_ns,0.124009
kerry_ce,max_delays_ns,8.695
kerry_ce,period_ns,8.695
kerry_ce,power_mw,106.154
kerry_ce,setup_slack_ns,0.263729
kerry_ce,synth_cells,72309
kerry_ce,timed_endpoints,41501
kerry_ce,wire_length_um,6.62636e+06
kerry_ce_125,bench_bytes_per_cycle,3.203
kerry_ce_125,bench_cycles,15839
kerry_ce_125,bench_latency_cycles,16
kerry_ce_125,bench_packer_latency_cycles,12
kerry_ce_125,cell_area_um2,1.4018e+06
kerry_ce_125,core_area_um2,4.05997e+06
kerry_ce_125,die_area_um2,4.14958e+06
kerry_ce_125,excepted_endpoints,7880
kerry_ce_125,exceptions,18
kerry_ce_125,hold_slack_ns,0.109704
kerry_ce_125,max_delays_ns,8
kerry_ce_125,period_ns,8
kerry_ce_125,power_mw,117.649
kerry_ce_125,setup_slack_ns,0.364714
kerry_ce_125,synth_cells,72472
kerry_ce_125,timed_endpoints,41499
kerry_ce_125,wire_length_um,6.78397e+06
kerry_ce_125_eco,bench_bytes_per_cycle,3.203
kerry_ce_125_eco,bench_cycles,15839
kerry_ce_125_eco,bench_latency_cycles,16
kerry_ce_125_eco,bench_packer_latency_cycles,12
kerry_ce_125_eco,cell_area_um2,1.40203e+06
kerry_ce_125_eco,core_area_um2,4.05997e+06
kerry_ce_125_eco,die_area_um2,4.14958e+06
kerry_ce_125_eco,excepted_endpoints,7882
kerry_ce_125_eco,exceptions,18
kerry_ce_125_eco,hold_slack_ns,0.109525
kerry_ce_125_eco,max_delays_ns,8
kerry_ce_125_eco,period_ns,8
kerry_ce_125_eco,power_mw,117.672
kerry_ce_125_eco,setup_slack_ns,0.166135
kerry_ce_125_eco,synth_cells,72541
kerry_ce_125_eco,timed_endpoints,41505
kerry_ce_125_eco,wire_length_um,6.79231e+06
kerry_ce_compact,bench_bytes_per_cycle,3.203
kerry_ce_compact,bench_cycles,15825
kerry_ce_compact,bench_latency_cycles,16
kerry_ce_compact,bench_packer_latency_cycles,12
kerry_ce_compact,cell_area_um2,1.37197e+06
kerry_ce_compact,core_area_um2,3.35756e+06
kerry_ce_compact,die_area_um2,3.43907e+06
kerry_ce_compact,excepted_endpoints,7880
kerry_ce_compact,exceptions,18
kerry_ce_compact,hold_slack_ns,0.11157
kerry_ce_compact,max_delays_ns,8.695
kerry_ce_compact,period_ns,8.695
kerry_ce_compact,power_mw,108.814
kerry_ce_compact,setup_slack_ns,0.163861
kerry_ce_compact,synth_cells,72309
kerry_ce_compact,timed_endpoints,41499
kerry_ce_compact,wire_length_um,6.92366e+06
kerry_ce_compact_eco,bench_bytes_per_cycle,3.203
kerry_ce_compact_eco,bench_cycles,15825
kerry_ce_compact_eco,bench_latency_cycles,16
kerry_ce_compact_eco,bench_packer_latency_cycles,12
kerry_ce_compact_eco,cell_area_um2,1.37214e+06
kerry_ce_compact_eco,core_area_um2,3.35756e+06
kerry_ce_compact_eco,die_area_um2,3.43907e+06
kerry_ce_compact_eco,excepted_endpoints,7882
kerry_ce_compact_eco,exceptions,18
kerry_ce_compact_eco,hold_slack_ns,0.11092
kerry_ce_compact_eco,max_delays_ns,8.695
kerry_ce_compact_eco,period_ns,8.695
kerry_ce_compact_eco,power_mw,108.83
kerry_ce_compact_eco,setup_slack_ns,0.163861
kerry_ce_compact_eco,synth_cells,72070
kerry_ce_compact_eco,timed_endpoints,41505
kerry_ce_compact_eco,wire_length_um,6.92766e+06
kerry_ce_eco,bench_bytes_per_cycle,3.203
kerry_ce_eco,bench_cycles,15825
kerry_ce_eco,bench_latency_cycles,16
kerry_ce_eco,bench_packer_latency_cycles,12
kerry_ce_eco,cell_area_um2,1.32705e+06
kerry_ce_eco,core_area_um2,4.05997e+06
kerry_ce_eco,die_area_um2,4.14958e+06
kerry_ce_eco,excepted_endpoints,7886
kerry_ce_eco,exceptions,18
kerry_ce_eco,hold_slack_ns,0.124088
kerry_ce_eco,max_delays_ns,8.695
kerry_ce_eco,period_ns,8.695
kerry_ce_eco,power_mw,106.17
kerry_ce_eco,setup_slack_ns,0.051522
kerry_ce_eco,synth_cells,72070
kerry_ce_eco,timed_endpoints,41507
kerry_ce_eco,wire_length_um,6.63257e+06
kerry_ce_lp,bench_bytes_per_cycle,3.203
kerry_ce_lp,bench_cycles,15825
kerry_ce_lp,bench_latency_cycles,16
kerry_ce_lp,bench_packer_latency_cycles,12
kerry_ce_lp,cell_area_um2,1.34199e+06
kerry_ce_lp,core_area_um2,4.05997e+06
kerry_ce_lp,die_area_um2,4.14958e+06
kerry_ce_lp,excepted_endpoints,7896
kerry_ce_lp,exceptions,18
kerry_ce_lp,hold_slack_ns,0.114496
kerry_ce_lp,max_delays_ns,8.695
kerry_ce_lp,period_ns,8.695
kerry_ce_lp,power_mw,99.2258
kerry_ce_lp,setup_slack_ns,0.197817
kerry_ce_lp,synth_cells,72357
kerry_ce_lp,timed_endpoints,41571
kerry_ce_lp,wire_length_um,6.80866e+06
kerry_ce_lp_eco,bench_bytes_per_cycle,3.203
kerry_ce_lp_eco,bench_cycles,15825
kerry_ce_lp_eco,bench_latency_cycles,16
kerry_ce_lp_eco,bench_packer_latency_cycles,12
kerry_ce_lp_eco,cell_area_um2,1.3422e+06
kerry_ce_lp_eco,core_area_um2,4.05997e+06
kerry_ce_lp_eco,die_area_um2,4.14958e+06
kerry_ce_lp_eco,excepted_endpoints,7898
kerry_ce_lp_eco,exceptions,18
kerry_ce_lp_eco,hold_slack_ns,0.114496
kerry_ce_lp_eco,max_delays_ns,8.695
kerry_ce_lp_eco,period_ns,8.695
kerry_ce_lp_eco,power_mw,99.2391
kerry_ce_lp_eco,setup_slack_ns,0.197817
kerry_ce_lp_eco,synth_cells,72697
kerry_ce_lp_eco,timed_endpoints,41577
kerry_ce_lp_eco,wire_length_um,6.8127e+06
kerry_ce_spare,bench_bytes_per_cycle,3.203
kerry_ce_spare,bench_cycles,15825
kerry_ce_spare,bench_latency_cycles,16
kerry_ce_spare,bench_packer_latency_cycles,12
kerry_ce_spare,cell_area_um2,1.35513e+06
kerry_ce_spare,core_area_um2,4.05997e+06
kerry_ce_spare,die_area_um2,4.14958e+06
kerry_ce_spare,excepted_endpoints,8132
kerry_ce_spare,exceptions,18
kerry_ce_spare,hold_slack_ns,0.122188
kerry_ce_spare,max_delays_ns,8.695
kerry_ce_spare,period_ns,8.695
kerry_ce_spare,power_mw,107.355
kerry_ce_spare,setup_slack_ns,0.304466
kerry_ce_spare,synth_cells,72309
kerry_ce_spare,timed_endpoints,41997
kerry_ce_spare,wire_length_um,6.68074e+06
kerry_ce_spare_eco,bench_bytes_per_cycle,3.203
kerry_ce_spare_eco,bench_cycles,15825
kerry_ce_spare_eco,bench_latency_cycles,16
kerry_ce_spare_eco,bench_packer_latency_cycles,12
kerry_ce_spare_eco,cell_area_um2,1.35513e+06
kerry_ce_spare_eco,core_area_um2,4.05997e+06
kerry_ce_spare_eco,die_area_um2,4.14958e+06
kerry_ce_spare_eco,excepted_endpoints,8132
kerry_ce_spare_eco,exceptions,18
kerry_ce_spare_eco,hold_slack_ns,0.122188
kerry_ce_spare_eco,max_delays_ns,8.695
kerry_ce_spare_eco,period_ns,8.695
kerry_ce_spare_eco,power_mw,107.359
kerry_ce_spare_eco,setup_slack_ns,0.282057
kerry_ce_spare_eco,synth_cells,72070
kerry_ce_spare_eco,timed_endpoints,41999
kerry_ce_spare_eco,wire_length_um,6.6841e+06
