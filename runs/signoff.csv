name,figure,value
pfb_beam,bench_channel_words_per_kcycle,1000
pfb_beam,bench_scrub_pass_ns,42316
pfb_beam,bench_steady_end_ns,195323
pfb_beam,bench_steady_start_ns,176361
pfb_beam,bench_verdict_latency_cycles,9
pfb_beam,cell_area_um2,512163
pfb_beam,core_area_um2,1.34409e+06
pfb_beam,die_area_um2,1.39421e+06
pfb_beam,excepted_endpoints,3960
pfb_beam,exceptions,22
pfb_beam,hold_slack_ns,0.090033
pfb_beam,max_delays_ns,26
pfb_beam,period_ns,7.407
pfb_beam,power_mw,24.1811
pfb_beam,setup_slack_ns,0.507418
pfb_beam,synth_cells,24688
pfb_beam,timed_endpoints,20271
pfb_beam,wire_length_um,1.30324e+06
pfb_top,bench_channel_words_per_kcycle,1000
pfb_top,bench_scrub_pass_ns,42316
pfb_top,bench_steady_end_ns,195323
pfb_top,bench_steady_start_ns,176361
pfb_top,bench_verdict_latency_cycles,9
pfb_top,cell_area_um2,243420
pfb_top,core_area_um2,9.35508e+06
pfb_top,die_area_um2,9.50384e+06
pfb_top,excepted_endpoints,3996
pfb_top,exceptions,24
pfb_top,hold_slack_ns,0.088942
pfb_top,max_delays_ns,26
pfb_top,period_ns,7.407
pfb_top,power_mw,112.799
pfb_top,setup_slack_ns,0.320262
pfb_top,synth_cells,7258
pfb_top,timed_endpoints,13250
pfb_top,wire_length_um,1.46433e+06
