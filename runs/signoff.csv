name,figure,value
asf_lane,bench_bases_per_kcycle,16000
asf_lane,bench_engines,12
asf_lane,bench_verified_per_kcycle,193
asf_lane,cell_area_um2,4660.02
asf_lane,core_area_um2,12727.6
asf_lane,die_area_um2,14934.4
asf_lane,excepted_endpoints,0
asf_lane,exceptions,2
asf_lane,hold_slack_ns,0.005415
asf_lane,period_ns,0.909
asf_lane,power_mw,24.7246
asf_lane,setup_slack_ns,0.08265
asf_lane,synth_cells,19781
asf_lane,timed_endpoints,35116
asf_lane,wire_length_um,213419
asf_lane-1200,bench_bases_per_kcycle,16000
asf_lane-1200,bench_engines,12
asf_lane-1200,bench_verified_per_kcycle,193
asf_lane-1200,cell_area_um2,4660.02
asf_lane-1200,core_area_um2,12727.6
asf_lane-1200,die_area_um2,14934.4
asf_lane-1200,excepted_endpoints,0
asf_lane-1200,exceptions,2
asf_lane-1200,hold_slack_ns,0.005415
asf_lane-1200,period_ns,0.833
asf_lane-1200,power_mw,26.0884
asf_lane-1200,setup_slack_ns,0.065379
asf_lane-1200,synth_cells,19781
asf_lane-1200,timed_endpoints,35116
asf_lane-1200,wire_length_um,213419
asf_lane-eco,bench_bases_per_kcycle,16000
asf_lane-eco,bench_engines,12
asf_lane-eco,bench_verified_per_kcycle,193
asf_lane-eco,cell_area_um2,4680.34
asf_lane-eco,core_area_um2,12727.6
asf_lane-eco,die_area_um2,14934.4
asf_lane-eco,excepted_endpoints,0
asf_lane-eco,exceptions,2
asf_lane-eco,hold_slack_ns,0.009297
asf_lane-eco,period_ns,0.909
asf_lane-eco,power_mw,24.8463
asf_lane-eco,setup_slack_ns,0.077599
asf_lane-eco,synth_cells,19491
asf_lane-eco,timed_endpoints,35110
asf_lane-eco,wire_length_um,220916
asf_lane-eco-1200,bench_bases_per_kcycle,16000
asf_lane-eco-1200,bench_engines,12
asf_lane-eco-1200,bench_verified_per_kcycle,193
asf_lane-eco-1200,cell_area_um2,4680.34
asf_lane-eco-1200,core_area_um2,12727.6
asf_lane-eco-1200,die_area_um2,14934.4
asf_lane-eco-1200,excepted_endpoints,0
asf_lane-eco-1200,exceptions,2
asf_lane-eco-1200,hold_slack_ns,0.009297
asf_lane-eco-1200,period_ns,0.833
asf_lane-eco-1200,power_mw,26.2209
asf_lane-eco-1200,setup_slack_ns,0.051599
asf_lane-eco-1200,synth_cells,19491
asf_lane-eco-1200,timed_endpoints,35110
asf_lane-eco-1200,wire_length_um,220916
asf_top,bench_bases_per_kcycle,16000
asf_top,bench_engines,12
asf_top,bench_verified_per_kcycle,193
asf_top,cell_area_um2,5434.29
asf_top,core_area_um2,98514.1
asf_top,die_area_um2,99958.1
asf_top,excepted_endpoints,2258
asf_top,exceptions,10
asf_top,hold_slack_ns,0.011279
asf_top,max_delays_ns,0.909
asf_top,period_ns,0.909
asf_top,power_mw,121.612
asf_top,setup_slack_ns,0.093692
asf_top,synth_cells,22871
asf_top,timed_endpoints,39290
asf_top,verify_engine_permille,1029.33
asf_top,wire_length_um,388762
asf_top-1200,bench_bases_per_kcycle,16000
asf_top-1200,bench_engines,12
asf_top-1200,bench_verified_per_kcycle,193
asf_top-1200,cell_area_um2,5434.29
asf_top-1200,core_area_um2,98514.1
asf_top-1200,die_area_um2,99958.1
asf_top-1200,excepted_endpoints,2258
asf_top-1200,exceptions,10
asf_top-1200,hold_slack_ns,0.011279
asf_top-1200,max_delays_ns,0.909
asf_top-1200,period_ns,0.833
asf_top-1200,power_mw,128.508
asf_top-1200,setup_slack_ns,0.017692
asf_top-1200,synth_cells,22871
asf_top-1200,timed_endpoints,39290
asf_top-1200,verify_engine_permille,1029.33
asf_top-1200,wire_length_um,388762
asf_top-eco,bench_bases_per_kcycle,16000
asf_top-eco,bench_engines,12
asf_top-eco,bench_verified_per_kcycle,193
asf_top-eco,cell_area_um2,3442.85
asf_top-eco,core_area_um2,98514.1
asf_top-eco,die_area_um2,99958.1
asf_top-eco,excepted_endpoints,2278
asf_top-eco,exceptions,10
asf_top-eco,hold_slack_ns,0.011724
asf_top-eco,max_delays_ns,0.909
asf_top-eco,period_ns,0.909
asf_top-eco,power_mw,119.861
asf_top-eco,setup_slack_ns,0.109291
asf_top-eco,synth_cells,14931
asf_top-eco,timed_endpoints,26464
asf_top-eco,verify_engine_permille,1029.33
asf_top-eco,wire_length_um,259037
asf_top-eco-1200,bench_bases_per_kcycle,16000
asf_top-eco-1200,bench_engines,12
asf_top-eco-1200,bench_verified_per_kcycle,193
asf_top-eco-1200,cell_area_um2,3442.85
asf_top-eco-1200,core_area_um2,98514.1
asf_top-eco-1200,die_area_um2,99958.1
asf_top-eco-1200,excepted_endpoints,2278
asf_top-eco-1200,exceptions,10
asf_top-eco-1200,hold_slack_ns,0.011724
asf_top-eco-1200,max_delays_ns,0.909
asf_top-eco-1200,period_ns,0.833
asf_top-eco-1200,power_mw,126.596
asf_top-eco-1200,setup_slack_ns,0.033291
asf_top-eco-1200,synth_cells,14931
asf_top-eco-1200,timed_endpoints,26464
asf_top-eco-1200,verify_engine_permille,1029.33
asf_top-eco-1200,wire_length_um,259037
asf_verify,bench_bases_per_kcycle,16000
asf_verify,bench_engines,12
asf_verify,bench_verified_per_kcycle,193
asf_verify,cell_area_um2,4659.93
asf_verify,core_area_um2,12159.4
asf_verify,die_area_um2,12712
asf_verify,excepted_endpoints,0
asf_verify,exceptions,2
asf_verify,hold_slack_ns,0.008997
asf_verify,period_ns,0.909
asf_verify,power_mw,15.3351
asf_verify,setup_slack_ns,0.09366
asf_verify,synth_cells,21881
asf_verify,timed_endpoints,31638
asf_verify,wire_length_um,193677
asf_verify-1200,bench_bases_per_kcycle,16000
asf_verify-1200,bench_engines,12
asf_verify-1200,bench_verified_per_kcycle,193
asf_verify-1200,cell_area_um2,4659.93
asf_verify-1200,core_area_um2,12159.4
asf_verify-1200,die_area_um2,12712
asf_verify-1200,excepted_endpoints,0
asf_verify-1200,exceptions,2
asf_verify-1200,hold_slack_ns,0.008997
asf_verify-1200,period_ns,0.833
asf_verify-1200,power_mw,16.1246
asf_verify-1200,setup_slack_ns,0.061433
asf_verify-1200,synth_cells,21881
asf_verify-1200,timed_endpoints,31638
asf_verify-1200,wire_length_um,193677
