name,figure,value
pepino_lane,bench_decode_latency_cycles,18
pepino_lane,bench_decode_latency_long_burst_cycles,17
pepino_lane,bench_decode_samples_per_cycle,16
pepino_lane,bench_decode_samples_per_lane_cycle,4
pepino_lane,bench_encode_samples_per_cycle,15.648
pepino_lane,bench_encode_samples_per_lane_cycle,3.904
pepino_lane,bench_rate_256_bits_10_bit_decode_samples_per_cycle,16
pepino_lane,bench_rate_256_bits_10_bit_decode_samples_per_lane_cycle,4
pepino_lane,bench_rate_256_bits_10_bit_encode_samples_per_cycle,15.76
pepino_lane,bench_rate_256_bits_10_bit_encode_samples_per_lane_cycle,3.936
pepino_lane,bench_rate_256_bits_8_bit_decode_samples_per_cycle,16
pepino_lane,bench_rate_256_bits_8_bit_decode_samples_per_lane_cycle,4
pepino_lane,bench_rate_256_bits_8_bit_encode_samples_per_cycle,16
pepino_lane,bench_rate_256_bits_8_bit_encode_samples_per_lane_cycle,4
pepino_lane,bench_single_block_decode_samples_per_cycle,16
pepino_lane,bench_single_block_decode_samples_per_lane_cycle,4
pepino_lane,bench_single_block_encode_samples_per_cycle,15.648
pepino_lane,bench_single_block_encode_samples_per_lane_cycle,3.904
pepino_lane,cell_area_um2,7436.98
pepino_lane,core_area_um2,14410.9
pepino_lane,die_area_um2,15472.5
pepino_lane,excepted_endpoints,8
pepino_lane,exceptions,4
pepino_lane,hold_slack_ns,0.007447
pepino_lane,max_delays_ns,4
pepino_lane,period_ns,0.714
pepino_lane,power_mw,43.1389
pepino_lane,setup_slack_ns,0.010065
pepino_lane,synth_cells,44658
pepino_lane,timed_endpoints,40106
pepino_lane,wire_length_um,295219
pepino_rfc,bench_decode_latency_cycles,18
pepino_rfc,bench_decode_latency_long_burst_cycles,17
pepino_rfc,bench_decode_samples_per_lane_cycle,3.992
pepino_rfc,bench_encode_samples_per_lane_cycle,4
pepino_rfc,cell_area_um2,18356.5
pepino_rfc,core_area_um2,36464
pepino_rfc,die_area_um2,38177.7
pepino_rfc,excepted_endpoints,9075
pepino_rfc,exceptions,22
pepino_rfc,hold_slack_ns,0.002647
pepino_rfc,max_delays_ns,29.926
pepino_rfc,period_ns,0.714
pepino_rfc,power_mw,130.404
pepino_rfc,setup_slack_ns,0.03074
pepino_rfc,synth_cells,105724
pepino_rfc,timed_endpoints,98134
pepino_rfc,wire_length_um,937573
pepino_rfc_x4,bench_decode_latency_cycles,18
pepino_rfc_x4,bench_decode_latency_long_burst_cycles,17
pepino_rfc_x4,bench_decode_samples_per_cycle,16
pepino_rfc_x4,bench_decode_samples_per_lane_cycle,4
pepino_rfc_x4,bench_encode_samples_per_cycle,15.616
pepino_rfc_x4,bench_encode_samples_per_lane_cycle,3.904
pepino_rfc_x4,bench_single_block_decode_samples_per_cycle,16
pepino_rfc_x4,bench_single_block_decode_samples_per_lane_cycle,4
pepino_rfc_x4,bench_single_block_encode_samples_per_cycle,15.712
pepino_rfc_x4,bench_single_block_encode_samples_per_lane_cycle,3.904
pepino_rfc_x4,cell_area_um2,21344.6
pepino_rfc_x4,core_area_um2,112479
pepino_rfc_x4,die_area_um2,115475
pepino_rfc_x4,excepted_endpoints,33217
pepino_rfc_x4,exceptions,23
pepino_rfc_x4,hold_slack_ns,0.009913
pepino_rfc_x4,max_delays_ns,29.926
pepino_rfc_x4,period_ns,0.714
pepino_rfc_x4,power_mw,297.142
pepino_rfc_x4,setup_slack_ns,0.004412
pepino_rfc_x4,synth_cells,113174
pepino_rfc_x4,timed_endpoints,104022
pepino_rfc_x4,wire_length_um,1.73643e+06
