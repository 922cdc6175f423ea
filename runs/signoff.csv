name,figure,value
robinia_xip,bench_band_pass_cycles,1989
robinia_xip,bench_cycles,516198
robinia_xip,bench_intake_stall_cycles,0
robinia_xip,bench_verdict_latency_cycles,2160
robinia_xip,cell_area_um2,1.24679e+06
robinia_xip,core_area_um2,5.33215e+06
robinia_xip,die_area_um2,5.43159e+06
robinia_xip,die_aspect_ratio,1.40059
robinia_xip,excepted_endpoints,956
robinia_xip,exceptions,10
robinia_xip,hold_slack_ns,0.052814
robinia_xip,max_delays_ns,13.333
robinia_xip,period_ns,13.333
robinia_xip,power_mw,62.5155
robinia_xip,setup_slack_ns,1.04096
robinia_xip,synth_cells,99731
robinia_xip,timed_endpoints,91692
robinia_xip,wire_length_um,5.65795e+06
robinia_xip2,bench_band_pass_cycles,1989
robinia_xip2,bench_cycles,516198
robinia_xip2,bench_intake_stall_cycles,0
robinia_xip2,bench_verdict_latency_cycles,2157
robinia_xip2,cell_area_um2,1.57238e+06
robinia_xip2,core_area_um2,5.9709e+06
robinia_xip2,die_area_um2,6.07747e+06
robinia_xip2,die_aspect_ratio,1.56714
robinia_xip2,excepted_endpoints,956
robinia_xip2,exceptions,10
robinia_xip2,hold_slack_ns,0.007472
robinia_xip2,max_delays_ns,13.333
robinia_xip2,period_ns,13.333
robinia_xip2,power_mw,62.0033
robinia_xip2,setup_slack_ns,1.26389
robinia_xip2,synth_cells,131175
robinia_xip2,timed_endpoints,99004
robinia_xip2,wire_length_um,8.60576e+06
robinia_xip2b,bench_band_pass_cycles,1989
robinia_xip2b,bench_cycles,516198
robinia_xip2b,bench_intake_stall_cycles,0
robinia_xip2b,bench_verdict_latency_cycles,2157
robinia_xip2b,cell_area_um2,1.50855e+06
robinia_xip2b,core_area_um2,5.70658e+06
robinia_xip2b,die_area_um2,5.74394e+06
robinia_xip2b,die_aspect_ratio,1.59353
robinia_xip2b,excepted_endpoints,956
robinia_xip2b,exceptions,10
robinia_xip2b,hold_slack_ns,0.075413
robinia_xip2b,max_delays_ns,13.333
robinia_xip2b,period_ns,13.333
robinia_xip2b,power_mw,63.0368
robinia_xip2b,setup_slack_ns,0.235924
robinia_xip2b,synth_cells,114307
robinia_xip2b,timed_endpoints,99004
robinia_xip2b,wire_length_um,7.67355e+06
robinia_xip2b_90,bench_band_pass_cycles,1989
robinia_xip2b_90,bench_cycles,516863
robinia_xip2b_90,bench_intake_stall_cycles,0
robinia_xip2b_90,bench_verdict_latency_cycles,2157
robinia_xip2b_90,cell_area_um2,1.50281e+06
robinia_xip2b_90,core_area_um2,5.70658e+06
robinia_xip2b_90,die_area_um2,5.74394e+06
robinia_xip2b_90,die_aspect_ratio,1.59353
robinia_xip2b_90,excepted_endpoints,956
robinia_xip2b_90,exceptions,10
robinia_xip2b_90,hold_slack_ns,0.078238
robinia_xip2b_90,max_delays_ns,11.111
robinia_xip2b_90,period_ns,11.111
robinia_xip2b_90,power_mw,74.0097
robinia_xip2b_90,setup_slack_ns,0.485539
robinia_xip2b_90,synth_cells,116124
robinia_xip2b_90,timed_endpoints,99004
robinia_xip2b_90,wire_length_um,7.64489e+06
robinia_xip_eco,bench_band_pass_cycles,1989
robinia_xip_eco,bench_cycles,516198
robinia_xip_eco,bench_intake_stall_cycles,0
robinia_xip_eco,bench_verdict_latency_cycles,2160
robinia_xip_eco,cell_area_um2,1.2476e+06
robinia_xip_eco,core_area_um2,5.33215e+06
robinia_xip_eco,die_area_um2,5.43159e+06
robinia_xip_eco,die_aspect_ratio,1.40059
robinia_xip_eco,excepted_endpoints,956
robinia_xip_eco,exceptions,10
robinia_xip_eco,hold_slack_ns,0.052245
robinia_xip_eco,max_delays_ns,13.333
robinia_xip_eco,moved_pct,0
robinia_xip_eco,period_ns,13.333
robinia_xip_eco,power_mw,62.5176
robinia_xip_eco,setup_slack_ns,0.562764
robinia_xip_eco,synth_cells,99776
robinia_xip_eco,timed_endpoints,91692
robinia_xip_eco,wire_length_um,5.66854e+06
