name,figure,value
bse,bench_cycles,13029
bse,bench_lane_bits_peak,32
bse,bench_lane_bits_per_cycle,32
bse,bench_reply_to_lane_cycles,8
bse,cell_area_um2,1.61753e+06
bse,core_area_um2,4.23017e+06
bse,die_area_um2,4.51081e+06
bse,excepted_endpoints,626
bse,exceptions,7
bse,hold_slack_ns,0.064775
bse,lane_throughput_ratio,1
bse,max_delays_ns,7.8125
bse,multicycles,3
bse,period_ns,7.8125
bse,power_mw,77.0983
bse,setup_slack_ns,0.156416
bse,synth_cells,90343
bse,timed_endpoints,47152
bse,wire_length_um,6.79249e+06
bse-eco1,bench_cycles,13027
bse-eco1,bench_frame_ready_gap_cycles,11
bse-eco1,bench_lane_bits_peak,32
bse-eco1,bench_lane_bits_per_cycle,32
bse-eco1,bench_reply_to_lane_cycles,8
bse-eco1,cell_area_um2,1.6169e+06
bse-eco1,core_area_um2,4.23017e+06
bse-eco1,die_area_um2,4.51081e+06
bse-eco1,excepted_endpoints,626
bse-eco1,exceptions,7
bse-eco1,hold_slack_ns,0.111362
bse-eco1,lane_throughput_ratio,1
bse-eco1,max_delays_ns,7.8125
bse-eco1,multicycles,3
bse-eco1,period_ns,7.8125
bse-eco1,power_mw,76.9698
bse-eco1,setup_slack_ns,0.156316
bse-eco1,synth_cells,90611
bse-eco1,timed_endpoints,47072
bse-eco1,wire_length_um,6.80371e+06
