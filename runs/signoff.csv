name,figure,value
cowbird_enc,bench_lanes,3
cowbird_enc,bench_segment_cycles,4283.5
cowbird_enc,bench_steady_end_ns,674379
cowbird_enc,bench_steady_start_ns,245995
cowbird_enc,cell_area_um2,1.15753e+06
cowbird_enc,core_area_um2,3.21661e+06
cowbird_enc,die_area_um2,3.29575e+06
cowbird_enc,excepted_endpoints,27464
cowbird_enc,exceptions,9
cowbird_enc,hold_slack_ns,0.032995
cowbird_enc,lane_segment_cycles,12850.5
cowbird_enc,max_delays_ns,8
cowbird_enc,period_ns,8.333
cowbird_enc,power_mw,67.2526
cowbird_enc,setup_slack_ns,0.072188
cowbird_enc,synth_cells,60532
cowbird_enc,timed_endpoints,46524
cowbird_enc,wire_length_um,5.39088e+06
cowbird_enc_eco,bench_lanes,3
cowbird_enc_eco,bench_segment_cycles,4283.5
cowbird_enc_eco,bench_steady_end_ns,674379
cowbird_enc_eco,bench_steady_start_ns,245995
cowbird_enc_eco,cell_area_um2,1.17139e+06
cowbird_enc_eco,core_area_um2,3.21661e+06
cowbird_enc_eco,die_area_um2,3.29575e+06
cowbird_enc_eco,excepted_endpoints,27468
cowbird_enc_eco,exceptions,9
cowbird_enc_eco,hold_slack_ns,0.010077
cowbird_enc_eco,lane_segment_cycles,12850.5
cowbird_enc_eco,max_delays_ns,8
cowbird_enc_eco,period_ns,8.333
cowbird_enc_eco,power_mw,67.302
cowbird_enc_eco,setup_slack_ns,0.103395
cowbird_enc_eco,synth_cells,60532
cowbird_enc_eco,timed_endpoints,46526
cowbird_enc_eco,wire_length_um,5.4165e+06
