name,figure,value
pepino_rfc,bench_decode_latency_cycles,18
pepino_rfc,bench_decode_latency_long_burst_cycles,17
pepino_rfc,bench_decode_samples_per_lane_cycle,3.992
pepino_rfc,bench_encode_samples_per_lane_cycle,4
pepino_rfc,cell_area_um2,18261.2
pepino_rfc,core_area_um2,36464
pepino_rfc,die_area_um2,38177.7
pepino_rfc,excepted_endpoints,31918
pepino_rfc,exceptions,23
pepino_rfc,hold_slack_ns,0.007299
pepino_rfc,max_delays_ns,29.926
pepino_rfc,period_ns,0.714
pepino_rfc,power_mw,130.691
pepino_rfc,setup_slack_ns,0.026662
pepino_rfc,synth_cells,105324
pepino_rfc,timed_endpoints,97943
pepino_rfc,wire_length_um,913786
