name,figure,value
bse,bench_cycles,13027
bse,bench_frame_ready_gap_cycles,11
bse,bench_lane_bits_peak,32
bse,bench_lane_bits_per_cycle,32
bse,bench_reply_to_lane_cycles,9
bse,cell_area_um2,1.95319e+06
bse,core_area_um2,4.23017e+06
bse,die_area_um2,4.51081e+06
bse,excepted_endpoints,626
bse,exceptions,7
bse,hold_slack_ns,0.064685
bse,lane_throughput_ratio,1
bse,max_delays_ns,7.8125
bse,multicycles,3
bse,period_ns,7.8125
bse,power_mw,60.9966
bse,setup_slack_ns,0.195218
bse,synth_cells,110131
bse,timed_endpoints,52318
bse,wire_length_um,7.97455e+06
bse-eco2,bench_cycles,13027
bse-eco2,bench_frame_ready_gap_cycles,11
bse-eco2,bench_lane_bits_peak,32
bse-eco2,bench_lane_bits_per_cycle,32
bse-eco2,bench_reply_to_lane_cycles,8
bse-eco2,cell_area_um2,1.65532e+06
bse-eco2,core_area_um2,4.23017e+06
bse-eco2,die_area_um2,4.51081e+06
bse-eco2,excepted_endpoints,626
bse-eco2,exceptions,7
bse-eco2,hold_slack_ns,0.073947
bse-eco2,lane_throughput_ratio,1
bse-eco2,max_delays_ns,7.8125
bse-eco2,multicycles,3
bse-eco2,period_ns,7.8125
bse-eco2,power_mw,51.0471
bse-eco2,setup_slack_ns,0.01948
bse-eco2,synth_cells,90354
bse-eco2,timed_endpoints,47142
bse-eco2,wire_length_um,6.70016e+06
