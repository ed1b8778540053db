name,figure,value
pfb_beam,bench_channel_words_per_kcycle,1000
pfb_beam,bench_scrub_pass_ns,42316
pfb_beam,bench_steady_end_ns,195323
pfb_beam,bench_steady_start_ns,176361
pfb_beam,bench_verdict_latency_cycles,9
pfb_beam,cell_area_um2,558661
pfb_beam,core_area_um2,1.41684e+06
pfb_beam,die_area_um2,1.46829e+06
pfb_beam,excepted_endpoints,7432
pfb_beam,exceptions,28
pfb_beam,hold_slack_ns,0.111117
pfb_beam,max_delays_ns,26
pfb_beam,period_ns,7.407
pfb_beam,power_mw,26.1437
pfb_beam,setup_slack_ns,0.512968
pfb_beam,synth_cells,27849
pfb_beam,timed_endpoints,31934
pfb_beam,wire_length_um,1.45187e+06
pfb_beam_eco1,bench_channel_words_per_kcycle,1000
pfb_beam_eco1,bench_scrub_pass_ns,42316
pfb_beam_eco1,bench_steady_end_ns,195323
pfb_beam_eco1,bench_steady_start_ns,176361
pfb_beam_eco1,bench_verdict_latency_cycles,9
pfb_beam_eco1,cell_area_um2,559822
pfb_beam_eco1,core_area_um2,1.41684e+06
pfb_beam_eco1,die_area_um2,1.46829e+06
pfb_beam_eco1,excepted_endpoints,7464
pfb_beam_eco1,exceptions,28
pfb_beam_eco1,hold_slack_ns,0.111117
pfb_beam_eco1,max_delays_ns,26
pfb_beam_eco1,period_ns,7.407
pfb_beam_eco1,power_mw,26.1646
pfb_beam_eco1,setup_slack_ns,0.510322
pfb_beam_eco1,synth_cells,27890
pfb_beam_eco1,timed_endpoints,32006
pfb_beam_eco1,wire_length_um,1.46127e+06
pfb_beam_eco2,bench_channel_words_per_kcycle,1000
pfb_beam_eco2,bench_scrub_pass_ns,42316
pfb_beam_eco2,bench_steady_end_ns,195323
pfb_beam_eco2,bench_steady_start_ns,176361
pfb_beam_eco2,bench_verdict_latency_cycles,9
pfb_beam_eco2,cell_area_um2,563496
pfb_beam_eco2,core_area_um2,1.41684e+06
pfb_beam_eco2,die_area_um2,1.46829e+06
pfb_beam_eco2,excepted_endpoints,7520
pfb_beam_eco2,exceptions,28
pfb_beam_eco2,hold_slack_ns,0.111637
pfb_beam_eco2,max_delays_ns,26
pfb_beam_eco2,period_ns,7.407
pfb_beam_eco2,power_mw,26.3405
pfb_beam_eco2,setup_slack_ns,0.499456
pfb_beam_eco2,synth_cells,28007
pfb_beam_eco2,timed_endpoints,32138
pfb_beam_eco2,wire_length_um,1.52947e+06
pfb_beam_eco3,bench_channel_words_per_kcycle,1000
pfb_beam_eco3,bench_scrub_pass_ns,42316
pfb_beam_eco3,bench_steady_end_ns,195323
pfb_beam_eco3,bench_steady_start_ns,176361
pfb_beam_eco3,bench_verdict_latency_cycles,9
pfb_beam_eco3,cell_area_um2,563720
pfb_beam_eco3,core_area_um2,1.41684e+06
pfb_beam_eco3,die_area_um2,1.46829e+06
pfb_beam_eco3,excepted_endpoints,7524
pfb_beam_eco3,exceptions,28
pfb_beam_eco3,hold_slack_ns,0.112458
pfb_beam_eco3,max_delays_ns,26
pfb_beam_eco3,period_ns,7.407
pfb_beam_eco3,power_mw,26.3458
pfb_beam_eco3,setup_slack_ns,0.50181
pfb_beam_eco3,synth_cells,28001
pfb_beam_eco3,timed_endpoints,32147
pfb_beam_eco3,wire_length_um,1.57171e+06
pfb_top,bench_channel_words_per_kcycle,1000
pfb_top,bench_scrub_pass_ns,42316
pfb_top,bench_steady_end_ns,195323
pfb_top,bench_steady_start_ns,176361
pfb_top,bench_verdict_latency_cycles,9
pfb_top,cell_area_um2,243717
pfb_top,core_area_um2,9.86487e+06
pfb_top,die_area_um2,1.00106e+07
pfb_top,excepted_endpoints,7518
pfb_top,exceptions,29
pfb_top,hold_slack_ns,0.140218
pfb_top,max_delays_ns,26
pfb_top,period_ns,7.407
pfb_top,power_mw,120.781
pfb_top,setup_slack_ns,0.629717
pfb_top,synth_cells,7249
pfb_top,timed_endpoints,19778
pfb_top,wire_length_um,1.50969e+06
pfb_top_eco1,bench_channel_words_per_kcycle,1000
pfb_top_eco1,bench_scrub_pass_ns,42316
pfb_top_eco1,bench_steady_end_ns,195323
pfb_top_eco1,bench_steady_start_ns,176361
pfb_top_eco1,bench_verdict_latency_cycles,9
pfb_top_eco1,cell_area_um2,252080
pfb_top_eco1,core_area_um2,9.86487e+06
pfb_top_eco1,die_area_um2,1.00106e+07
pfb_top_eco1,excepted_endpoints,7898
pfb_top_eco1,exceptions,29
pfb_top_eco1,hold_slack_ns,0.135584
pfb_top_eco1,max_delays_ns,26
pfb_top_eco1,period_ns,7.407
pfb_top_eco1,power_mw,121.273
pfb_top_eco1,setup_slack_ns,0.167011
pfb_top_eco1,synth_cells,7519
pfb_top_eco1,timed_endpoints,20228
pfb_top_eco1,wire_length_um,1.77182e+06
pfb_top_eco2,bench_channel_words_per_kcycle,1000
pfb_top_eco2,bench_scrub_pass_ns,42316
pfb_top_eco2,bench_steady_end_ns,195323
pfb_top_eco2,bench_steady_start_ns,176361
pfb_top_eco2,bench_verdict_latency_cycles,9
pfb_top_eco2,cell_area_um2,278574
pfb_top_eco2,core_area_um2,9.86487e+06
pfb_top_eco2,die_area_um2,1.00106e+07
pfb_top_eco2,excepted_endpoints,8470
pfb_top_eco2,exceptions,29
pfb_top_eco2,hold_slack_ns,0.121638
pfb_top_eco2,max_delays_ns,26
pfb_top_eco2,period_ns,7.407
pfb_top_eco2,power_mw,122.392
pfb_top_eco2,setup_slack_ns,0.474849
pfb_top_eco2,synth_cells,9160
pfb_top_eco2,timed_endpoints,20879
pfb_top_eco2,wire_length_um,2.05389e+06
pfb_top_eco3,bench_channel_words_per_kcycle,1000
pfb_top_eco3,bench_scrub_pass_ns,42316
pfb_top_eco3,bench_steady_end_ns,195323
pfb_top_eco3,bench_steady_start_ns,176361
pfb_top_eco3,bench_verdict_latency_cycles,9
pfb_top_eco3,cell_area_um2,278541
pfb_top_eco3,core_area_um2,9.86487e+06
pfb_top_eco3,die_area_um2,1.00106e+07
pfb_top_eco3,excepted_endpoints,8470
pfb_top_eco3,exceptions,29
pfb_top_eco3,hold_slack_ns,0.128508
pfb_top_eco3,max_delays_ns,26
pfb_top_eco3,period_ns,7.407
pfb_top_eco3,power_mw,122.412
pfb_top_eco3,setup_slack_ns,0.525971
pfb_top_eco3,synth_cells,9173
pfb_top_eco3,timed_endpoints,20879
pfb_top_eco3,wire_length_um,2.05766e+06
