name,figure,value
cowbird_enc,bench_lanes,3
cowbird_enc,bench_segment_cycles,4283.5
cowbird_enc,bench_steady_end_ns,674379
cowbird_enc,bench_steady_start_ns,245995
cowbird_enc,cell_area_um2,1.13816e+06
cowbird_enc,core_area_um2,3.21661e+06
cowbird_enc,die_area_um2,3.29575e+06
cowbird_enc,excepted_endpoints,26750
cowbird_enc,exceptions,9
cowbird_enc,hold_slack_ns,-0.44303
cowbird_enc,lane_segment_cycles,12850.5
cowbird_enc,max_delays_ns,8
cowbird_enc,period_ns,8.333
cowbird_enc,power_mw,64.7979
cowbird_enc,setup_slack_ns,-8.81601
cowbird_enc,synth_cells,59757
cowbird_enc,timed_endpoints,45237
cowbird_enc,wire_length_um,5.65331e+06
