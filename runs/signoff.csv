name,figure,value
cmp_decoder,bench_decoder_latency_cycles,5
cmp_decoder,cell_area_um2,5175.35
cmp_decoder,core_area_um2,8744.85
cmp_decoder,die_area_um2,9166.85
cmp_decoder,excepted_endpoints,0
cmp_decoder,exceptions,2
cmp_decoder,hold_slack_ns,0.010772
cmp_decoder,period_ns,0.888
cmp_decoder,power_mw,35.4886
cmp_decoder,setup_slack_ns,0.013084
cmp_decoder,synth_cells,33398
cmp_decoder,timed_endpoints,20654
cmp_decoder,wire_length_um,265402
cmp_lane,bench_lane_sb_cycles,16
cmp_lane,cell_area_um2,8527.97
cmp_lane,core_area_um2,16288.4
cmp_lane,die_area_um2,16844.4
cmp_lane,excepted_endpoints,0
cmp_lane,exceptions,2
cmp_lane,hold_slack_ns,-0.039903
cmp_lane,period_ns,0.888
cmp_lane,power_mw,28.1171
cmp_lane,setup_slack_ns,-0.019617
cmp_lane,synth_cells,53034
cmp_lane,timed_endpoints,35334
cmp_lane,wire_length_um,384787
