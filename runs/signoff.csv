name,figure,value
sf_bank,bench_bank_lookups_per_kcycle,500
sf_bank,bench_cycles,4106
sf_bank,bench_idle_latency_cycles,10
sf_bank,bench_rsp_per_kcycle,1000
sf_bank,bench_window_end_ns,16953
sf_bank,bench_window_start_ns,15177
sf_bank,bench_window_victim_sharers_max,2
sf_bank,bench_window_victim_sharers_min,2
sf_bank,bench_window_victims,2000
sf_bank,cell_area_um2,3253.15
sf_bank,core_area_um2,16457.8
sf_bank,die_area_um2,17017
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,0.007418
sf_bank,period_ns,0.888
sf_bank,power_mw,35.4088
sf_bank,setup_slack_ns,0.01875
sf_bank,synth_cells,20765
sf_bank,timed_endpoints,19744
sf_bank,wire_length_um,186789
sf_tile,bench_bank_lookups_per_kcycle,500
sf_tile,bench_cycles,19185
sf_tile,bench_idle_latency_cycles,10
sf_tile,bench_rsp_per_kcycle,1000
sf_tile,bench_window_end_ns,16953
sf_tile,bench_window_start_ns,15177
sf_tile,bench_window_victim_sharers_max,2
sf_tile,bench_window_victim_sharers_min,2
sf_tile,bench_window_victims,2000
sf_tile,cell_area_um2,9288.33
sf_tile,core_area_um2,131021
sf_tile,die_area_um2,131587
sf_tile,excepted_endpoints,209
sf_tile,exceptions,27
sf_tile,hold_slack_ns,-0.008731
sf_tile,max_delays_ns,0.888
sf_tile,period_ns,0.888
sf_tile,power_mw,195.885
sf_tile,setup_slack_ns,-0.074866
sf_tile,synth_cells,52251
sf_tile,timed_endpoints,66350
sf_tile,wire_length_um,1.1296e+06
