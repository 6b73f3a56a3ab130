name,figure,value
cowbird_enc,bench_lanes,3
cowbird_enc,bench_segment_cycles,4284.17
cowbird_enc,bench_steady_end_ns,674462
cowbird_enc,bench_steady_start_ns,246011
cowbird_enc,cell_area_um2,1.18017e+06
cowbird_enc,core_area_um2,3.21661e+06
cowbird_enc,die_area_um2,3.29575e+06
cowbird_enc,excepted_endpoints,27620
cowbird_enc,exceptions,9
cowbird_enc,hold_slack_ns,0.05304
cowbird_enc,lane_segment_cycles,12852.5
cowbird_enc,max_delays_ns,8
cowbird_enc,period_ns,8.333
cowbird_enc,power_mw,68.3267
cowbird_enc,setup_slack_ns,0.12733
cowbird_enc,synth_cells,61298
cowbird_enc,timed_endpoints,46545
cowbird_enc,wire_length_um,5.46869e+06
cowbird_enc_eco,bench_lanes,3
cowbird_enc_eco,bench_segment_cycles,4284.17
cowbird_enc_eco,bench_steady_end_ns,674462
cowbird_enc_eco,bench_steady_start_ns,246011
cowbird_enc_eco,cell_area_um2,1.19351e+06
cowbird_enc_eco,core_area_um2,3.21661e+06
cowbird_enc_eco,die_area_um2,3.29575e+06
cowbird_enc_eco,excepted_endpoints,27620
cowbird_enc_eco,exceptions,9
cowbird_enc_eco,hold_slack_ns,0.030538
cowbird_enc_eco,lane_segment_cycles,12852.5
cowbird_enc_eco,max_delays_ns,8
cowbird_enc_eco,period_ns,8.333
cowbird_enc_eco,power_mw,68.3952
cowbird_enc_eco,setup_slack_ns,0.079089
cowbird_enc_eco,synth_cells,61298
cowbird_enc_eco,timed_endpoints,46545
cowbird_enc_eco,wire_length_um,5.49359e+06
