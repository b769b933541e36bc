name,figure,value
sgr_lane,bench_close_latency_cycles,6
sgr_lane,bench_inbound_interval_cycles,6.999
sgr_lane,bench_order_interval_cycles,5
sgr_lane,cell_area_um2,2396.31
sgr_lane,core_area_um2,3971.36
sgr_lane,die_area_um2,4275.41
sgr_lane,excepted_endpoints,639
sgr_lane,exceptions,20
sgr_lane,hold_slack_ns,0.005146
sgr_lane,max_delays_ns,5.78889
sgr_lane,period_ns,0.88889
sgr_lane,power_mw,1.57071
sgr_lane,setup_slack_ns,0.080734
sgr_lane,synth_cells,10508
sgr_lane,timed_endpoints,13300
sgr_lane,wire_length_um,74425.2
sgr_top,bench_close_latency_cycles,6
sgr_top,bench_inbound_interval_cycles,6.999
sgr_top,bench_order_interval_cycles,5
sgr_top,cell_area_um2,12739.4
sgr_top,core_area_um2,78680.7
sgr_top,die_area_um2,79920
sgr_top,excepted_endpoints,2809
sgr_top,exceptions,24
sgr_top,hold_slack_ns,0.009178
sgr_top,max_delays_ns,1.58889
sgr_top,period_ns,0.88889
sgr_top,power_mw,86.7195
sgr_top,setup_slack_ns,0.008486
sgr_top,synth_cells,55418
sgr_top,timed_endpoints,67506
sgr_top,wire_length_um,715073
