name,figure,value
bse,bench_cycles,13005
bse,bench_lane_bits_peak,32
bse,bench_lane_bits_per_cycle,32
bse,cell_area_um2,1.61011e+06
bse,core_area_um2,4.2342e+06
bse,die_area_um2,4.51935e+06
bse,hold_slack_ns,0.058678
bse,lane_throughput_ratio,1
bse,period_ns,7.8125
bse,power_mw,78.0925
bse,setup_slack_ns,0.337725
bse,synth_cells,90623
bse,wire_length_um,6.84552e+06
