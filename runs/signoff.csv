name,figure,value
robinia_xip,bench_band_pass_cycles,1989
robinia_xip,bench_cycles,516198
robinia_xip,bench_intake_stall_cycles,0
robinia_xip,bench_verdict_latency_cycles,2160
robinia_xip,cell_area_um2,1.21041e+06
robinia_xip,core_area_um2,5.33215e+06
robinia_xip,die_area_um2,5.43159e+06
robinia_xip,die_aspect_ratio,1.40059
robinia_xip,excepted_endpoints,956
robinia_xip,exceptions,10
robinia_xip,hold_slack_ns,0.078091
robinia_xip,max_delays_ns,13.333
robinia_xip,period_ns,13.333
robinia_xip,power_mw,61.4212
robinia_xip,setup_slack_ns,0.263668
robinia_xip,synth_cells,94351
robinia_xip,timed_endpoints,90492
robinia_xip,wire_length_um,5.34447e+06
