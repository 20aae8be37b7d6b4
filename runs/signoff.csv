name,figure,value
cmp_decoder,bench_decoder_latency_cycles,5
cmp_decoder,cell_area_um2,5193.16
cmp_decoder,core_area_um2,8744.85
cmp_decoder,die_area_um2,9166.85
cmp_decoder,excepted_endpoints,9804
cmp_decoder,exceptions,3
cmp_decoder,hold_slack_ns,0.011137
cmp_decoder,max_delays_ns,10
cmp_decoder,period_ns,0.888
cmp_decoder,power_mw,35.7153
cmp_decoder,setup_slack_ns,-0.015283
cmp_decoder,synth_cells,33398
cmp_decoder,timed_endpoints,25556
cmp_decoder,wire_length_um,270517
cmp_lane,bench_lane_raw_full_sb_cycles,8
cmp_lane,bench_lane_raw_one_line_sb_cycles,2
cmp_lane,bench_lane_raw_three_line_sb_cycles,6
cmp_lane,bench_lane_raw_two_line_sb_cycles,4
cmp_lane,bench_lane_sb_cycles,16
cmp_lane,cell_area_um2,8341.63
cmp_lane,core_area_um2,16288.4
cmp_lane,die_area_um2,16844.4
cmp_lane,excepted_endpoints,16932
cmp_lane,exceptions,3
cmp_lane,hold_slack_ns,0.007595
cmp_lane,max_delays_ns,10
cmp_lane,period_ns,0.888
cmp_lane,power_mw,29.0171
cmp_lane,setup_slack_ns,0.0125
cmp_lane,synth_cells,52765
cmp_lane,timed_endpoints,43836
cmp_lane,wire_length_um,395507
vicosa_cmp,bench_random_line_rate,998
vicosa_cmp,bench_read_latency_cycles,7
vicosa_cmp,bench_read_lines_per_kcycle,1000
vicosa_cmp,bench_write_lines_per_kcycle,1000
vicosa_cmp,cell_area_um2,18126.8
vicosa_cmp,core_area_um2,155365
vicosa_cmp,die_area_um2,157341
vicosa_cmp,excepted_endpoints,200
vicosa_cmp,exceptions,14
vicosa_cmp,hold_slack_ns,0.003938
vicosa_cmp,max_delays_ns,10.888
vicosa_cmp,period_ns,0.888
vicosa_cmp,power_mw,199.216
vicosa_cmp,setup_slack_ns,-0.015046
vicosa_cmp,synth_cells,63102
vicosa_cmp,timed_endpoints,115242
vicosa_cmp,wire_length_um,1.60906e+06
